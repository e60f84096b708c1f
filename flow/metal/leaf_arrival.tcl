# ============================================================================
# leaf_arrival.tcl : clk arrival at the sinks of the flag's leaf
# ============================================================================

source flow/common/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/slioch_cpr/clock_balance.tcl
thread_setting

open_top_stage $::env(ARRIVAL_DB)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

set stream [open $::env(ARRIVAL_OUT) w]
foreach iterm [[[ord::get_db_block] findNet $::env(ARRIVAL_NET)] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
    set pin [[$iterm getInst] getName]/CLK
    set escaped [string map {[ \\[ ] \\]} $pin]
    puts $stream [format "%s %.2f" $pin [pin_arrival [get_pins $escaped]]]
  }
}
close $stream
