# ============================================================================
# estimate.tcl : expected slack of the slip flag's endpoints
# ============================================================================

source flow/common/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/common/change_order.tcl
source flow/slioch_cpr/clock_balance.tcl
thread_setting

set out_dir $::env(METAL_ESTIMATE)
source $::env(METAL_NETS)

open_top_stage $::env(METAL_START)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The connections are made in this session only, and every net takes the
# placement's estimate, as no new wire is drawn yet.
source flow/metal/connections.tcl
estimate_parasitics -placement

set escape {[ \\[ ] \\]}
set stream [open $out_dir/slack_$corner.txt w]
foreach {label pin} [list flag ${metal_flag_island}_dff0/D read [string map $escape $metal_hold_register]/D] {
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -to [get_pins $pin]] 0]
    puts $stream [format "%s %s %s %.1f %s" $corner $label $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
close $stream
