# ============================================================================
# slioch_cpr.sdc : top constraints shared by every mode
# ============================================================================
# Times in ps, loads in fF. The mode file sets sdc_mode and core_period, the
# period of clk in the functional and BIST modes of its speed grade, before it
# sources this.

set sdc_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives every clock pin at 50 MHz while shifting.
if {![info exists core_period]} {
    error "the mode file sets core_period, the period of clk in ps"
}
if {$sdc_mode eq "shift"} {
    set clk_period    20000
    set rp_clk_period 20000
    set tck_period    20000
} else {
    set clk_period    $core_period
    set rp_clk_period 10000
    set tck_period    20000
}
create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name rp_clk -period $rp_clk_period [get_ports rp_clk]
create_clock -name tck    -period $tck_period    [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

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
    # The BIST controller's busy register drives every partition's
    # bist_active pin through a broadcast register. Both are found before
    # any is held, because a held pin stops the search.
    set broadcast [get_fanin -to [get_pins u_sc*/bist_active] -startpoints_only -only_cells]
    set controller {}
    foreach register $broadcast {
        foreach data_pin [get_pins -of_objects $register -filter "direction == input"] {
            foreach source [get_fanin -to $data_pin -startpoints_only -only_cells] {
                if {[string match u_mbist* [get_full_name $source]]} {
                    lappend controller $source
                }
            }
        }
    }
    set select_outputs {}
    foreach register [concat $broadcast [lsort -unique $controller]] {
        lappend select_outputs {*}[get_pins -of_objects $register -filter "direction == output"]
    }
    foreach output $select_outputs {
        # A BIST run owns the SRAMs: the busy and broadcast registers are held
        # at 1 (QN inverted), so only the BIST paths are timed.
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
set clk_outside    [at_mean_arrival clk]
set rp_clk_outside [at_mean_arrival rp_clk]
set tck_outside    [at_mean_arrival tck]

# Symbols from the equalizer and to the FEC decoder
set symbol_inputs  [get_ports {rx_valid[*] rx_data[*]}]
set symbol_outputs [get_ports {tx_valid[*] tx_data[*]}]
set_input_delay  {*}$clk_outside -max 400 $symbol_inputs
set_input_delay  {*}$clk_outside -min 0   $symbol_inputs
set_output_delay {*}$clk_outside -max 450 $symbol_outputs
set_output_delay {*}$clk_outside -min 0   $symbol_outputs

# Register port, sampled and driven on rp_clk
set register_inputs  [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set register_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay  {*}$rp_clk_outside -max 5000 $register_inputs
set_input_delay  {*}$rp_clk_outside -min 0    $register_inputs
set_output_delay {*}$rp_clk_outside -max 5000 $register_outputs
set_output_delay {*}$rp_clk_outside -min 0    $register_outputs

# Test access port: the tester changes tms and tdi after the falling edge and
# samples tdo at the rising edge, which leaves each a quarter period outside.
set tap_inputs [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -max 5000 $tap_inputs
set_input_delay  {*}$tck_outside -min 0    $tap_inputs
set_output_delay {*}$tck_outside -max 5000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0    [get_ports tdo]

# Scan chains: 31:0 pass to the partitions, 35:32 are the clk chains, 36
# the rp_clk chain and 37 the tck chain, each timed on its own clock. While
# shifting each has half the shift period outside; otherwise the tester
# ignores them, and a short budget keeps them timed.
for {set bit 0} {$bit < 38} {incr bit} {
    set outside $clk_outside
    if {$bit == 36} {
        set outside $rp_clk_outside
    } elseif {$bit == 37} {
        set outside $tck_outside
    }
    set budget [expr {$sdc_mode eq "shift" ? 10000 : 100}]
    set_input_delay  {*}$outside -max $budget [get_ports "scan_in\[$bit\]"]
    set_input_delay  {*}$outside -min 0       [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0       [get_ports "scan_out\[$bit\]"]
}

# ----------------------------------------------------------------------------
# Crossings between the asynchronous clocks
# ----------------------------------------------------------------------------
# The register port request, its held address and data, the acknowledge and
# the read data hold register cross between rp_clk and clk through two-flop
# synchronizers or are qualified by one. The bound of one clk period keeps
# the held words ahead of the synchronized level; hold is not timed between
# unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# The BIST start request crosses from tck as a four-phase level, and the BIST
# status returns through two-flop synchronizers, bounded the same way.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset pin asserts asynchronously at its synchronizer (and at the TAP's
# clear pins for trst_n), so it has no input delay. A bound of one period of
# its own clock keeps assertion within a cycle; hold is not timed.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rp_rst_n] $rp_clk_period
set_false_path -hold -from [get_ports rp_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
set_false_path -hold -from [get_ports trst_n]
