# ============================================================================
# check_sdc.tcl : hand-off SDC against the signed-off slack
# ============================================================================

package require json

source flow/common/platform.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set design     $::env(LEVEL)
set mode       $::env(MODE)
set run        [env_or SIGNOFF_RUN build/signoff/$design]
set sdc_file   [env_or HANDOFF_SDC_DIR build/handoff/sdc]/$design.$mode.$corner.sdc
set netlist    [env_or NETLIST build/$design/final.v]
set parasitics [env_or SPEF $run/parasitics/$corner_tag.spef]
set layout     build/$design/final.def
set tolerance  1.0

foreach file [list $sdc_file $netlist $parasitics $run/report.json $layout] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# ----------------------------------------------------------------------------
# Signed-off figures
# ----------------------------------------------------------------------------
# The figures must belong to the layout whose netlist is read here.
set stream [open $run/report.json r]
set report [::json::json2dict [read $stream]]
close $stream
if {![dict exists $report inputs $layout]
    || [dict get $report inputs $layout] ne [lindex [exec sha256sum $layout] 0]} {
  fail "$run was not run on the present $layout"
}

set signed {}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${corner_tag}_ns
  if {![dict exists $report figures $key]} {
    fail "$run/report.json has no $key"
  }
  dict set signed $side [expr {[dict get $report figures $key] * 1000.0}]
}

# ----------------------------------------------------------------------------
# Session of hand-off views
# ----------------------------------------------------------------------------
# The kit's Liberty of this corner, the partition's timing view at the top,
# then the netlist, the hand-off SDC and the parasitics. The SDC itself
# sets clock propagation, derates and the analysis type.
read_timing_views
if {$design eq "slioch_cpr"} {
  read_liberty [env_or PARTITION_LIB build/cpr_subcarrier/cpr_subcarrier_$corner.lib]
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
read_spef $parasitics

# Recovery, removal and clock gating checks count, as at sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Worst slack against sign-off, ps
# ----------------------------------------------------------------------------
proc worst {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  if {![regexp {worst slack \S+ (\S+)} $text -> value]} {
    fail "no $side slack in: $text"
  }
  return $value
}

set failed 0
foreach {side limit} {setup max hold min} {
  set measured [worst $limit]
  set apart [expr {$measured - [dict get $signed $side]}]
  if {abs($apart) < 0.0005} {
    set apart 0.0
  }
  set verdict [expr {abs($apart) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s: %-14s %-5s %s %-5s %10.3f ps, sign-off %10.3f ps, apart %7.3f ps" \
    $verdict $design $mode $corner_tag $side $measured [dict get $signed $side] $apart]
}
exit $failed
