# ============================================================================
# check_setup.tcl : constraints, macros and supplies after global placement
# ============================================================================

source flow/common/platform.tcl
source flow/common/flow_checks.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

# One mode a session, since constraints read later add to earlier ones
set mode func
if {[info exists ::env(SETUP_MODE)] && $::env(SETUP_MODE) ne ""} {
  set mode $::env(SETUP_MODE)
}
set sdc $sdc_prefix.$mode.sdc
if {[info exists ::env(SETUP_SDC)] && $::env(SETUP_SDC) ne ""} {
  set sdc $::env(SETUP_SDC)
}

open_stage $build_dir/scan_stitch.odb

set unmatched [read_sdc_counted $sdc]
set endpoints [unconstrained_endpoints $build_dir/unconstrained_$mode.txt]
set macros    [macro_faults]
set supplies  [supply_faults 0]

foreach {item faults} [list "queries that match nothing" $unmatched "unconstrained endpoints" $endpoints \
                            "macro faults" $macros "supply faults" $supplies] {
  puts "setup $mode: [llength $faults] $item"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
}

set count [expr {[llength $unmatched] + [llength $endpoints] + [llength $macros] + [llength $supplies]}]
if {$count > 0} {
  error "$count faults in the $mode constraints, macros or supplies"
}
