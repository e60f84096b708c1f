# ============================================================================
# settings.tcl : layout settings of the subcarrier partition
# ============================================================================

set design                        cpr_subcarrier

# GRADE names a speed grade other than the 1.0 GHz one (1100: clk at
# 0.909 ns). It picks the grade's constraints and build folders; every other
# setting is the same in both grades unless the grade's block below sets it.
set grade                         ""
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade                       _$::env(GRADE)
}
set sdc_prefix                    constraints/cpr_subcarrier$grade
set sdc_file                      $sdc_prefix.func.sdc
set build_dir                     build/cpr_subcarrier$grade
set top_build_dir                 build/slioch_cpr$grade

# BUILD_DIR puts an experiment's checkpoints in a folder of its own
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_dir $::env(BUILD_DIR)
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_margin                   0.540
set utilization_tolerance         0.005
set placed_utilization_allowance  0.060

# Center cells (flops as SDFHx1) until the top's netlist is synthesized
set center_cell_area_estimate     2050.0

# A grade that drops in for the 1.0 GHz one keeps its outline exactly
# (die width and height in um) instead of solving the strip again.
set fixed_die                     {}

# SRAM A of the deskew line goes to the north edge and SRAM B of the re-skew
# line to the south edge, both mirrored so that their pins face east.
set sram_master                   fakeregfile_64x64
set sram_a_pattern                *deskew*
set sram_b_pattern                *reskew*
set sram_orientation              MY
set macro_grid                    0.048
set macro_halo_x                  2.160
set macro_halo_y                  1.080
set macro_channel_width           4.320
set macro_channel_density         50

set tap_distance                  25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_ns                  M5
set pin_layer_ew                  M4
set north_pins                    {rx_valid rx_data}
set south_pins                    {tx_valid tx_data}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width                    0.018
set strap_width                   0.120
set strap_pitch                   2.592
set sram_strap_width              0.312
set sram_strap_pitch              2.688
set sram_strap_offset             0.300
set sram_straps                   3
set supply_layer                  M5

# SRAM_STRAPS=plain gives the macro column the plain width and pitch. It
# builds the grid without the SRAM fix, to measure the drop that the fix
# removes, and is never used for the signed-off layout.
set sram_strap_kind               wide
if {[info exists ::env(SRAM_STRAPS)] && $::env(SRAM_STRAPS) ne ""} {
  set sram_strap_kind $::env(SRAM_STRAPS)
}
switch -- $sram_strap_kind {
  wide    {}
  plain   {
    set sram_strap_width $strap_width
    set sram_strap_pitch $strap_pitch
  }
  default { error "SRAM_STRAPS is wide or plain, not $sram_strap_kind" }
}

# Rows where the top's M6 straps cross the partition, from its lower edge:
# VDD at offset + k pitch, VSS half a pitch above. The supply pins are M5
# shapes at these rows only. The pitch is a multiple of the row height and
# under the 13 um that the SRAMs need.
set TOP_M6_PITCH                  12.960
set TOP_M6_OFFSET                 3.240
set TOP_M6_WIDTH                  0.288

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set min_signal_layer              M2
set max_routing_layer             M5
set place_density                 0.62

# Timing-driven placement buffers and sizes while it spreads, below this
# overflow (the placer's default of 1 lets it). 0 leaves that to the repair
# after placement, which adds only what the placed wires need.
set placement_resize_overflow     1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains                   4
set chain_column_width            3.0

# ----------------------------------------------------------------------------
# Repair and timing
# ----------------------------------------------------------------------------
set setup_margin                  0.0
set wns_limit                     -50.0

# ----------------------------------------------------------------------------
# Clock tree (times in ps)
# ----------------------------------------------------------------------------
set clock_wire_layer              M5
set sram_clock_pin_names          {wclk rclk}
set sram_clock_buffer             BUFx12_ASAP7_75t_L
set sram_clock_buffer_offset      3.0
set clock_root_buffer             BUFx12_ASAP7_75t_L
set clock_buffers                 {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size            24
set clock_cluster_diameter        20

# Hold is padded a little past zero at both corners, because flat timing of
# the hierarchy reads a few ps worse than the partition alone.
set hold_margin                   10
set routed_hold_floor             5

# Power recovery after the tree's repairs: the share of paths with slack
# that repair_timing -recover_power may slow, keeping this much setup slack
# in hand for the routes. 0 leaves the step out.
set recover_power                 0
set recover_setup_margin          25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set routing_adjustment            0.25

# ----------------------------------------------------------------------------
# Speed grades and releases
# ----------------------------------------------------------------------------
# The 1.1 GHz grade drops in for release 1.1: the same outline, pins, layers
# and grid. Only its period (in the constraints) and build folders differ.
# Release 1.3 (lp) drops in as well and recovers power: RVT scan flops and
# clock buffers, which draw less than LVT ones, RVT cells where repair finds
# slack (platform.tcl reads RVT in this release), and placement that leaves
# buffering to the repair.
switch -- $grade {
  ""      {}
  _1100   {
    set fixed_die                 {52.164 98.550}
  }
  _lp     {
    set fixed_die                 {52.164 98.550}
    set scan_flop                 SDFHx1_ASAP7_75t_R
    set recover_power             100
    set recover_setup_margin      0
    set clock_cluster_size        100
    set clock_cluster_diameter    70
    set placement_resize_overflow 1
    set clock_buffers             {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  }
  default { error "GRADE is empty, 1100 or lp, not [string range $grade 1 end]" }
}
