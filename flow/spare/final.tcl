# ============================================================================
# final.tcl : fill, final database and parasitics after the change order
# ============================================================================

source flow/common/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
thread_setting

set out_dir $::env(SPARE_DIR)

if {$level eq "slioch_cpr"} {
  source flow/slioch_cpr/clock_balance.tcl
  open_top_stage $out_dir/change_order.odb
} else {
  open_stage $out_dir/change_order.odb
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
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
puts $stream "# final_timing.rpt : written by flow/spare/final.tcl"
puts $stream [format "# WNS %.1f ps, hold %.1f ps at %s, extracted parasitics" \
  [sta::worst_slack -max] [sta::worst_slack -min] $corner]
close $stream
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $report
