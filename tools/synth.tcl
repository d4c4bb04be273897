set_thread_count $::env(NUM_CORES)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# only flops with a scan twin, and no latches, so that every register can take a scan mux later
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(SYNTH_SOURCES)

# registers stay as written, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set reports $::env(SYNTH_REPORTS)

# the stages are hints for the equivalence check and leave the netlist unchanged
synthesize -effort medium -stages [file join $reports stages]

write_netlist $::env(SYNTH_NETLIST)
write_register_record [file join $reports registers.tsv]
report_results > [file join $reports results.txt]
report_cell_usage -flat > [file join $reports cells.txt]
report_estimate -path_count 4 > [file join $reports estimate.txt]
report_checks -path_count 20 > [file join $reports paths.txt]
