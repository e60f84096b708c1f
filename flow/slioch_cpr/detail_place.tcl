# ============================================================================
# detail_place.tcl : legal placement and timing of the top
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
thread_setting

open_top_stage $build_dir/repair.odb
read_sdc $sdc_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

detailed_placement
optimize_mirroring
check_placement -verbose
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set stream [open $report w]
puts $stream "# place_timing.rpt : written by flow/slioch_cpr/detail_place.tcl"
puts $stream [format "# WNS %.1f ps, TNS %.1f ps at %s, ideal clocks, placement parasitics" $wns $tns $corner]
close $stream
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} >> $report
report_design_area

puts [format "timing: WNS %.1f ps, TNS %.1f ps" $wns $tns]

save_stage $build_dir/detail_place
