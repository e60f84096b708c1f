# ============================================================================
# detail_place.tcl : legal placement and its timing report
# ============================================================================

source flow/common/platform.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

open_stage $build_dir/repair.odb
read_sdc $sdc_file
set_routing_layers -signal $min_signal_layer-$max_routing_layer

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set stream [open $report w]
puts $stream "# place_timing.rpt : written by flow/cpr_subcarrier/detail_place.tcl"
puts $stream [format "# WNS %.1f ps, TNS %.1f ps at %s, ideal clocks, placement parasitics" $wns $tns $corner]
close $stream
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_design_area

puts [format "timing: WNS %.1f ps, TNS %.1f ps (limit %.0f ps: %s)" $wns $tns $wns_limit \
  [expr {$wns >= $wns_limit ? "met" : "missed"}]]

save_stage $build_dir/detail_place
save_netlist $build_dir/detail_place.v
