# ============================================================================
# cpr_subcarrier.sdc : partition constraints shared by every mode
# ============================================================================
# Times in ps, loads in fF. The mode file sets sdc_mode and core_period, the
# period of clk in the functional and BIST modes of its speed grade, before it
# sources this.

set sdc_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
if {![info exists core_period]} {
    error "the mode file sets core_period, the period of clk in ps"
}
set clk_period [expr {$sdc_mode eq "shift" ? 20000 : $core_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

source [file join $sdc_dir derates.sdc]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
set scan_on [expr {$sdc_mode eq "shift" ? 1 : 0}]

# Scan mode is static: 0 in the functional and BIST modes, 1 while shifting.
set_case_analysis $scan_on [get_ports test_mode]
# The scan enable is static in each mode and selects the scan data pins.
set_case_analysis $scan_on [get_ports scan_en]

if {$sdc_mode eq "mbist"} {
    # The port register is found before the port is held, because a held
    # port stops the fanout search.
    set select_outputs {}
    foreach data_pin [get_fanout -from [get_ports bist_active] -endpoints_only] {
        set register [get_cells -of_objects $data_pin]
        lappend select_outputs {*}[get_pins -of_objects $register -filter "direction == output"]
    }

    # A BIST run owns both SRAM lines: the select port and its port register
    # are held at 1, so only the BIST paths into the macros are timed.
    set_case_analysis 1 [get_ports bist_active]
    foreach output $select_outputs {
        # The port register's output carries the held select (QN inverted).
        set_case_analysis [expr {[string match *QN [get_full_name $output]] ? 0 : 1}] $output
    }
}

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------
set_load 4 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
    source [file join $sdc_dir drivers.sdc]
}

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set symbol_inputs  [get_ports {rx_valid rx_data[*]}]
set symbol_outputs [get_ports {tx_valid tx_data[*]}]
set center_inputs  [get_ports {phase_valid phase[*] cfg_enable cfg_deskew[*] rst_n bist_active bist_write bist_read bist_addr[*] bist_data bist_compare bist_expect}]
set center_outputs [get_ports {dist_valid dist[*] bist_fail[*]}]

# Symbols from the equalizer and to the FEC decoder
set_input_delay  {*}$clk_outside -max 550 $symbol_inputs
set_input_delay  {*}$clk_outside -min 0   $symbol_inputs
set_output_delay {*}$clk_outside -max 600 $symbol_outputs
set_output_delay {*}$clk_outside -min 0   $symbol_outputs

# Distances, phase, control and BIST to and from the center region
set_input_delay  {*}$clk_outside -max 650 $center_inputs
set_input_delay  {*}$clk_outside -min 0   $center_inputs
set_output_delay {*}$clk_outside -max 650 $center_outputs
set_output_delay {*}$clk_outside -min 0   $center_outputs

# Scan chains: half the shift period while shifting, and the inner edge's
# budget otherwise, where the tester ignores them.
set scan_budget [expr {$sdc_mode eq "shift" ? 10000 : 650}]
set_input_delay  {*}$clk_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_outside -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0            [get_ports {scan_out[*]}]
