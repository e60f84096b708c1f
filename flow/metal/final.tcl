# ============================================================================
# final.tcl : final database and parasitics after the metal change
# ============================================================================

source flow/common/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
thread_setting

set out_dir $::env(METAL_DIR)
source $::env(METAL_NETS)

open_top_stage $out_dir/change_order.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Fill stays release 1.4's, so nothing is placed here.
check_placement -verbose
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# ----------------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------------
save_stage $out_dir/final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $out_dir/final.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report $out_dir/final_timing.rpt
set stream [open $report w]
puts $stream "# final_timing.rpt : written by flow/metal/final.tcl"
puts $stream [format "# WNS %.1f ps, hold %.1f ps at %s, extracted parasitics" \
  [sta::worst_slack -max] [sta::worst_slack -min] $corner]
close $stream
set escape {[ \\[ ] \\]}
foreach pin [list ${metal_flag_island}_dff0/D [string map $escape $metal_hold_register]/D] {
  report_checks -path_delay max -to [get_pins $pin] -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -to [get_pins $pin] -fields {slew capacitance fanout} >> $report
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $report
