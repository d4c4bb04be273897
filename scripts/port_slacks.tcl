# worst setup and hold slack of the paths that start or end at each group of ports, in one mode at
# one corner, on a layout and its extraction
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set groups {
    "pixel inputs"   {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}
    "s_axis_tready"  {s_axis_tready}
    "result outputs" {m_axis_tdata* m_axis_tvalid m_axis_tlast}
    "m_axis_tready"  {m_axis_tready}
    "apb inputs"     {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
    "apb outputs"    {apb_prdata* apb_pready apb_pslverr}
}
foreach {name patterns} $groups {
    set ports [get_ports $patterns]
    set direction [get_property [lindex $ports 0] direction]
    set row [list $name]
    foreach kind {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $ports -path_delay $kind]
        } else {
            set paths [find_timing_paths -to $ports -path_delay $kind]
        }
        if {[llength $paths] == 0} {
            error "no $kind path at $name"
        }
        lappend row [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts "PORTS [join $row { | }]"
}
