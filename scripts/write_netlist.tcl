foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST)
