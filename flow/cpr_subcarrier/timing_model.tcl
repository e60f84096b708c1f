# ============================================================================
# timing_model.tcl : Liberty model of the routed partition at one corner
# ============================================================================

source flow/common/platform.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

# One corner a session: with several loaded, every model takes the slow
# clock-to-output. The constraints are read without their driving cells,
# which would count into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  error "set SDC_NO_DRIVERS=1 for a timing model"
}
open_stage $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# The top's tree starts the partition's clk pin early by the mean clock
# arrival at its registers.
set insertion [mean_clock_arrival clk]
set stream [open $build_dir/insertion_$corner.txt w]
puts $stream [format "# insertion_%s.txt : written by flow/cpr_subcarrier/timing_model.tcl" $corner]
puts $stream [format "clk insertion delay at %s: %.1f ps" $corner_tag $insertion]
close $stream
puts [format "timing model: clk insertion delay at %s %.1f ps" $corner_tag $insertion]
