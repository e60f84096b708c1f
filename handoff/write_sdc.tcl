# ============================================================================
# write_sdc.tcl : self-contained hand-off SDC of one mode and corner
# ============================================================================

source flow/common/platform.tcl

# The constraints set globals of their own (output, source, register and
# more), so the names of this script carry a prefix.
set handoff_design $::env(LEVEL)
set handoff_mode   $::env(MODE)
if {$handoff_design ni {cpr_subcarrier slioch_cpr} || $handoff_mode ni {func shift mbist}} {
  error "no constraints for level $handoff_design in mode $handoff_mode"
}

# A speed grade (GRADE) reads its own constraints, layouts and runs.
set handoff_grade ""
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set handoff_grade _$::env(GRADE)
}

set handoff_dir build/handoff/sdc
if {[info exists ::env(HANDOFF_SDC_DIR)] && $::env(HANDOFF_SDC_DIR) ne ""} {
  set handoff_dir $::env(HANDOFF_SDC_DIR)
}
set handoff_file $handoff_dir/$handoff_design.$handoff_mode.$corner.sdc
set handoff_func $handoff_dir/$handoff_design.func.$corner.sdc

# ----------------------------------------------------------------------------
# Signed-off layout and parasitics at this corner
# ----------------------------------------------------------------------------
# The parasitics are those of the whole sign-off run of this layout, so
# that the clock arrivals below are the ones that sign-off timed with.
package require json

set handoff_run build/signoff/$handoff_design$handoff_grade
if {[info exists ::env(SIGNOFF_RUN)] && $::env(SIGNOFF_RUN) ne ""} {
  set handoff_run $::env(SIGNOFF_RUN)
}
set handoff_layout build/$handoff_design$handoff_grade/final.def
if {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne ""} {
  set handoff_layout $::env(LAYOUT)
}
set handoff_stream [open $handoff_run/report.json r]
set handoff_inputs [dict get [::json::json2dict [read $handoff_stream]] inputs]
close $handoff_stream
if {![dict exists $handoff_inputs $handoff_layout]
    || [dict get $handoff_inputs $handoff_layout] ne [lindex [exec sha256sum $handoff_layout] 0]} {
  error "$handoff_run was not run on the present $handoff_layout"
}

# The partition's timing view is the one that the top's sign-off read:
# the flow's in the 1.0 GHz grade, the one from the partition's sign-off
# extraction in a speed grade.
set handoff_views build/cpr_subcarrier
if {$handoff_grade ne ""} {
  set handoff_views build/grade$handoff_grade/partition_views
}
if {[info exists ::env(HANDOFF_PARTITION_VIEWS)] && $::env(HANDOFF_PARTITION_VIEWS) ne ""} {
  set handoff_views $::env(HANDOFF_PARTITION_VIEWS)
}
read_timing_views
read_physical_views
if {$handoff_design eq "slioch_cpr"} {
  read_liberty $handoff_views/cpr_subcarrier_$corner.lib
  read_lef build/cpr_subcarrier$handoff_grade/cpr_subcarrier.lef
}
read_def $handoff_layout
read_spef $handoff_run/parasitics/$corner_tag.spef

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------
# The ports keep their driving cells, as at sign-off.
unset -nocomplain ::env(SDC_NO_DRIVERS)
set ::clock_tree_built 1
read_sdc constraints/$handoff_design$handoff_grade.$handoff_mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------
# The kit's clock gate has one unconditional arc from CLK to GCLK for both
# edges and a falling arc under the condition ENA + SE. OpenSTA drops the
# unconditional arc wherever a condition on the same pins holds, so a gate
# whose ENA or SE is held at 1 passes no rising edge, and the registers
# behind it go untimed. The held input is therefore set to 0 in the file
# while the other stays free. No condition then holds, and the gate passes
# both edges with the same delays.
set handoff_gate_pins    {}
set handoff_gate_outputs {}
set handoff_held_pins    {}
foreach handoff_gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set handoff_held {}
  set handoff_free 0
  foreach handoff_pin [get_pins -of_objects $handoff_gate] {
    if {[get_property $handoff_pin lib_pin_name] ni {ENA SE}} {
      continue
    }
    switch -- [sta::pin_sim_logic_value $handoff_pin] {
      1       { lappend handoff_held $handoff_pin }
      0       { }
      default { incr handoff_free }
    }
  }
  if {![llength $handoff_held]} {
    continue
  }
  if {[llength $handoff_held] != 1 || $handoff_free != 1} {
    error "clock gate [get_full_name $handoff_gate] is held open with no free enable"
  }
  lappend handoff_held_pins $handoff_held
  lappend handoff_gate_pins [get_full_name $handoff_held]
  lappend handoff_gate_outputs [get_pins -of_objects $handoff_gate -filter "direction == output"]
}

# The held inputs are read before any is set, and every output is checked
# once all the gates are open, because gates may sit behind other gates
# (release 1.3's phase delay).
foreach handoff_held $handoff_held_pins {
  set_case_analysis 0 $handoff_held
}
foreach handoff_output $handoff_gate_outputs {
  sta::redirect_string_begin
  report_arrival -digits 6 $handoff_output
  set handoff_report [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:[-0-9.]+} $handoff_report]} {
    error "no rising clock edge at [get_full_name $handoff_output]: $handoff_report"
  }
}

file mkdir $handoff_dir
write_sdc -no_timestamp -digits 6 $handoff_file.written
set handoff_stream [open $handoff_file.written r]
set handoff_body   [read $handoff_stream]
close $handoff_stream
file delete $handoff_file.written

# ----------------------------------------------------------------------------
# Clock arrival at each reference register
# ----------------------------------------------------------------------------
# Every port budget counts from the register that the constraints pick
# nearest the mean clock arrival. The timer takes that register's late
# arrival for -max and its early one for -min, and gives no common-path
# credit, so the same numbers added to the budgets time the ports alike
# without naming an inner pin.
#
# The clock tree is the same in every mode, but with scan_en held at 1 in
# shift mode the timer passes no rising edge through the partition's clock
# gate, and the registers behind it drop out of the mean. Every mode
# therefore takes the references of the functional mode at this corner,
# which that file records in its header.
set handoff_references {}
if {$handoff_mode eq "func"} {
  foreach {handoff_line handoff_clock handoff_pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $handoff_body] {
    if {[dict exists $handoff_references $handoff_clock]} {
      if {[lindex [dict get $handoff_references $handoff_clock] 0] ne $handoff_pin} {
        error "clock $handoff_clock has more than one reference register"
      }
      continue
    }
    # report_arrival writes through the logger, which with_output_to_variable
    # does not catch in OpenROAD.
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $handoff_pin]
    set handoff_report [sta::redirect_string_end]
    if {![regexp "\\($handoff_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $handoff_report -> handoff_early handoff_late]} {
      error "no rising $handoff_clock arrival at $handoff_pin: $handoff_report"
    }
    dict set handoff_references $handoff_clock [list $handoff_pin $handoff_early $handoff_late]
  }
} else {
  if {![file exists $handoff_func]} {
    error "$handoff_func is needed first for the references of this corner"
  }
  set handoff_stream [open $handoff_func r]
  foreach {handoff_line handoff_clock handoff_pin handoff_early handoff_late} [regexp -all -inline -line -- \
      {^# Reference of (\S+): (\S+) at ([-0-9.]+) ps early, ([-0-9.]+) ps late$} [read $handoff_stream]] {
    dict set handoff_references $handoff_clock [list $handoff_pin $handoff_early $handoff_late]
  }
  close $handoff_stream
}

# ----------------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------------
# An input arrives that much later, and an output is required that much
# later, so the arrival is added to input delays and taken from output
# delays. A delay written for both sides becomes one line per side.
set handoff_lines {}
set handoff_gates_written 0
foreach handoff_line [split [string trimright $handoff_body \n] \n] {
  if {[regexp {^# (generated-by|libraries):} $handoff_line]} {
    continue
  }
  if {[regexp {^set_case_analysis 0 \[get_pins \{([^\}]+)\}\]$} $handoff_line -> handoff_pin]
      && $handoff_pin in $handoff_gate_pins} {
    lappend handoff_lines \
      "# The clock gate input below is held at 1 in this mode but stated as 0," \
      "# so that OpenSTA passes the rising clock edge through the gate. A" \
      "# timer may warn that the propagated value differs." \
      $handoff_line
    incr handoff_gates_written
    continue
  }
  if {![regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
      $handoff_line -> handoff_command handoff_way handoff_delay handoff_clock handoff_options handoff_ports]} {
    lappend handoff_lines $handoff_line
    continue
  }
  if {![dict exists $handoff_references $handoff_clock]} {
    error "no reference arrival of clock $handoff_clock at $corner"
  }
  lassign [dict get $handoff_references $handoff_clock] handoff_pin handoff_early handoff_late
  set handoff_sides [lsearch -all -inline -regexp $handoff_options {^-(min|max)$}]
  if {![llength $handoff_sides]} {
    set handoff_sides {-min -max}
  } else {
    set handoff_options [lsearch -all -inline -not -regexp $handoff_options {^-(min|max)$}]
  }
  foreach handoff_side $handoff_sides {
    set handoff_arrival [expr {$handoff_side eq "-max" ? $handoff_late : $handoff_early}]
    set handoff_value [expr {$handoff_way eq "input" ? $handoff_delay + $handoff_arrival : $handoff_delay - $handoff_arrival}]
    lappend handoff_lines [format "%s %.4f -clock \[get_clocks {%s}\] %s %s %s" \
      $handoff_command $handoff_value $handoff_clock $handoff_side [join $handoff_options] $handoff_ports]
  }
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------
# Units and the on-chip variation analysis that the derates need are
# stated, because the file is read outside this flow.
set handoff_rule [string repeat = 76]
set handoff_header [list \
  "# $handoff_rule" \
  "# [file tail $handoff_file] : $handoff_design, $handoff_mode mode, $corner_tag corner" \
  "# $handoff_rule" \
  "# Written from constraints/$handoff_design$handoff_grade.$handoff_mode.sdc on the signed-off" \
  "# layout. Times in ps, loads in fF. Port delays count from the ideal clock" \
  "# edge and hold the clock arrival at the reference register of each clock." \
  "# The reason of every exception is given in the specification's table of" \
  "# timing exceptions." \
  "#"]
dict for {handoff_clock handoff_reference} $handoff_references {
  lassign $handoff_reference handoff_pin handoff_early handoff_late
  lappend handoff_header "# Reference of $handoff_clock: $handoff_pin at $handoff_early ps early, $handoff_late ps late"
}
set handoff_text [join [concat $handoff_header [list "" \
  "set_units -time ps -capacitance fF" \
  "set_operating_conditions -analysis_type on_chip_variation"] $handoff_lines] \n]

# The file must stand alone: no source command, no machine path and no
# reference pin left.
if {[regexp {(^|\n)\s*source\s} $handoff_text] || [string match */opt* $handoff_text]
    || [string match {*-reference_pin*} $handoff_text]} {
  error "$handoff_file would not stand alone"
}
if {$handoff_gates_written != [llength $handoff_gate_pins]} {
  error "$handoff_file lacks the case analysis of a clock gate: $handoff_gate_pins"
}

set handoff_stream [open $handoff_file w]
puts $handoff_stream $handoff_text
close $handoff_stream
puts "handoff sdc: $handoff_file, [dict size $handoff_references] clock references,\
  [llength $handoff_gate_pins] clock gates held open"
