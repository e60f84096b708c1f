# ============================================================================
# pdn.tcl : rails, M5 straps and supply pins of the partition
# ============================================================================

source flow/common/platform.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

open_stage $build_dir/pins.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The SRAMs stand in one column on the west edge. Plain M5 straps run east of
# that column, and wide ones over it, three of each rail over the macros' M4
# supply stripes, to carry 3 mW in 8.36 x 28 um. Both kinds run the whole
# height, so the wide straps also feed the rows between the SRAMs and the
# grid is one piece.
set core_llx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set column_x1 ""
set column_x2 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set column_x1 [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set column_x2 [expr {double([[$inst getBBox] xMax]) / $dbu}]
  }
}

# The first plain strap stands a quarter pitch inside the rows, because the
# grid drops vias that fall on the very end of a rail.
set plain_offset [expr {$column_x2 + $macro_halo_x + $strap_pitch / 4.0 - $core_llx}]
set wide_offset  [expr {$column_x1 + $sram_strap_offset - $core_llx}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch \
  -offset $plain_offset -snap_to_grid
add_pdn_stripe -grid core -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $wide_offset -number_of_straps $sram_straps -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAM connections
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# M5 shapes only where the top's M6 straps cross, so that this level and the
# top are fed at the same points and their drops add.
set die_h [expr {double([[$block getDieArea] yMax]) / $dbu}]
set half  [expr {round($TOP_M6_WIDTH * $dbu / 2.0)}]
set pins  [dict create VDD 0 VSS 0]
foreach {net_name first} [list VDD $TOP_M6_OFFSET VSS [expr {$TOP_M6_OFFSET + $TOP_M6_PITCH / 2.0}]] {
  set net [$block findNet $net_name]
  $net setSpecial
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial

  set rows {}
  for {set y $first} {$y < $die_h} {set y [expr {$y + $TOP_M6_PITCH}]} {
    lappend rows [expr {round($y * $dbu)}]
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_layer} {
        continue
      }
      foreach row $rows {
        if {$row - $half < [$wire yMin] || $row + $half > [$wire yMax]} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [expr {$row - $half}] [$wire xMax] [expr {$row + $half}]
        $bpin setPlacementStatus FIRM
        dict incr pins $net_name
      }
    }
  }
}
puts "supply pins: VDD [dict get $pins VDD], VSS [dict get $pins VSS] on $supply_layer"
if {[dict get $pins VDD] == 0 || [dict get $pins VSS] == 0} {
  error "a supply net has no pin"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

save_stage $build_dir/pdn
