set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# lane k owns the sum SRAM in the south row and the sum-of-squares SRAM in the north row, column k from west
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PDA_SRAM_MASTER)} continue
    set name [$inst getName]
    if {![regexp {u_lane_([0-3])\M} $name -> lane]} {
        error "SRAM $name belongs to no lane"
    }
    if {[string match *u_sram_sumsq* $name]} {
        dict set srams north $lane $inst
    } elseif {[string match *u_sram_sum* $name]} {
        dict set srams south $lane $inst
    } else {
        error "SRAM $name is neither a sum nor a sum-of-squares memory"
    }
}
foreach row {south north} {
    if {[dict size [dict get $srams $row]] != 4} {
        error "the $row row needs four SRAMs, one for each lane"
    }
}

set master [[dict get $srams south 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set spacing $::env(PDA_SRAM_SPACING)
set centre_gap $::env(PDA_CENTRE_GAP)

# each row is centred, with the stream pins' gap in its middle and the rest of the width at its ends.
# Places are rounded up to the site grid, so that no gap ends below its least width.
set grid 0.48
set row_width [expr {4 * $width + 2 * $spacing + $centre_gap + 4 * $grid}]
set end_gap [expr {($core_right - $core_left - $row_width) / 2}]
if {$end_gap < $spacing} {
    error [format "the SRAM rows need %.1f um of core width and have %.1f" \
        [expr {$row_width + 2 * $spacing}] [expr {$core_right - $core_left}]]
}

set x [expr {ceil(($core_left + $end_gap) / $grid) * $grid}]
foreach lane {0 1 2 3} {
    # the SRAM pins lie on its lower edge, so the south row is mirrored about X to face them north
    place_macro -macro_name [[dict get $srams south $lane] getName] \
        -location [list $x $core_bottom] -orientation MX -exact
    place_macro -macro_name [[dict get $srams north $lane] getName] \
        -location [list $x [expr {$core_top - $height}]] -orientation R0 -exact
    set gap [expr {$lane == 1 ? $centre_gap : $spacing}]
    set x [expr {ceil(($x + $width + $gap) / $grid) * $grid}]
}

foreach row {south north} {
    dict for {lane inst} [dict get $srams $row] {
        $inst setPlacementStatus FIRM
    }
}
