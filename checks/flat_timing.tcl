# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy, one corner
# ============================================================================

source checks/flat_session.tcl

set corner [env_or CORNER SS]
set report [env_or REPORT build/slioch_cpr/checks/flat_timing_[string tolower $corner].rpt]
file mkdir [file dirname $report]

open_flat $corner

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup     [worst max]
set setup_tns [total_negative max]
set hold      [worst min]
set hold_tns  [total_negative min]

set stream [open $report w]
puts $stream "# [file tail $report] : written by checks/flat_timing.tcl"
puts $stream [format "# %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $check_mode $corner $setup $setup_tns $hold $hold_tns]
close $stream
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $report

set verdict PASS
if {$setup < 0.0 || $hold < 0.0} {
  set verdict FAIL
}
puts [format "%s: flat timing %s %s: setup WNS %.1f ps (TNS %.1f), hold WNS %.1f ps (TNS %.1f)" \
  $verdict $check_mode $corner $setup $setup_tns $hold $hold_tns]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
