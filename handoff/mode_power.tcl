# ============================================================================
# mode_power.tcl : power of one level from a simulated activity window
# ============================================================================

set ::env(CORNER) tt
source flow/common/platform.tcl
thread_setting

# POWER_LIBS adds views such as a partition's timing model, which links the
# partition at the top and gives it no power.
foreach lib [concat $liberty_files [expr {[info exists ::env(POWER_LIBS)] ? $::env(POWER_LIBS) : ""}]] {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# POWER_SCOPE is the level's instance in the dump.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_power -digits 4

# ----------------------------------------------------------------------------
# Totals and annotation
# ----------------------------------------------------------------------------
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

set totals [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0 macro 0.0]
set pins 0
set annotated 0
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  foreach name {internal switching leakage total} value $power {
    dict set totals $name [expr {[dict get $totals $name] + $value}]
  }
  if {[get_full_name $inst] in $macros} {
    dict set totals macro [expr {[dict get $totals macro] + [lindex $power 3]}]
  }
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] in {vcd user}} {
      incr annotated
    }
  }
}

puts [format "mode power: %s total %.3f mW, internal %.3f, switching %.3f, leakage %.4f, macros %.3f mW; %d of %d pins annotated (%.1f%%)" \
  $::env(POWER_NAME) \
  [expr {[dict get $totals total] * 1e3}] [expr {[dict get $totals internal] * 1e3}] \
  [expr {[dict get $totals switching] * 1e3}] [expr {[dict get $totals leakage] * 1e3}] \
  [expr {[dict get $totals macro] * 1e3}] $annotated $pins [expr {100.0 * $annotated / max($pins, 1)}]]
