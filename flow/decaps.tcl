# decoupling cells take the rows' gaps before detailed routing, so that the router sees their
# Metal1 (placed after routing, they break M1.b against wires already drawn). The widest cell that
# fits goes first, so plain fillers stand only where no decoupling cell fits.
filler_placement [concat $::env(PDA_DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr counts [$master getName]
    dict set areas [$master getName] $area
}
dict for {name count} $counts {
    puts [format "fillers: %-16s %7d cells %10.0f um2" $name $count [expr {$count * [dict get $areas $name]}]]
}
