# ============================================================================
# platform.tcl : ASAP7 views, corners and cell restrictions
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Corner of this session: ss (default), tt or ff
set corner ss
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner [string tolower $::env(CORNER)]
}
set corner_tag [dict get {ss SS tt TT ff FF} $corner]

# The constraints pick the SRAM derates by this role.
set ::env(CORNER_ROLE) [dict get {ss slow tt typical ff fast} $corner]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
# Threshold flavors of the session: LVT and SLVT, and RVT as well in
# release 1.3 (GRADE lp), whose repair recovers power on paths with slack.
set vt_flavors {LVT SLVT}
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  lappend vt_flavors RVT
}
set vt_tags    {LVT L SLVT SL RVT R}

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [lmap vt $vt_flavors {
  subst {$lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef}
}]
set macro_lefs [list $lef_dir/fakeregfile_64x64.lef]

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# LVT first, then SLVT, then RVT where the session reads it. The SRAM-cell
# libraries are never read. The macro has a typical view only; the
# constraints derate it per corner.
proc corner_liberty_files {tag} {
  set files {}
  foreach vt $::vt_flavors {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend files $::lib_dir/fakeregfile_64x64.lib
  return $files
}

set liberty_files [corner_liberty_files $corner_tag]

proc read_timing_views {} {
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, so that repair weighs setup at the
# first and hold at both
set repair_corners {ss ff}

proc read_corner_timing_views {} {
  define_corners {*}$::repair_corners
  foreach name $::repair_corners {
    foreach lib [corner_liberty_files [dict get {ss SS tt TT ff FF} $name]] {
      read_liberty -corner $name $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Cell restrictions
# ----------------------------------------------------------------------------
# Same bars as the platform: the small *xp* and *x1p* cells. Scan flops and
# clock gates are placed only by the flow and the netlist, and DFFHQx4 has
# no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc apply_cell_restrictions {} {
  set cells {}
  foreach pattern $::dont_use_cells {
    set cells [concat $cells [get_lib_cells -quiet */$pattern]]
  }
  set_dont_use $cells
}

# ----------------------------------------------------------------------------
# Grid and cells of the row
# ----------------------------------------------------------------------------
set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054
set tap_cell     TAPCELL_ASAP7_75t_L
set scan_flop    SDFHx1_ASAP7_75t_L
set plain_flop   DFFHQNx1_ASAP7_75t_L
set filler_cells [concat {*}[lmap vt $vt_flavors {
  set tag [dict get $vt_tags $vt]
  list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}]]
set tracks_tcl   $platform_dir/openRoad/make_tracks.tcl
set rc_tcl       $platform_dir/setRC.tcl
set rcx_rules    $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
proc load_views {} {
  read_physical_views
  read_timing_views
}

# A checkpoint holds its own LEF views: read Liberty only before it.
proc open_stage {path} {
  read_timing_views
  read_db $path
  apply_cell_restrictions
  source $::rc_tcl
}

proc open_stage_corners {path} {
  read_corner_timing_views
  read_db $path
  apply_cell_restrictions
  source $::rc_tcl
}

proc save_stage {path_root} {
  write_db  $path_root.odb
  write_def $path_root.def
}

# Netlist for equivalence and simulation, without the taps and end caps
proc save_netlist {path} {
  write_verilog -remove_cells [list $::tap_cell] $path
}

proc thread_setting {} {
  if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set_thread_count $::env(THREADS)
  }
}
