# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_sequential {inst} {
  return [[$inst getMaster] isSequential]
}

# Port or register output at the root of a clock pin, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {[is_sequential $inst] && !$gate} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set next $candidate
          break
        }
      }
    }
    if {$next eq ""} {
      return [$inst getName]
    }
    set iterm $next
  }
  return ""
}

# A flop whose data comes straight (through buffers only) from a register of
# another clock is the first stage of a synchronizer.
proc synchronizer_first_stages {flops} {
  set found {}
  foreach flop $flops {
    set d_net [[$flop findITerm D] getNet]
    if {$d_net eq "NULL"} {
      continue
    }
    set own_root [clock_root [$flop findITerm CLK]]
    set net $d_net
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
        break
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_sequential $inst]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [clock_root $clock_pin] ne $own_root} {
          lappend found $flop
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master_name]} {
        break
      }
      set input ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
          break
        }
      }
      if {$input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# swapMaster refuses masters with other pins, so each flop is rebuilt under
# its own name: CLK, D and QN keep their nets, SE joins the scan enable, SI
# stays open until the stitch.
proc scan_swap {plain_name scan_name enable_port} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no master $scan_name"
  }
  set enable_net [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_name} {
      continue
    }
    set name   [$inst getName]
    set nets   {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group  [$inst getGroup]
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orient
      $flop setOrigin {*}$origin
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

# Sequential cells that are neither scan flops, clock gates nor macros
proc non_scan_registers {scan_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {[is_sequential $inst] && ![string match $scan_pattern $name] && ![string match ICG* $name]} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders the flops of one band in a U: the upper half from east to west and
# the lower half back from west to east, each half in columns walked up and
# down in turn, so that a chain starts and ends at the east edge.
proc order_band {flops column_width} {
  set ys {}
  foreach flop $flops {
    lappend ys [lindex [inst_center $flop] 1]
  }
  set ys [lsort -integer $ys]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set upper {}
  set lower {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set column [expr {$x / $column_width}]
    if {$y >= $median} {
      lappend upper [list $flop $column $x $y]
    } else {
      lappend lower [list $flop $column $x $y]
    }
  }
  set order {}
  foreach {half direction} [list $upper decreasing $lower increasing] {
    set columns [lsort -unique -integer -$direction [lmap item $half {lindex $item 1}]]
    set turn 0
    foreach column $columns {
      set members [lsearch -all -inline -index 1 -integer $half $column]
      set sense [expr {$turn % 2 == 0 ? "-decreasing" : "-increasing"}]
      foreach item [lsort -integer $sense -index 3 $members] {
        lappend order [lindex $item 0]
      }
      incr turn
    }
  }
  return $order
}

# Stitches every scan flop into count chains of equal length, chain k on the
# ports scan_in[k] and scan_out[k], bands taken from north to south, columns
# of the walk column_width um wide. Returns the chains as lists of instance
# names.
proc scan_stitch {scan_pattern count in_port out_port column_width} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $scan_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set total [llength $flops]
  if {$total < $count} {
    error "only $total scan flops for $count chains"
  }
  set last_forbidden [synchronizer_first_stages $flops]

  set by_height [lsort -integer -decreasing -index 1 [lmap flop $flops {
    list $flop [lindex [inst_center $flop] 1]
  }]]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set band  [lmap item [lrange $by_height $first $last] {lindex $item 0}]
    set order [order_band $band [expr {round($column_width * $dbu)}]]

    # Never end on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [lsearch -exact $last_forbidden [lindex $order $end]] >= 0} {
      incr end -1
    }
    if {$end < 0} {
      error "chain $k has only synchronizer first stages"
    }
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]

    set previous [port_net "$in_port\[$k\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $flop QN]
    }

    set out_bterm [$block findBTerm "$out_port\[$k\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      remove_dead_tie $old_net
    }
    $out_bterm connect $previous
    lappend chains [lmap flop $order {$flop getName}]
  }
  return $chains
}

# Removes the net left behind a scan output and its tie cell, if nothing
# else uses them
proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach tie $ties {
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set used 1
      }
    }
    if {!$used && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# Walks chain k back from its scan output, through any buffers and
# inverters that repair put in, and returns ok or broken with the flops in
# order from scan input to scan output
proc trace_chain {scan_pattern in_port out_port k} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "$out_port\[$k\]"] getNet]
  set chain {}
  set seen [dict create]
  for {set steps 0} {$steps < 1000000} {incr steps} {
    if {$net eq "NULL"} {
      return [list broken $chain]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list broken $chain]
    }
    if {[string match "*dbBTerm*" $driver]} {
      if {[$driver getName] eq "$in_port\[$k\]"} {
        return [list ok $chain]
      }
      return [list broken $chain]
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      return [list broken $chain]
    }
    dict set seen [$inst getName] 1
    set master_name [[$inst getMaster] getName]
    if {[string match $scan_pattern $master_name]} {
      set chain [linsert $chain 0 [$inst getName]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
          break
        }
      }
    } else {
      return [list broken $chain]
    }
  }
  return [list broken $chain]
}
