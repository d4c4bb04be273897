read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# the scan outputs are tied low in the RTL and driven by the chains here, so both sides drop them
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
