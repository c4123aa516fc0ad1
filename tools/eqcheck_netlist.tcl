# ============================================================================
# eqcheck_netlist.tcl: placed netlist without scan outputs
# ============================================================================

read_db $::env(FLOW_BUILD)/place.odb
set block [ord::get_db_block]

# The RTL ties scan_out low and the reference drops it, so the copy does too
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQ_OUT)
