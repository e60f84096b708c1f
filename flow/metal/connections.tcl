# ============================================================================
# connections.tcl : revision bits and slip flag of release 1.5
# ============================================================================
# Sourced by the change order and by the estimate's timing session, after
# the nets of the query (metal_net) and flow/common/change_order.tcl.

# ----------------------------------------------------------------------------
# Revision fields
# ----------------------------------------------------------------------------
# Each changed bit's net leaves its tie cell for the other cell of the pair.
proc move_tie {pair from_side to_side} {
  set pins {high H low L}
  set from [find_inst ${pair}_$from_side]
  set to [find_inst ${pair}_$to_side]
  set net [[$from findITerm [dict get $pins $from_side]] getNet]
  if {$net eq "NULL"} {
    error "change order: ${pair}_$from_side drives no net"
  }
  if {[[$to findITerm [dict get $pins $to_side]] getNet] ne "NULL"} {
    error "change order: ${pair}_$to_side already drives a net"
  }
  lappend ::lost [$net getName]
  [$from findITerm [dict get $pins $from_side]] disconnect
  attach $to [dict get $pins $to_side] $net
  puts "change order: [$net getName] moved from ${pair}_$from_side to ${pair}_$to_side"
}

move_tie u_regfile.u_revision_tie0 low high
move_tie u_tap.u_version_tie0 high low
move_tie u_tap.u_version_tie1 low high

# ----------------------------------------------------------------------------
# Slip flag from spare cells
# ----------------------------------------------------------------------------
# The flop holds the flag and gives its inverse. Its next state is
#   rst_n & (slip_event | (flag & !clear)),  clear = access & write & (address == 3) & wdata[2]
# and the read-data register's bit 2 takes (access & (address == 3) & flag)
# beside its old next state, which is 0 at address 3.
proc spare {island role} {
  return [find_inst ${island}_$role]
}

proc existing {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "change order: no net $name"
  }
  return $net
}

foreach name {access_n address3_n write_n write_data2_n slip_n reset_n read_old clock} {
  set net($name) [existing $metal_net($name)]
}
foreach name {flag_n flag keep_n next select write2 clear_n select_n read_old_n read_next} {
  set net($name) [net_named slip_seen_$name]
}

set flop [spare $metal_flag_island dff0]
attach $flop CLK $net(clock)
attach $flop D $net(next)
attach $flop QN $net(flag_n)

attach [spare $metal_flag_island inv0] A $net(flag_n)
attach [spare $metal_flag_island inv0] Y $net(flag)

attach [spare $metal_flag_island nand0] A $net(flag)
attach [spare $metal_flag_island nand0] B $net(clear_n)
attach [spare $metal_flag_island nand0] Y $net(keep_n)

set next_gate [spare $metal_flag_island aoi22]
attach $next_gate A1 $net(slip_n)
attach $next_gate A2 $net(keep_n)
attach $next_gate B1 $net(reset_n)
attach $next_gate B2 $net(reset_n)
attach $next_gate Y $net(next)

attach [spare $metal_logic_island nor0] A $net(access_n)
attach [spare $metal_logic_island nor0] B $net(address3_n)
attach [spare $metal_logic_island nor0] Y $net(select)

attach [spare $metal_logic_island nor1] A $net(write_n)
attach [spare $metal_logic_island nor1] B $net(write_data2_n)
attach [spare $metal_logic_island nor1] Y $net(write2)

attach [spare $metal_logic_island nand0] A $net(select)
attach [spare $metal_logic_island nand0] B $net(write2)
attach [spare $metal_logic_island nand0] Y $net(clear_n)

attach [spare $metal_logic_island inv0] A $net(select)
attach [spare $metal_logic_island inv0] Y $net(select_n)

attach [spare $metal_logic_island inv1] A $net(read_old)
attach [spare $metal_logic_island inv1] Y $net(read_old_n)

set read_gate [spare $metal_logic_island oai21]
attach $read_gate A1 $net(select_n)
attach $read_gate A2 $net(flag_n)
attach $read_gate B $net(read_old_n)
attach $read_gate Y $net(read_next)
attach [find_inst $metal_hold_register] D $net(read_next)

