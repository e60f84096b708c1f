# ============================================================================
# check_sdc.tcl : hand-off SDC against sign-off slack and endpoints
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

# A speed grade (GRADE) reads its own layouts, runs and partition views.
set grade      [expr {[env_or GRADE ""] ne "" ? "_$::env(GRADE)" : ""}]
set design     $::env(LEVEL)
set mode       $::env(MODE)
set run        [env_or SIGNOFF_RUN build/signoff/$design$grade]
set sdc_file   [env_or HANDOFF_SDC_DIR build/handoff/sdc]/$design.$mode.$corner.sdc
set netlist    [env_or NETLIST build/$design$grade/final.v]
set parasitics [env_or SPEF $run/parasitics/$corner_tag.spef]
set layout     [env_or LAYOUT build/$design$grade/final.def]
set views      [env_or HANDOFF_PARTITION_VIEWS [expr {$grade ne "" ? "build/grade$grade/partition_views" : "build/cpr_subcarrier"}]]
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
  read_liberty [env_or PARTITION_LIB $views/cpr_subcarrier_$corner.lib]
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

# ----------------------------------------------------------------------------
# Timed endpoints against sign-off
# ----------------------------------------------------------------------------
# Sign-off's timing facts of this mode and corner hold one line per timed
# endpoint and side: slack, side, check, port flag, slack in ns, pin and
# startpoint. Their worst lines must give the report's figures, so that
# the facts belong to the same run.
set facts $run/timing/$mode/$corner_tag/sta.tsv
if {![file exists $facts]} {
  fail "$facts does not exist"
}
set signed_ends {max {} min {}}
set signed_worst {}
set stream [open $facts r]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      if {[llength $fields] != 7 || [lindex $fields 1] ni {max min}} {
        fail "unread line in $facts: $line"
      }
      dict set signed_ends [lindex $fields 1] "[lindex $fields 5] [lindex $fields 2]" 1
    }
    worst {
      dict set signed_worst [lindex $fields 1] [expr {[lindex $fields 2] * 1000.0}]
    }
  }
}
close $stream
foreach {side limit} {setup max hold min} {
  if {![dict exists $signed_worst $limit]
      || abs([dict get $signed_worst $limit] - [dict get $signed $side]) > 0.0005} {
    fail "$facts does not hold the $side slack of $run/report.json"
  }
}

# Each path end is one endpoint and check; an endpoint that more than one
# path group times is counted once.
set timed_pins {}
foreach {side limit} {setup max hold min} {
  set ends {}
  foreach end [sta::find_timing_paths -path_delay $limit -group_path_count 100000000] {
    set pin [get_full_name [$end pin]]
    dict set ends "$pin [$end check_role]" 1
    dict set timed_pins $pin 1
  }
  set expected [dict get $signed_ends $limit]
  set missing {}
  foreach key [dict keys $expected] {
    if {![dict exists $ends $key]} {
      lappend missing $key
    }
  }
  set extra {}
  foreach key [dict keys $ends] {
    if {![dict exists $expected $key]} {
      lappend extra $key
    }
  }
  set verdict [expr {[llength $missing] || [llength $extra] ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set example [lindex [concat $missing $extra] 0]
  puts [format "%s: %-14s %-5s %s %-5s %7d endpoints, sign-off %7d, %d missing, %d extra%s" \
    $verdict $design $mode $corner_tag $side [dict size $ends] [dict size $expected] \
    [llength $missing] [llength $extra] [expr {$example ne "" ? ", first $example" : ""}]]
}

# Sign-off gives the count of unconstrained endpoints of each mode. OpenSTA
# also lists an endpoint whose only path starts at an unclocked input and
# is bounded by set_max_delay, so only those that no path reaches count.
set signed_open ""
foreach item [dict get $report checks constrained items] {
  if {[dict get $item name] eq "endpoints/$mode"} {
    regexp {^(\d+) endpoints? (?:is|are) unconstrained} [dict get $item text] -> signed_open
  }
}
if {$signed_open eq ""} {
  fail "$run/report.json gives no count of unconstrained endpoints in $mode"
}

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set listed 0
set names 0
set open {}
foreach line [split [string trim $text \n] \n] {
  if {$line eq "" || [regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> listed]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    fail "unread line of check_setup: $line"
  }
  incr names
  if {![dict exists $timed_pins $pin]} {
    lappend open $pin
  }
}
if {$names != $listed} {
  fail "check_setup names $names of $listed unconstrained endpoints"
}
set verdict [expr {[llength $open] == $signed_open ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  set failed 1
}
puts [format "%s: %-14s %-5s %s open  %7d endpoints, sign-off %7d%s" \
  $verdict $design $mode $corner_tag [llength $open] $signed_open \
  [expr {[llength $open] ? ", first [lindex $open 0]" : ""}]]
exit $failed
