# ============================================================================
# netlist.tcl : Verilog netlist of a checkpoint for eqcheck
# ============================================================================

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Ports that the reference lacks
foreach pattern $::env(REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

# Taps, fill and decap have no function and no Liberty view.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *TAPCELL* [$master getName]] || [string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
