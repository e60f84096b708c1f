# ============================================================================
# path_slack.tcl : slack of the unwrap and register read paths
# ============================================================================

source checks/flat_session.tcl

set corner [env_or CORNER SS]
set side [dict get {SS max FF min} $corner]
open_flat $corner

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# The unwrap's one-cycle path ends at its quadrant and index registers, the
# read multiplexer at the core's hold register, and the register port's
# read path at the read data registers on rp_clk and the rp_rdata pins.
proc data_pins {pattern} {
  return [get_pins -quiet -of_objects [get_cells -quiet -regexp $pattern] -filter "direction == input && name == D"]
}

set groups [list \
  unwrap       [data_pins {u_estimator\.u_unwrap\..*}] \
  read_mux     [data_pins {u_regfile\.hold_q.*}] \
  port_read    [concat [data_pins {u_regport\.rp_rdata_q.*}] [get_ports rp_rdata*]] \
  monitor      [data_pins {u_regfile\.u_monitor\..*}]]

set stream [open [env_or REPORT path_slack_$corner.txt] w]
puts $stream "# path_slack : written by flow/eco/path_slack.tcl"
foreach {group pins} $groups {
  if {![llength $pins]} {
    puts $stream [format "%-10s %-4s %s" $group $corner "no endpoints"]
    continue
  }
  # One path per path group comes back: the worst of them counts.
  set slack ""
  foreach path [find_timing_paths -to $pins -path_delay $side -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} {
    puts $stream [format "%-10s %-4s %s" $group $corner "unconstrained"]
    continue
  }
  puts $stream [format "%-10s %-4s %-5s %9.1f ps  %s" $group $corner $side $slack $endpoint]
}
close $stream
puts "path slack written"
