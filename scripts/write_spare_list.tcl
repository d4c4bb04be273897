# The listing of the spare cells (flow/spares.tcl) as a hand-off view: one line per cell with its
# instance, cell, lower-left corner and orientation in the final layout, its region, which the
# instance name spare_<region>_<group>_<cell> carries, and whether a change has used it. A summary by
# region and cell follows on lines that start with '#'.
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a cell is used once an output drives a net or an input leaves the ties of the spares; the tie cells
# serve the free cells and count as free
proc spare_used {inst} {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return 1
            }
        } elseif {![string match spare_*_tie_* [[[$net getFirstOutput] getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set rows {}
set summary [dict create]
set used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(.+?)_(\d+)_([a-z].*)$} $name -> region group label]} {
        error "spare instance $name does not follow spare_<region>_<group>_<cell>"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "spare instance $name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    set state [expr {[spare_used $inst] ? "used" : "free"}]
    if {$state eq "used"} {
        incr used
    }
    lappend rows [list $name $master [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
        [$inst getOrient] $region $group $state]
    dict incr summary "$region $master"
}
if {[llength $rows] == 0} {
    error "the layout holds no spare cells"
}

set file [open $::env(VIEW_SPARES) w]
puts $file "# spare cells of pda: [llength $rows] cells, from [file tail $::env(VIEW_DEF)]"
puts $file "# written by scripts/write_spare_list.tcl (make views); coordinates in um, lower-left corner"
puts $file "# free cells: inputs tied low by the group's sg13g2_tielo cells, outputs open, spare flops with CLK and RESET_B tied low"
puts $file "# used cells: wired into the logic by a change in metal, $used of them"
puts $file [join {instance cell x_um y_um orientation region group state} \t]
foreach row [lsort -dictionary -index 0 $rows] {
    puts $file [join $row \t]
}
puts $file "# summary: region, cell, count"
foreach key [lsort -dictionary [dict keys $summary]] {
    puts $file "# [join $key \t]\t[dict get $summary $key]"
}
close $file
puts "spare list: [llength $rows] cells in [llength [lsort -unique [lmap row $rows {lindex $row 5}]]] regions, $used used"
