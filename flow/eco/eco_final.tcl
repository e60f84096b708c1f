# ============================================================================
# eco_final.tcl : fill, final database and parasitics after the ECO
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
source flow/slioch_cpr/clock_balance.tcl
thread_setting

set eco_dir [env_or ECO_DIR build/eco/slioch_cpr]

open_top_stage $eco_dir/eco_route.odb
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
save_stage $eco_dir/final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $eco_dir/final.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_clock_balance [partition_insertion_mid]
report_worst_slack -max
report_worst_slack -min
report_tns

set report $eco_dir/final_timing.rpt
set stream [open $report w]
puts $stream "# final_timing.rpt : written by flow/eco/eco_final.tcl"
puts $stream [format "# WNS %.1f ps, hold %.1f ps at %s, extracted parasitics" \
  [sta::worst_slack -max] [sta::worst_slack -min] $corner]
close $stream
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $report
