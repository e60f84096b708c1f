# ============================================================================
# eco_final.tcl : fill, final database and parasitics after the ECO
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
source flow/slioch_cpr/clock_balance.tcl
source flow/common/scan.tcl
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
# Scan record
# ----------------------------------------------------------------------------
# The top's chains traced from each scan output back to its input, in the
# flow's record format, with the monitor's registers in their chain
set record [open $eco_dir/scan_chains.txt w]
puts $record "# scan_chains.txt : written by flow/eco/eco_final.tcl"
set port $scan_first_port
foreach clock $scan_chain_clocks {
  lassign [trace_chain SDF* scan_in scan_out $port] state names
  if {$state ne "ok"} {
    error "eco: chain on scan_out\[$port\] is broken after [llength $names] flops"
  }
  puts "scan chain $port ($clock): [llength $names] flops"
  puts $record "chain $port $clock [llength $names]"
  foreach name $names {
    puts $record "  $name"
  }
  incr port
}
close $record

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
