# ============================================================================
# bad_pin.tcl : placed DEF with one symbol pin moved off its side
# ============================================================================

source flow/common/platform.tcl

read_physical_views
read_def $::env(BAD_SOURCE)
source $tracks_tcl

# rx_data[0] belongs on the north edge: put it on the east edge instead.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set x [expr {double([$die xMax]) / $dbu}]
set y [expr {double([$die yMax]) / $dbu / 2.0 + 0.3}]
place_pin -pin_name {rx_data[0]} -layer M4 -location [list $x $y] -force_to_die_boundary

write_def $::env(BAD_DEF)
