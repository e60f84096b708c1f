# ============================================================================
# settings.tcl : layout settings of the top level
# ============================================================================

set design         slioch_cpr

# GRADE names a speed grade other than the 1.0 GHz one (1100: clk at
# 0.909 ns). It picks the grade's constraints and build folders, and the
# partition of the same grade; every other setting is the same in both.
set grade          ""
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade        _$::env(GRADE)
}
if {$grade ni {"" _1100 _lp}} {
  error "GRADE is empty, 1100 or lp, not [string range $grade 1 end]"
}
set build_dir      build/slioch_cpr$grade
set partition      cpr_subcarrier
set partition_dir  build/cpr_subcarrier$grade

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist        [env_or NETLIST $build_dir/synth.v]
set partition_lef  [env_or PARTITION_LEF $partition_dir/$partition.lef]
# The partition's timing view of the session's corner (platform.tcl)
set partition_lib  [env_or PARTITION_LIB $partition_dir/${partition}_$corner.lib]
set sdc_file       [env_or SDC_FILE constraints/$design$grade.func.sdc]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Partitions west of the center are placed R0 and those east of it MY, so
# that every partition's inner edge faces the center.
set west_partitions   {u_sc0 u_sc1 u_sc2 u_sc3}
set east_partitions   {u_sc4 u_sc5 u_sc6 u_sc7}
set west_orientation  R0
set east_orientation  MY
set channel_min       2.160
set macro_grid        0.048
set partition_halo    1.080
# A grade or release that drops in for release 1.1 keeps its channel (um),
# so that every partition stays where it was whatever the center's area.
set fixed_channel     [expr {$grade eq "" ? "" : 9.883}]
set tap_distance      25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_ns      M5
set pin_layer_ew      M4
set north_center_pins {clk rst_n}
set west_pins         {rp_* tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}
# A grade or release that drops in places its west-edge and center pins
# from the table of release 1.1's places (pins_1100.tcl) instead of the pin
# placer's choice.
set fixed_pin_table   [expr {$grade eq "" ? "" : "flow/slioch_cpr/pins_1100.tcl"}]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# TOP_M6_PITCH is the partition's own TOP_M6_PITCH: its supply pins are M5
# shapes at those rows only, and the grid below puts its M6 straps on the
# pin rows that it finds in the partition's abstract.
set TOP_M6_PITCH      12.960
set rail_width        0.018
set m5_width          0.120
set m5_spacing        0.072
set m5_pitch          5.400
set m6_width          0.288
set m7_width          0.544
set m7_pitch          10.800

# M8 and M9 straps of 1.6 um need 1.0 um to the other rail's: at 5.4 um
# pitch they leave 1.1.
set m8_width          1.600
set m8_pitch          5.400
set m9_width          1.600
set m9_pitch          5.400

# Middle band of the partitions (angle units): M6 rows split in three and
# M7 straps at a third of theirs
set band_fraction     0.5
set band_m6_split     3
set band_m7_split     3

# Margin M3 straps keep this far from the partitions and reach this far past
# the core's outer rail, and the margin's two M6 rows lie at these shares
# of its height.
set margin_clearance  0.600
set margin_overhang   0.100
set margin_m6_rows    {0.45 0.75}

# Cut pitches that keep V6, V7 and V8 at the deck's spacing
set cut_pitch_m6_m7   0.078
set cut_pitch_m7_m8   0.078
set cut_pitch_m8_m9   0.114

# Bump array over the block: VDD and VSS alternate along and between rows
set bump_pitch        50.0
set bump_rows         3
set bump_pad          16.0
set bump_points       4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_signal_layer  M2
set max_signal_layer  M7
set min_clock_layer   M4

# Global-route capacity held back on every signal layer
set routing_adjustment 0.25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_wire_layer       M5
set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40
set branch_root_offset     3.0

# Partition registers are held within this of the top's mean arrival at the
# slow corner, a fifth of the 100 ps allowed across the hierarchy.
set balance_tolerance      20.0
set balance_rounds         12
set balance_buffer         BUFx2_ASAP7_75t_L
set balance_step           15.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains of the top's own flops, by clock, on scan_in/scan_out[37:32]
set scan_first_port   32
set scan_chain_clocks {clk clk clk clk rp_clk tck}
set scan_column_width 5.0

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density     0.64

# Timing-driven placement buffers and sizes while it spreads, below this
# overflow (the placer's default of 1 lets it). With 0 the top's repair
# after placement added 700 buffers more than the placer had, so every
# release keeps the default.
set placement_resize_overflow 1
set setup_margin      0.0

# The balance on extraction after routing moves the partitions up to 25 ps
# later, which the top's paths into them lose on hold, so hold is repaired
# with 20 ps in hand. Release 1.3 keeps that margin only on paths into the
# partitions' pins, as extra hold uncertainty on their clk pins over the
# constraints' 10 ps, and repairs the rest with none.
set hold_margin       20.0
set partition_hold_margin 0.0
set sdc_hold_uncertainty  10.0

# Power recovery after setup repair (see the partition's settings)
set recover_power        0
set recover_setup_margin 25

set port_buffer       BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------
if {$grade eq "_lp"} {
  set hold_margin           0.0
  set partition_hold_margin 20.0
  set recover_power         100
  set scan_flop             SDFHx1_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# The partition's timing view joins the kit's when the partition flow has
# written it; until then the partitions are black boxes to the timer.
proc open_top_stage {path} {
  if {[file exists $::partition_lib]} {
    read_liberty $::partition_lib
  }
  open_stage $path
}
