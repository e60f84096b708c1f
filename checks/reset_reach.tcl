# ============================================================================
# reset_reach.tcl : endpoints that the bound on one reset port reaches
# ============================================================================
# Reads a top in sta as handoff/check_sdc.tcl does (the kit's Liberty of the
# corner, the partition's timing view, the netlist, a hand-off SDC and the
# sign-off parasitics), and counts the endpoints of the setup paths from
# the port REACH_PORT by unit (the instance path to two levels) and by pin.
# The count must equal the sign-off's count for the bound, REACH_EXPECT, or
# the script fails.

source flow/common/platform.tcl

foreach name {LEVEL MODE SDC NETLIST SPEF PARTITION_LIB REACH_PORT REACH_EXPECT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(SDC) $::env(NETLIST) $::env(SPEF) $::env(PARTITION_LIB)] {
  if {![file exists $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}

read_timing_views
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set ends [find_timing_paths -from [get_ports $::env(REACH_PORT)] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1]

set units [dict create]
set pins [dict create]
set total 0
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  incr total
  # The unit is the endpoint's instance path to at most two levels.
  set instance [lindex [split $name /] 0]
  set levels [lrange [split $instance .] 0 end-1]
  if {[llength $levels] == 0} {
    set unit "(top's own cells)"
  } else {
    set unit [join [lrange $levels 0 1] .]
  }
  dict incr units $unit
  dict incr pins [lindex [split $name /] end]
}

puts [format "reach: %s %s from %s: %d endpoints" $::env(LEVEL) $::env(MODE) $::env(REACH_PORT) $total]
foreach unit [lsort [dict keys $units]] {
  puts [format "reach unit: %-40s %6d" $unit [dict get $units $unit]]
}
foreach pin [lsort [dict keys $pins]] {
  puts [format "reach pin:  %-40s %6d" $pin [dict get $pins $pin]]
}
if {$total != $::env(REACH_EXPECT)} {
  puts [format "FAIL: %d endpoints, the sign-off counts %d" $total $::env(REACH_EXPECT)]
  exit 1
}
puts [format "PASS: %d endpoints, as the sign-off counts" $total]
