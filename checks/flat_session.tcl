# ============================================================================
# flat_session.tcl : both levels linked flat with their parasitics
# ============================================================================

package require json

set top_design       slioch_cpr
set partition_design cpr_subcarrier
set partitions       {u_sc0 u_sc1 u_sc2 u_sc3 u_sc4 u_sc5 u_sc6 u_sc7}
# A speed grade (GRADE) reads its own constraints.
set check_grade      [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? "_$::env(GRADE)" : ""}]
set check_mode       [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "" ? $::env(CHECK_MODE) : "func"}]
set sdc_file         constraints/$top_design$check_grade.$check_mode.sdc

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# The newest whole sign-off run named NAME (no check left out) whose inputs
# hold LAYOUT as it is now; its netlist and parasitics then belong to that
# layout.
proc latest_run {name layout} {
  if {![file exists $layout]} {
    fail "$layout does not exist"
  }
  set digest [lindex [exec sha256sum $layout] 0]
  set found {}
  foreach folder [concat [glob -nocomplain -type d build/signoff/$name] [glob -nocomplain -type d build/signoff_*]] {
    set report $folder/report.json
    if {![file exists $report]} {
      continue
    }
    set stream [open $report r]
    set text [read $stream]
    close $stream
    if {[catch {::json::json2dict $text} data]} {
      continue
    }
    if {[dict get $data name] ne $name || [llength [dict get $data not_run]] > 0} {
      continue
    }
    if {![dict exists $data inputs $layout] || [dict get $data inputs $layout] ne $digest} {
      continue
    }
    lappend found [list [file mtime $report] $folder]
  }
  if {![llength $found]} {
    fail "no whole sign-off run of $name on the present $layout"
  }
  return [lindex [lsort -integer -index 0 $found] end 1]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# One corner a session, as sign-off has it. The corner is SS or FF, as the
# sign-off runs name their parasitics.
proc open_flat {corner} {
  set tag [string toupper $corner]
  if {$tag ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
  }
  set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $tag]

  # TOP_RUN and PARTITION_RUN name other runs. TOP_SIGNOFF and TOP_LAYOUT
  # lead to a top that the sign-off runs under another name, such as the
  # ECO'd top, and PARTITION_SIGNOFF and PARTITION_LAYOUT to such a
  # partition.
  set top_run [env_or TOP_RUN ""]
  if {$top_run eq ""} {
    set top_run [latest_run [env_or TOP_SIGNOFF $::top_design] \
      [env_or TOP_LAYOUT build/$::top_design/final.def]]
  }
  set partition_run [env_or PARTITION_RUN ""]
  if {$partition_run eq ""} {
    set partition_run [latest_run [env_or PARTITION_SIGNOFF $::partition_design$::check_grade] \
      [env_or PARTITION_LAYOUT build/$::partition_design$::check_grade/final.def]]
  }
  puts "flat: $::top_design from $top_run, $::partition_design from $partition_run"

  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  # release 1.3 (GRADE lp) has RVT cells too
  set flavors [expr {$::check_grade eq "_lp" ? {LVT SLVT RVT} : {LVT SLVT}}]
  foreach vt $flavors {
    foreach name [list \
        AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib

  read_verilog $partition_run/layout/final.v
  read_verilog $top_run/layout/final.v
  link_design $::top_design

  read_spef $top_run/parasitics/$tag.spef
  foreach name $::partitions {
    read_spef -path $name $partition_run/parasitics/$tag.spef
  }

  # The budgets count from the mean arrival of every register, the
  # partitions' too, once the trees are in the netlist.
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set extra [env_or EXTRA_SDC ""]
  if {$extra ne ""} {
    puts "flat: more constraints from $extra"
    read_sdc $extra
  }
  set_propagated_clock [all_clocks]

  # A net without parasitics would pass for a perfect wire. Drivers whose
  # nets reach no load (an adder's unused carry, say) have none and need
  # none.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  }
  puts "flat: [llength $unannotated] drivers with loads and without parasitics"
  if {[llength $unannotated] > 0} {
    fail "no parasitics on the nets of [join [lrange $unannotated 0 9] {, }]"
  }
}

# Worst slack of the session, in ps
proc worst {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {worst slack \S+ (\S+)} $text -> value]} {
    fail "no $side slack in: $text"
  }
  return $value
}

proc total_negative {side} {
  with_output_to_variable text [list report_tns -$side -digits 3]
  if {![regexp {tns \S+ (\S+)} $text -> value]} {
    fail "no $side TNS in: $text"
  }
  return $value
}
