set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::gate_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc ::is_clock_gate {inst} {
    string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

# register and SRAM clock pins below a gate, through its leaf gates
proc ::gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $gate} continue
        if {[::is_clock_gate $inst]} {
            lappend sinks {*}[::gate_sinks $inst]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# the flop that loads the enable, with the buffers between it and the gate
proc ::enable_cells {gate} {
    set cells {}
    set net [[$gate findITerm GATE] getNet]
    while {$net ne "NULL"} {
        set driver [::gate_driver $net]
        if {$driver eq ""} break
        lappend cells $driver
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

set ::moved {}
proc ::move_beside {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::moved $inst
}

set roots {}
foreach inst [$block getInsts] {
    if {[string match u_gate_*.u_cell [$inst getName]] && [::is_clock_gate $inst]} {
        lappend roots $inst
    }
}
if {[llength $roots] != 6} {
    error "expected six root clock gates, found [llength $roots]"
}

# each root gate and its enable flop go to the centre of the registers below the gate
foreach root $roots {
    set sinks [::gate_sinks $root]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set before [$root getBBox]
    set distance [expr {(abs([$before xMin] - $x) + abs([$before yMin] - $y)) / $dbu}]
    ::move_beside $root $x $y
    foreach cell [::enable_cells $root] {
        ::move_beside $cell $x $y
    }

    # the leaf gates of lanes and control sit beside their root, because these roots stay open
    # through capture and only the wiring below a leaf gate rests between beats
    set leaves 0
    if {![string match u_gate_analysis* [$root getName]]} {
        foreach iterm [[[$root findITerm GCLK] getNet] getITerms] {
            set inst [$iterm getInst]
            if {$inst ne $root && [::is_clock_gate $inst]} {
                ::move_beside $inst $x $y
                incr leaves
            }
        }
    }
    puts [format "clock gate %s: moved %.0f um to %.0f %.0f, %d registers below, %d leaf gates beside" \
        [$root getName] $distance [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $sinks] $leaves]
}

detailed_placement

# timing repair after the tree moves cells along late paths, and would take the gates away again
foreach inst $::moved {
    $inst setPlacementStatus FIRM
}
