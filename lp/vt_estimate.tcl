# ============================================================================
# vt_estimate.tcl : power of a signed-off level with cells swapped to RVT
# ============================================================================
# Reads the inputs of a whole sign-off run's power step (its libraries,
# layout, typical-corner parasitics and the workload's activity, named in
# RUN/power/power.tcl) and reports the total power as it stands, then with
# the scan flops, the buffers and at last every cell swapped to its RVT
# twin. Activity is annotated per pin, so it stays with each swapped cell.
# Environment: SIGNOFF_RUN (a run folder under build/signoff).

set run $::env(SIGNOFF_RUN)
set power_script [open $run/power/power.tcl]
namespace eval ::so {}
foreach line [split [read $power_script] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $power_script
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    error "$run/power/power.tcl names no $name"
  }
}

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
source $::so::annotate

proc total_mw {} {
  return [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
}

# Swaps every instance whose master matches PATTERN to the RVT twin
proc swap_to_rvt {pattern} {
  set db    [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master] || [string match *_ASAP7_75t_R $master]} {
      continue
    }
    regsub {_ASAP7_75t_S?L$} $master _ASAP7_75t_R twin
    set twin_master [$db findMaster $twin]
    if {$twin_master ne "NULL"} {
      $inst swapMaster $twin_master
      incr count
    }
  }
  return $count
}

set base [total_mw]
puts [format "vt estimate: %s as signed off %.3f mW" $run $base]
foreach {label pattern} {
  "scan flops"   SDFH*
  "buffers"      BUF*
  "every cell"   *_ASAP7_75t_*
} {
  set count [swap_to_rvt $pattern]
  set now [total_mw]
  puts [format "vt estimate: %-10s to RVT (%5d cells) %.3f mW, %+.3f mW against the run" \
    $label $count $now [expr {$now - $base}]]
}
