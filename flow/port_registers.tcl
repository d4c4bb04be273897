set block [ord::get_db_block]
set ::port_dbu [$block getDbUnitsPerMicron]
set ::port_core [$block getCoreArea]

proc ::port_is_buffer {inst} {
    regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc ::port_is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc ::port_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# port buffer and registers of an input: flops on D of the port net or of its buffer's output
proc ::input_cells {net} {
    set buffers {}
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[::port_is_buffer $inst]} {
            lappend buffers $inst
            foreach load [[[$inst findITerm X] getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [::port_is_flop [$load getInst]]} {
                    lappend flops [$load getInst]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "D" && [::port_is_flop $inst]} {
            lappend flops $inst
        }
    }
    list $buffers $flops
}

# port buffer and register of an output: the flop whose Q reaches the port through at most a buffer
proc ::output_cells {net} {
    set driver [::port_driver $net]
    if {$driver eq ""} {
        return {{} {}}
    }
    if {[::port_is_flop $driver]} {
        return [list {} [list $driver]]
    }
    if {![::port_is_buffer $driver]} {
        return {{} {}}
    }
    set source [::port_driver [[$driver findITerm A] getNet]]
    if {$source ne "" && [::port_is_flop $source]} {
        return [list [list $driver] [list $source]]
    }
    list [list $driver] {}
}

proc ::centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the buffer goes on the core edge at the pin and its registers one row further in. The placement
# below resolves the overlaps with the cells already there.
proc ::place_at_pin {inst pin_x pin_y depth} {
    set core $::port_core
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    if {$pin_y <= [$core yMin]} {
        set y [expr {[$core yMin] + $depth * $height}]
    } elseif {$pin_y >= [$core yMax]} {
        set y [expr {[$core yMax] - ($depth + 1) * $height}]
    } elseif {$pin_x <= [$core xMin]} {
        set x [expr {[$core xMin] + $depth * $width}]
    } elseif {$pin_x >= [$core xMax]} {
        set x [expr {[$core xMax] - ($depth + 1) * $width}]
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc ::distance_to {inst pin_x pin_y} {
    lassign [::centre_of [$inst getBBox]] x y
    expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::port_dbu)}
}

set moved {}
set pin_of {}
set buffers_only {}
set unused {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(s_axis_|m_axis_|apb_p)} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend unused $name
        continue
    }
    lassign [::centre_of [$bterm getBBox]] pin_x pin_y
    if {[$bterm getIoType] eq "INPUT"} {
        lassign [::input_cells $net] buffers flops
    } else {
        lassign [::output_cells $net] buffers flops
    }
    if {[llength $flops] == 0} {
        lappend buffers_only $name
    }

    # the cells of one port stay in order from the pin inwards
    set depth 0
    foreach inst [concat $buffers $flops] {
        set before [::distance_to $inst $pin_x $pin_y]
        ::place_at_pin $inst $pin_x $pin_y $depth
        incr depth
        lappend moved $inst
        dict set pin_of [$inst getName] [list $name $pin_x $pin_y $before]
    }
}
set ports [lsort -unique [lmap {key value} $pin_of {lindex $value 0}]]
puts "port cells moved: [llength $moved] for [llength $ports] ports"
puts "ports without a port register: [join $buffers_only { }]"
puts "ports without loads: [join $unused { }]"

detailed_placement

# timing repair and the clock tree would move the port cells back towards their loads
foreach inst $moved {
    $inst setPlacementStatus FIRM
}

foreach inst $moved {
    lassign [dict get $pin_of [$inst getName]] name pin_x pin_y before
    puts [format "port cell %-18s %-48s %-18s %8.1f um from pin, was %8.1f" $name [$inst getName] \
        [[$inst getMaster] getName] [::distance_to $inst $pin_x $pin_y] $before]
}


# spare cells for metal-only changes go in now, around the port cells held at their pins, and the
# placement is legalized around them
set ::port_pin_of $pin_of
source $::env(PDA_ROOT)/flow/spares.tcl
detailed_placement
