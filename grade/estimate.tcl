# ============================================================================
# estimate.tcl : a routed layout timed at the grade's period
# ============================================================================
# Times a signed-off layout with the parasitics of its whole sign-off run at
# the slow corner, under the 1.1 GHz grade's constraints (GRADE=1100), and
# writes every endpoint that misses setup, with its worst path, as JSON for
# grade/estimate.py. Run in sta.
#
# Environment:
#   ESTIMATE_LEVEL  partition (the partition alone, with its port budgets)
#                   or top (the hierarchy flat, as checks/flat_session.tcl
#                   links it; TOP_RUN and PARTITION_RUN name the runs)
#   SIGNOFF_RUN     the partition's whole run, for ESTIMATE_LEVEL=partition
#   CHECK_MODE      func or mbist
#   REPORT          the JSON file to write; its summary goes beside it

set estimate_level  $::env(ESTIMATE_LEVEL)
set estimate_report $::env(REPORT)
set estimate_limit  20000

if {$estimate_level eq "top"} {
  source checks/flat_session.tcl
  open_flat SS
} elseif {$estimate_level eq "partition"} {
  set estimate_run   $::env(SIGNOFF_RUN)
  set estimate_mode  [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "" ? $::env(CHECK_MODE) : "func"}]
  set ::env(SIGNOFF_ROLE) slow
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach name [list \
        AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
        OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        SEQ_${vt}_SS_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_verilog $estimate_run/layout/final.v
  link_design cpr_subcarrier
  read_spef $estimate_run/parasitics/SS.spef
  set ::clock_tree_built 1
  read_sdc constraints/cpr_subcarrier_$::env(GRADE).$estimate_mode.sdc
  set_propagated_clock [all_clocks]
} else {
  error "ESTIMATE_LEVEL is partition or top, not $estimate_level"
}

# ----------------------------------------------------------------------------
# Figures and failing paths
# ----------------------------------------------------------------------------
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count $estimate_limit -endpoint_path_count 1 \
  -slack_max 0 -fields {net fanout capacitance slew} -format json > $estimate_report
set summary [open [file rootname $estimate_report].txt w]
puts $summary [format "estimate %s: WNS %.1f ps, TNS %.1f ps" $estimate_level \
  $wns $tns]
close $summary
puts [format "estimate %s: WNS %.1f ps, TNS %.1f ps, paths in %s" $estimate_level \
  $wns $tns $estimate_report]
