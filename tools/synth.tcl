# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# Environment: LEVEL (top module), RTL_FILES, BLACK_BOXES, LIBERTY_FILES,
# THREADS, and GRADE and OUT_DIR as below.

set level   $::env(LEVEL)

# GRADE names a speed grade other than the 1.0 GHz one (1100 for 1.1 GHz):
# its constraints are constraints/LEVEL_GRADE.func.sdc and its netlist goes
# to build/LEVEL_GRADE, or to OUT_DIR where that is set.
set grade ""
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade _$::env(GRADE)
}
set out_dir build/$level$grade
if {[info exists ::env(OUT_DIR)] && $::env(OUT_DIR) ne ""} {
    set out_dir $::env(OUT_DIR)
}
file mkdir $out_dir

set threads 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The list of tools.mk: slow corner, LVT first so that it is preferred, SLVT,
# then the macro.
read_liberty {*}$::env(LIBERTY_FILES)

# ----------------------------------------------------------------------------
# Cell restrictions
# ----------------------------------------------------------------------------
# Every edge flop maps to DFFHQNx1_ASAP7_75t_L, which the flow swaps for
# SDFHx1 after the floorplan: the other drive strengths, DFFHQx4 (no scan
# twin), the falling-edge flops and every SLVT or RVT plain flop are barred.
# DFFASRHQNx1 stays for the few asynchronous-reset flops (reset
# synchronizers, test access port). Latches and clock gates come from the
# RTL only, whose one gate is ICGx1_ASAP7_75t_L. The platform's weak *xp*
# and *x1p* cells are barred as in its own flow.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DHL* DLL*
    DFFHQx4* DFFHQNx2* DFFHQNx3*
    DFFLQ*
    DFFHQNx1_ASAP7_75t_SL DFFASRHQNx1_ASAP7_75t_SL
    DFFHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
}
set_dont_use [concat {*}[lmap pattern $dont_use {get_lib_cells -quiet */$pattern}]]
unset_dont_use [get_lib_cells */ICGx1_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# rtl/macros/ is never read: the SRAM is a black box by its Liberty view.
set rtl_files $::env(RTL_FILES)
set black_boxes {}
if {[info exists ::env(BLACK_BOXES)]} {
    set black_boxes $::env(BLACK_BOXES)
}
set read_options [list -top $level]
foreach box $black_boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files

# ----------------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------------
# Registers pair by name with the RTL and none is dropped as constant or
# equal, so the netlist keeps the RTL's registers before the outline is
# frozen. Each register stores its own value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/$level$grade.func.sdc

# Instantiated clock gates stay, including those that are always enabled.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set stages_dir $out_dir/synth_stages
file delete -force $stages_dir $out_dir/synth_hints
synthesize -effort high -stages $stages_dir
write_netlist $out_dir/synth.v
write_hints $out_dir/synth_hints
write_register_record $out_dir/synth_registers.tsv

report_results              > $out_dir/synth_results.txt
report_cell_usage           > $out_dir/synth_cells.txt
report_estimate             > $out_dir/synth_estimate.txt
report_checks -path_count 4 > $out_dir/synth_paths.txt

# ----------------------------------------------------------------------------
# Cell statistics
# ----------------------------------------------------------------------------
# Floorplan sizes count every flop as SDFHx1, because the scan swap comes
# after the floorplan.
set scan_flop_area 0.3645
set instances      0
set flops          0
set slvt           0
set macros         0
set logic_area     0.0
set macro_area     0.0
set box_count      0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $black_boxes} {
        incr box_count
        continue
    }
    if {[get_property $cell is_macro] || [string match fakeregfile* $master]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr instances
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[string match DFF* $master]} {
        incr flops
    } else {
        set logic_area [expr {$logic_area + [get_property $cell area]}]
    }
}
set flop_area  [expr {$flops * $scan_flop_area}]
set cell_area  [expr {$logic_area + $flop_area}]
set slvt_share [expr {$instances ? 100.0 * $slvt / $instances : 0.0}]

set stats [open $out_dir/synth_stats.txt w]
puts $stats "# synth_stats.txt : cell statistics of $level, written by tools/synth.tcl"
puts $stats [format "%-22s %s"    level            $level]
puts $stats [format "%-22s %d"    instances        $instances]
puts $stats [format "%-22s %d"    flops            $flops]
puts $stats [format "%-22s %d"    slvt_instances   $slvt]
puts $stats [format "%-22s %.1f"  slvt_share_pct   $slvt_share]
puts $stats [format "%-22s %d"    macros           $macros]
puts $stats [format "%-22s %d"    black_boxes      $box_count]
puts $stats [format "%-22s %.3f"  logic_area_um2   $logic_area]
puts $stats [format "%-22s %.3f"  flop_area_um2    $flop_area]
puts $stats [format "%-22s %.3f"  cell_area_um2    $cell_area]
puts $stats [format "%-22s %.3f"  macro_area_um2   $macro_area]
puts $stats [format "%-22s %.3f"  total_area_um2   [expr {$cell_area + $macro_area}]]
close $stats

# Constraints of the flow's first stage
set sdc [open $out_dir/synth.sdc w]
puts $sdc "# synth.sdc : constraints of $level after synthesis, written by tools/synth.tcl"
puts $sdc "source constraints/$level.func.sdc"
close $sdc
