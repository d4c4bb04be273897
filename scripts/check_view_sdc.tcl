# Reads the hand-off netlist, SPEF and SDC of one mode back together, as a chip's timer would, at each
# corner: every driver with a load must have its parasitics, and the worst setup and hold slacks at the
# first corner must be those of the final layout under the committed constraints (VIEW_SLACK, written by
# scripts/write_view_sdc.tcl) within TOLERANCE ns. The make rule also fails on any warning or error
# that the timer prints while reading. The verdict is the last line: VIEW SDC CHECK PASSED or VIEW SDC
# CHECK FAILED.
#
# VIEW_LEFS: the kit's LEFs; VIEW_NETLIST: pda.v; VIEW_CORNERS: corner names; VIEW_LIBS_<corner>: the
# cell and SRAM libraries; VIEW_SPEF_<corner>: the corner's SPEF; VIEW_MODE: the mode's name; VIEW_SDC:
# the mode's SDC; VIEW_SLACK: the layout's slacks.

set tolerance 0.001

proc fail {text} {
    puts "VIEW SDC CHECK FAILED: $::env(VIEW_MODE): $text"
    exit 1
}

set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_verilog $::env(VIEW_NETLIST)
link_design pda
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}
read_sdc $::env(VIEW_SDC)
puts "read: [file tail $::env(VIEW_NETLIST)], [join [lmap corner $corners { file tail $::env(VIEW_SPEF_$corner) }] {, }],\
    [file tail $::env(VIEW_SDC)]"

# drivers without parasitics are allowed only where nothing is driven: unread inputs, unused SRAM outputs
# and the spare cells' open outputs
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    fail "the parasitic annotation report can't be read"
}
if {$partial != 0} {
    fail "$partial drivers have parasitics only in part"
}
set loaded {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        fail "the unannotated driver $name is not in the netlist"
    }
    # an open output, as on the spare cells, has no net (the timer gives "" or NULL)
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    with_output_to_variable report [list report_net [get_full_name $net]]
    if {![regexp {Number of loads: ([0-9]+)} $report -> loads]} {
        fail "the report of net [get_full_name $net] can't be read"
    }
    if {$loads > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}
puts "parasitics: every driver with a load annotated; $unannotated drivers without a load have none"

set expected {}
set file [open $::env(VIEW_SLACK)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
        dict set expected {*}$line
    }
}
close $file
if {![dict exists $expected setup] || ![dict exists $expected hold]} {
    fail "$::env(VIEW_SLACK) holds no setup and hold slack"
}

foreach corner $corners {
    foreach {kind side} {setup max hold min} {
        set ends [find_timing_paths -scene $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack]
        if {![llength $ends]} {
            fail "no $kind path at $corner"
        }
        set slack [get_property [lindex $ends 0] slack]
        set line [format "%s %s: worst %s slack %.4f ns at %s" $::env(VIEW_MODE) $corner $kind $slack \
            [get_full_name [get_property [lindex $ends 0] endpoint]]]
        if {$corner eq [lindex $corners 0]} {
            set layout [dict get $expected $kind]
            append line [format ", the layout under the committed constraints %.4f ns" $layout]
            if {abs($slack - $layout) > $tolerance} {
                puts $line
                fail "the worst $kind slack at $corner differs from the layout's by [format %.4f [expr {$slack - $layout}]] ns"
            }
        }
        puts $line
    }
}
puts "VIEW SDC CHECK PASSED: $::env(VIEW_MODE): the netlist, SPEF and SDC read together, and give the layout's slacks\
    at [lindex $corners 0] within $tolerance ns"
