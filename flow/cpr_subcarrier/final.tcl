# ============================================================================
# final.tcl : filler cells, final database, netlist and parasitics
# ============================================================================

source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

open_stage_corners $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break the spacing
# to the wires above them.
filler_placement $filler_cells
global_connect
check_placement -verbose

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# ----------------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $build_dir/final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_clock_skew
report_design_area
set report $build_dir/final_timing.rpt
set stream [open $report w]
puts $stream "# final_timing.rpt : written by flow/cpr_subcarrier/final.tcl"
close $stream
foreach scene {ss ff} {
  report_checks -path_delay max -corner $scene -group_path_count 3 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -corner $scene -group_path_count 3 -fields {slew capacitance fanout} >> $report
}
timing_summary final $build_dir/timing_summary.txt $repair_corners
