# The listing of the spare cells (flow/spares.tcl) as a hand-off view: one line per cell with its
# instance, cell, lower-left corner and orientation in the final layout, and its region, which the
# instance name spare_<region>_<group>_<cell> carries. A summary by region and cell follows on
# lines that start with '#'.
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
set summary [dict create]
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
    lappend rows [list $name $master [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
        [$inst getOrient] $region $group]
    dict incr summary "$region $master"
}
if {[llength $rows] == 0} {
    error "the layout holds no spare cells"
}

set file [open $::env(VIEW_SPARES) w]
puts $file "# spare cells of pda: [llength $rows] cells, from [file tail $::env(VIEW_DEF)]"
puts $file "# written by scripts/write_spare_list.tcl (make views); coordinates in um, lower-left corner"
puts $file "# inputs tied low by the group's sg13g2_tielo cells, outputs open; spare flops have CLK and RESET_B tied low"
puts $file [join {instance cell x_um y_um orientation region group} \t]
foreach row [lsort -dictionary -index 0 $rows] {
    puts $file [join $row \t]
}
puts $file "# summary: region, cell, count"
foreach key [lsort -dictionary [dict keys $summary]] {
    puts $file "# [join $key \t]\t[dict get $summary $key]"
}
close $file
puts "spare list: [llength $rows] cells in [llength [lsort -unique [lmap row $rows {lindex $row 5}]]] regions"
