# Spare cells for changes in metal alone after hand-off. Sourced at the end of the global placement
# hook, once the port cells are held at their pins: each group stands where the registers of its
# region lie after global placement, inputs tied low, outputs open, placed and LOCKED (FIXED in the
# DEF), and the logic cells, tie cells and tie nets dont_touch. The spare flops stay free of dont_touch, since the tree builder
# stops on a dont_touch flop; their clock and reset are tied low, so that they take no clock and
# hold Q at 0 until a change connects them.
#
# A group holds the cells that a small functional change needs: two NAND2, two NOR2, two inverters,
# an AND-OR (a21o), an OR-AND (the kit has it only inverting, o21ai), an XOR2, a 2:1 mux, a buffer
# and two scan flops with reset, with four tie cells so that no tie drives more than eight pins.
# Instance names are spare_<region>_<group>_<cell>, from which the views list the region.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_rows {
    {sg13g2_sdfrbp_1 flop_0 sg13g2_sdfrbp_1 flop_1}
    {sg13g2_nand2_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nor2_1 nor2_0 sg13g2_nor2_1 nor2_1
     sg13g2_inv_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_a21o_1 ao21 sg13g2_o21ai_1 oai21 sg13g2_xor2_1 xor2
     sg13g2_mux2_1 mux2 sg13g2_buf_2 buf sg13g2_tielo tie_0 sg13g2_tielo tie_1 sg13g2_tielo tie_2
     sg13g2_tielo tie_3}
}
set tie_fanout 8

# regions: the registers that say where each region's logic lies, and its number of groups. The
# lanes are placed by their registers, the port regions by the cells that global placement hook
# holds at the pins (pin_of, from port_registers.tcl) and the capture registers.
proc ::spare_port_cells {pattern} {
    set cells {}
    if {![info exists ::port_pin_of]} {
        return $cells
    }
    dict for {name entry} $::port_pin_of {
        if {[string match $pattern [lindex $entry 0]]} {
            lappend cells [[ord::get_db_block] findInst $name]
        }
    }
    return $cells
}

set regions {
    lane0 3 {u_lane_0.*}
    lane1 3 {u_lane_1.*}
    lane2 3 {u_lane_2.*}
    lane3 3 {u_lane_3.*}
    control 4 {u_control.* u_regs.* u_apb_bridge.* u_reset_*}
    analysis 10 {u_window.* u_labeler.*}
    reduction 7 {u_reduce.* u_result.*}
    pixel_port 4 {u_capture.* port:s_axis_*}
    result_port 3 {port:m_axis_*}
}

proc ::spare_is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc ::spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# cells of a region: registers that match a name pattern and are not held at a pin, or the port cells
set port_held [dict create]
if {[info exists ::port_pin_of]} {
    dict for {name entry} $::port_pin_of {
        dict set port_held $name 1
    }
}
set members [dict create]
foreach {region count patterns} $regions {
    dict set members $region {}
}
foreach inst [$block getInsts] {
    if {![::spare_is_flop $inst]} continue
    set name [$inst getName]
    if {[dict exists $port_held $name]} continue
    foreach {region count patterns} $regions {
        set hit 0
        foreach pattern $patterns {
            if {![string match port:* $pattern] && [string match $pattern $name]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            dict lappend members $region [::spare_centre $inst]
            break
        }
    }
}
foreach {region count patterns} $regions {
    foreach pattern $patterns {
        if {[string match port:* $pattern]} {
            foreach inst [::spare_port_cells [string range $pattern 5 end]] {
                dict lappend members $region [::spare_centre $inst]
            }
        }
    }
}

# k-means on the register places, started from points spread along x, which is the long axis of
# every region
proc ::spare_clusters {points count} {
    set sorted [lsort -real -index 0 $points]
    set total [llength $sorted]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lindex $sorted [expr {int(($i + 0.5) * $total / $count)}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $index
                }
                incr index
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        set index 0
        foreach sum $sums {
            lassign $sum sx sy n
            if {$n > 0} {
                lappend moved [list [expr {$sx / $n}] [expr {$sy / $n}]]
            } else {
                lappend moved [lindex $centres $index]
            }
            incr index
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $centres
}

# rows by their lower edge: x spans, site width and orientation
set row_spans [dict create]
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
}
set row_bottoms [lsort -integer [dict keys $row_spans]]

# what a group must not overlap: every cell that placement will not move, and the groups placed so far
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc ::spare_row_width {entries} {
    set width 0
    foreach {master_name label} $entries {
        incr width [[[ord::get_db] findMaster $master_name] getWidth]
    }
    return $width
}
set group_width 0
foreach entries $spare_rows {
    set group_width [expr {max($group_width, [::spare_row_width $entries])}]
}
# one site of space on either side of each cell, so that the router reaches every pin from
# Metal2 without a neighbour's pins in the way
set cells_in_row 0
foreach entries $spare_rows {
    set cells_in_row [expr {max($cells_in_row, [llength $entries] / 2)}]
}
set group_width [expr {$group_width + ($cells_in_row + 1) * $site_width}]
set group_rows [llength $spare_rows]
# room kept free around a group, so that two groups never share a channel
set keep [expr {round(5.0 * $dbu)}]

proc ::spare_fits {x y width rows obstacles} {
    upvar #0 ::spare_state state
    set row_spans [dict get $state row_spans]
    set row_height [dict get $state row_height]
    for {set i 0} {$i < $rows} {incr i} {
        set bottom [expr {$y + $i * $row_height}]
        if {![dict exists $row_spans $bottom]} {
            return 0
        }
        set inside 0
        foreach span [dict get $row_spans $bottom] {
            lassign $span x0 x1
            if {$x >= $x0 && $x + $width <= $x1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    set keep [dict get $state keep]
    set top [expr {$y + $rows * $row_height}]
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x + $width + $keep && $bx1 > $x - $keep && $by0 < $top + $keep && $by1 > $y - $keep} {
            return 0
        }
    }
    return 1
}

set ::spare_state [dict create row_spans $row_spans row_height $row_height obstacles $obstacles keep $keep]

# the free place nearest to a target: lower-left corners on the site and row grid, rows taken in
# order of their distance from the target and, in each row, x in steps of ten sites either way
proc ::spare_place_near {tx ty width rows site_width row_bottoms} {
    upvar #0 ::spare_state state
    set reach 600000
    set obstacles {}
    foreach box [dict get $state obstacles] {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $tx - $reach && $bx0 < $tx + $reach && $by1 > $ty - $reach && $by0 < $ty + $reach} {
            lappend obstacles $box
        }
    }
    set by_distance [lsort -real -index 0 [lmap bottom $row_bottoms { list [expr {abs($bottom - $ty)}] $bottom }]]
    set best ""
    set best_distance Inf
    set step [expr {10 * $site_width}]
    set x_target [expr {round(($tx - $width / 2.0) / $site_width) * $site_width}]
    foreach entry $by_distance {
        lassign $entry dy bottom
        if {$dy >= $best_distance || $dy > $reach} break
        for {set k 0} {$k * $step + $dy < $best_distance && $k * $step < $reach} {incr k} {
            set found 0
            foreach x [list [expr {$x_target - $k * $step}] [expr {$x_target + $k * $step}]] {
                set distance [expr {abs($x + $width / 2.0 - $tx) + $dy}]
                if {$distance >= $best_distance} continue
                if {[::spare_fits $x $bottom $width $rows $obstacles]} {
                    set best [list $x $bottom]
                    set best_distance $distance
                    set found 1
                }
            }
            if {$found} break
        }
    }
    return $best
}

proc ::spare_tie_next {block state_var prefix} {
    upvar $state_var state
    lassign $state ties index pins
    if {$pins >= $::spare_tie_fanout} {
        incr index
        set pins 0
    }
    set tie [lindex $ties $index]
    set net [[$tie findITerm L_LO] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}_tie_${index}_lo"]
        [$tie findITerm L_LO] connect $net
    }
    set state [list $ties $index [expr {$pins + 1}]]
    return $net
}
set ::spare_tie_fanout $tie_fanout

set groups 0
set cells 0
set area 0
set flops 0
foreach {region count patterns} $regions {
    set points [dict get $members $region]
    if {[llength $points] < $count} {
        error "spare region $region has [llength $points] registers for $count groups"
    }
    set index 0
    foreach centre [lsort -real -index 0 [::spare_clusters $points $count]] {
        lassign $centre tx ty
        set place [::spare_place_near $tx $ty $group_width $group_rows $site_width $row_bottoms]
        if {$place eq ""} {
            error "no free place for spare group $region $index near ([expr {$tx / $dbu}], [expr {$ty / $dbu}])"
        }
        lassign $place gx gy
        set prefix "spare_${region}_${index}"
        set row_index 0
        set made {}
        foreach entries $spare_rows {
            set y [expr {$gy + $row_index * $row_height}]
            lassign [lindex [dict get $row_spans $y] 0] x0 x1 orient
            set x [expr {$gx + $site_width}]
            foreach {master_name label} $entries {
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master "${prefix}_${label}"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus LOCKED
                lappend made $inst
                incr cells
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                set x [expr {$x + [$master getWidth] + $site_width}]
            }
            incr row_index
        }
        # inputs tied low, at most tie_fanout pins on a tie
        set ties [lmap inst $made { if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { set inst } else continue }]
        set tie_state [list $ties 0 0]
        foreach inst $made {
            set master_name [[$inst getMaster] getName]
            if {[string match sg13g2_tie* $master_name]} {
                $inst setDoNotTouch 1
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [::spare_tie_next $block tie_state $prefix]
                }
            }
            if {[::spare_is_flop $inst]} {
                incr flops
            } else {
                $inst setDoNotTouch 1
            }
        }
        foreach tie $ties {
            [[$tie findITerm L_LO] getNet] setDoNotTouch 1
        }
        lappend obstacles [list [expr {$gx}] $gy [expr {$gx + $group_width}] [expr {$gy + $group_rows * $row_height}]]
        dict set ::spare_state obstacles $obstacles
        puts [format "spare group %-22s at (%8.2f, %7.2f), region registers' centre (%8.2f, %7.2f)" $prefix \
            [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] [expr {$tx / $dbu}] [expr {$ty / $dbu}]]
        incr groups
        incr index
    }
}
global_connect
puts [format "spare cells: %d groups, %d cells (%d flops), %.1f um2" $groups $cells $flops [expr {$area / double($dbu * $dbu)}]]
