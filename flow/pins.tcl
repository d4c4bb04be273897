set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# west pins stay between the SRAM rows
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_bottom [expr {double([$die yMin]) / $dbu}]
set band_top [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PDA_SRAM_MASTER)} continue
    set box [$inst getBBox]
    if {[$box yMin] < $middle} {
        set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu + $::env(PDA_HALO))}]
    } else {
        set band_top [expr {min($band_top, double([$box yMin]) / $dbu - $::env(PDA_HALO))}]
    }
}

set south {}
set north {}
set west {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match s_axis_* $name] || $name in {clk rst_n}} {
        lappend south $name
    } elseif {[string match m_axis_* $name]} {
        lappend north $name
    } elseif {[regexp {^(apb_|scan_)} $name] || $name in {pclk presetn test_mode}} {
        lappend west $name
    } else {
        error "port $name has no edge"
    }
}

# stream pins in the centre gaps of the SRAM rows
set reach [expr {($::env(PDA_CENTRE_GAP) - 2 * $::env(PDA_HALO)) / 2.0}]
set span [format "%.2f-%.2f" [expr {$centre - $reach}] [expr {$centre + $reach}]]
set_io_pin_constraint -pin_names $south -region bottom:$span
set_io_pin_constraint -pin_names $north -region top:$span
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" $band_bottom $band_top]
