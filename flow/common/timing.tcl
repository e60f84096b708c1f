# ============================================================================
# timing.tcl : slack summary of a layout stage per corner
# ============================================================================

# Prints setup and hold slack at each of the named corners in ps, and
# appends the same line to the summary file. Returns a dict of the figures.
proc timing_summary {stage summary_file corners} {
  set figures [dict create]
  set line [format "%-12s" $stage]
  foreach name $corners {
    set wns  [sta::worst_slack -max -corner $name]
    set tns  [sta::total_negative_slack -max -corner $name]
    set hold [sta::worst_slack -min -corner $name]
    set hold_tns [sta::total_negative_slack -min -corner $name]
    dict set figures $name [list $wns $tns $hold $hold_tns]
    append line [format "  %s: WNS %7.1f TNS %9.1f hold %7.1f hold TNS %8.1f" \
      $name $wns $tns $hold $hold_tns]
  }
  puts "timing: $line"
  set stream [open $summary_file a]
  puts $stream $line
  close $stream
  return $figures
}
