# ============================================================================
# hierarchy_skew.tcl : clock skew at the partition boundary registers
# ============================================================================

source checks/flat_session.tcl

set corner [env_or CORNER SS]
set limit  [env_or SKEW_LIMIT 100.0]
set report [env_or REPORT build/slioch_cpr/checks/hierarchy_skew_[string tolower $corner].rpt]
file mkdir [file dirname $report]

open_flat $corner

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Every signal pin of a partition but the clock and the scan pins, which no
# register of the functional mode sends or takes. The registers that start
# paths into these pins or end paths out of them are the partitions' port
# registers and the top's registers across from them.
set boundary {}
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    set pin_name [get_property $pin lib_pin_name]
    if {[regexp {^(clk|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $pin_name]} {
      continue
    }
    lappend boundary $pin
  }
}
set inputs  [get_pins -quiet $boundary -filter "direction == input"]
set outputs [get_pins -quiet $boundary -filter "direction == output"]
puts "skew: [llength $inputs] partition inputs and [llength $outputs] outputs"
if {![llength $inputs] || ![llength $outputs]} {
  fail "no partition pins found"
}

set registers {}
foreach cell [concat \
    [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells] \
    [get_fanout -from $outputs -endpoints_only -only_cells]] {
  dict set registers [get_full_name $cell] 1
}

set clock_pins {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $cell_name]} {
    lappend clock_pins $pin
  }
}
puts "skew: [llength $clock_pins] port registers on clk"
if {[llength $clock_pins] < 2} {
  fail "fewer than two port registers found"
}

# ----------------------------------------------------------------------------
# Arrival
# ----------------------------------------------------------------------------
# Rising clk arrival at each clock pin, midway between early and late
set arrivals {}
foreach pin $clock_pins {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clk arrival at [get_full_name $pin]"
  }
  lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

# Spread of each partition and of the top's own registers
set groups {}
foreach entry $arrivals {
  lassign $entry time pin_name
  set group top
  if {[regexp {^(u_sc\d+)/} $pin_name -> instance]} {
    set group $instance
  }
  dict lappend groups $group $time
}

set stream [open $report w]
puts $stream "# [file tail $report] : written by checks/hierarchy_skew.tcl"
puts $stream [format "# %s %s: %d port registers, skew %.1f ps, limit %.1f ps" \
  $check_mode $corner [llength $arrivals] $skew $limit]
puts $stream [format "%-8s %9s %9s %9s %7s" group earliest_ps mean_ps latest_ps count]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  puts $stream [format "%-8s %9.1f %9.1f %9.1f %7d" $group [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] [llength $times]]
}
puts $stream ""
puts $stream [format "%9s  %s" arrival_ps "clock pin"]
foreach entry $arrivals {
  puts $stream [format "%9.1f  %s" {*}$entry]
}
close $stream

set verdict PASS
if {$skew > $limit} {
  set verdict FAIL
}
puts [format "%s: hierarchy skew %s %s: %.1f ps over %d port registers (limit %.1f), %.1f ps at %s to %.1f ps at %s" \
  $verdict $check_mode $corner $skew [llength $arrivals] $limit $earliest $earliest_pin $latest $latest_pin]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
