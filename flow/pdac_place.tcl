# The compact derivative's global placement hook: release 1.4's (flow/port_registers.tcl, which places
# the spare groups), then a routing blockage on Metal3 over each spare group, so that a later change
# in metal finds free tracks there on the denser outline. The blockage is a band of PDA_SPARE_M3_TRACKS
# Metal3 tracks across the group's width and PDA_SPARE_MARGIN um beyond each end, centred on the
# boundary between the group's two rows. Metal3 carries no pin of the spare cells and none of their
# tie nets needs it, so the cells stay reachable on Metal1 and Metal2. The flow's final report step
# removes routing blockages, so they shape detailed routing and the final layout holds none.
source $::env(PDA_ROOT)/flow/port_registers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal3 [[[ord::get_db] getTech] findLayer Metal3]
set pitch 0.42
set tracks $::env(PDA_SPARE_M3_TRACKS)
set margin $::env(PDA_SPARE_MARGIN)

set boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+?_\d+)_[a-z]} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] a0 b0 a1 b1
        set x0 [expr {min($x0, $a0)}]; set y0 [expr {min($y0, $b0)}]
        set x1 [expr {max($x1, $a1)}]; set y1 [expr {max($y1, $b1)}]
    }
    dict set boxes $group [list $x0 $y0 $x1 $y1]
}
if {[dict size $boxes] == 0} {
    error "no spare groups to keep Metal3 free over"
}

# the band covers whole tracks: Metal3's tracks lie on multiples of the pitch from the die's origin
set half [expr {$tracks * $pitch / 2.0}]
dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2.0 / $dbu}]
    set low [expr {(floor(($middle - $half) / $pitch) + 0.5) * $pitch}]
    set high [expr {$low + $tracks * $pitch}]
    odb::dbObstruction_create $block $metal3 \
        [expr {round($x0 - $margin * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($x1 + $margin * $dbu)}] [expr {round($high * $dbu)}]
}
puts [format "spare room: Metal3 blockages of %d tracks over %d spare groups" $tracks [dict size $boxes]]
