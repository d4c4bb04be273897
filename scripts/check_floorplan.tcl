# the outline of the level: release 1.4's unless the Makefile gives another
set target_die {3770.40 1077.30}
if {[info exists ::env(FLOOR_TARGET_DIE)] && $::env(FLOOR_TARGET_DIE) ne ""} {
    set target_die $::env(FLOOR_TARGET_DIE)
}
set target_utilization 52.0
set target_aspect 3.5
set aspect_tolerance 0.01
set least_margin 20.0
set least_halo 20.0
set least_spacing 60.0
set centre_gap {200.0 300.0}
set signal_layers {Metal2 Metal5}
set scan_twins {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}

set misses 0
proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        incr ::misses
    }
}

# flow settings
set settings {}
# FLOW_CONFIG lists the flow's settings files in the order that the flow reads them, later settings
# replacing earlier ones
foreach path $::env(FLOW_CONFIG) {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
}
proc setting {name} {
    if {![dict exists $::settings $name]} {
        return ""
    }
    dict get $::settings $name
}
expect {[setting PDA_DIE_WIDTH] == [lindex $target_die 0] && [setting PDA_DIE_HEIGHT] == [lindex $target_die 1]} \
    "die setting [setting PDA_DIE_WIDTH] x [setting PDA_DIE_HEIGHT] um"
expect {[setting CORE_MARGIN] >= $least_margin} "core margin setting [setting CORE_MARGIN] um"
expect {[setting PDA_HALO] >= $least_halo} "SRAM halo setting [setting PDA_HALO] um"
expect {[setting PDA_SRAM_SPACING] >= $least_spacing} "SRAM spacing setting [setting PDA_SRAM_SPACING] um"
set gap [setting PDA_CENTRE_GAP]
expect {$gap >= [lindex $centre_gap 0] && $gap <= [lindex $centre_gap 1]} "centre gap setting $gap um"
expect {[setting MIN_ROUTING_LAYER] eq [lindex $signal_layers 0] && [setting MAX_ROUTING_LAYER] eq [lindex $signal_layers 1]} \
    "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
set file [open [string map [list {$(PDA_ROOT)} [file dirname [file dirname [file normalize [lindex $::env(FLOW_CONFIG) 0]]]]] [setting FASTROUTE_TCL]]]
set text [read $file]
close $file
expect {[regexp -- "-signal [join $signal_layers -]" $text]} "global router signal layers [join $signal_layers -]"

# design
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
expect {abs($die_width - [lindex $target_die 0]) < 0.001 && abs($die_height - [lindex $target_die 1]) < 0.001} \
    [format "die %.2f x %.2f um, fixed at %.2f x %.2f um" $die_width $die_height {*}$target_die]
expect {$die_width > $die_height && abs($die_width / $die_height / $target_aspect - 1) <= $aspect_tolerance} \
    [format "aspect %.3f, long edges north and south" [expr {$die_width / $die_height}]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
expect {[tcl::mathfunc::min {*}$margins] >= $least_margin} "core margins [join $margins {, }] um"

# utilization at the floorplan, from the floorplan's own DEF
set cell_area 0.0
set file [open $::env(FLOORPLAN_DEF)]
set in_components 0
foreach line [split [read $file] \n] {
    if {[regexp {^COMPONENTS} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [$db findMaster $name]
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $file
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
# the die is fixed, so utilization follows the cell area: it is reported, beside the 52% at which
# the outline was sized for the frozen RTL
puts [format "note  utilization at the floorplan %.2f%% (release 1.4's outline was sized at %.0f%%)" $utilization $target_utilization]

# SRAM rows
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set lane -1
    regexp {u_lane_([0-9]+)\M} $name -> lane
    set kind [expr {[string match *u_sram_sumsq* $name] ? "north" : [string match *u_sram_sum* $name] ? "south" : "none"}]
    dict set srams $name [list $lane $kind $inst]
}
expect {[dict size $srams] == 8} "[dict size $srams] SRAMs"
set rows {south {} north {}}
dict for {name entry} $srams {
    lassign $entry lane kind inst
    set box [$inst getBBox]
    if {$kind eq "south"} {
        expect {[$inst getOrient] eq "MX" && abs([$box yMin] - [$core yMin]) <= $dbu} \
            "$name in the south row, mirrored about X ([$inst getOrient])"
    } elseif {$kind eq "north"} {
        expect {[$inst getOrient] eq "R0" && abs([$box yMax] - [$core yMax]) <= $dbu} \
            "$name in the north row, unrotated ([$inst getOrient])"
    } else {
        expect 0 "$name is neither a sum nor a sum-of-squares SRAM"
        continue
    }
    dict lappend rows $kind [list [$box xMin] [$box xMax] $lane $name]
}
foreach row {south north} {
    set columns [lsort -integer -index 0 [dict get $rows $row]]
    expect {[lmap column $columns { lindex $column 2 }] eq {0 1 2 3}} "$row row holds lanes 0 to 3 from west to east"
    if {[llength $columns] != 4} continue
    set edge [$core xMin]
    set gaps {}
    foreach column $columns {
        lappend gaps [um [expr {[lindex $column 0] - $edge}]]
        set edge [lindex $column 1]
    }
    lappend gaps [um [expr {[$core xMax] - $edge}]]
    set narrow 0
    foreach gap [lreplace $gaps 2 2] {
        incr narrow [expr {$gap < $least_spacing}]
    }
    expect {$narrow == 0} [format "$row row: %s um between SRAMs and ends" [join [lmap gap $gaps { format %.1f $gap }] ", "]]
    set middle [lindex $gaps 2]
    expect {$middle >= [lindex $centre_gap 0] && $middle <= [lindex $centre_gap 1]} [format "$row row: centre gap %.1f um" $middle]
}
foreach lane {0 1 2 3} {
    set x {}
    foreach row {south north} {
        foreach column [dict get $rows $row] {
            if {[lindex $column 2] == $lane} {
                lappend x [lindex $column 0]
            }
        }
    }
    expect {[llength $x] == 2 && [lindex $x 0] == [lindex $x 1]} "lane $lane's two SRAMs share a column"
}

# no row and no cell within a halo of an SRAM
set halo [expr {round($least_halo * $dbu) - 1}]
set keepouts [lmap {name entry} $srams {
    set box [[lindex $entry 2] getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
proc overlaps {box keepouts} {
    foreach area $keepouts {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}
set crowded_rows 0
foreach row [$block getRows] {
    incr crowded_rows [overlaps [$row getBBox] $keepouts]
}
expect {$crowded_rows == 0} "$crowded_rows rows within $least_halo um of an SRAM"
set crowded_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr crowded_cells [overlaps [$inst getBBox] $keepouts]
}
expect {$crowded_cells == 0} "$crowded_cells cells within $least_halo um of an SRAM"

# pins
set stream_left [$core xMin]
set stream_right [$core xMax]
foreach column [dict get $rows south] {
    lassign $column left right lane
    if {$lane == 1} { set stream_left $right }
    if {$lane == 2} { set stream_right $left }
}
set wrong {}
set high_layer [[[$db getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match s_axis_* $name] || $name in {clk rst_n}} {
        set side south
    } elseif {[string match m_axis_* $name]} {
        set side north
    } else {
        set side west
    }
    set box [$bterm getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set at [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : [$box xMin] == [$die xMin] ? "west" : "east"}]
    set in_gap [expr {[$box xMin] >= $stream_left && [$box xMax] <= $stream_right}]
    if {$at ne $side || ($side ne "west" && !$in_gap) || [$layer getRoutingLevel] > $high_layer} {
        lappend wrong "$name ($at, [$layer getName])"
    }
}
expect {[llength $wrong] == 0} "pin sides and layers; misplaced: [lrange $wrong 0 9]"

# supply grid
set top_metal2 0
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr supply_pins "[$net getName]/[[$box getTechLayer] getName]"
            }
        }
    }
}
expect {$top_metal2 == 0} "$top_metal2 supply shapes on TopMetal2"
expect {[dict exists $supply_pins VDD/TopMetal1] && [dict exists $supply_pins VSS/TopMetal1]} "supply pins: $supply_pins"

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
# repair may put buffers, delay cells for hold or pairs of inverters into a chain
proc scan_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list $inst $inverted]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
            lappend loads {*}[scan_loads [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet] \
                [expr {$inverted ^ ($kind eq "inv")}]]
        }
    }
    return $loads
}
proc reaches_port {net port {inverted 0}} {
    if {!$inverted && [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
            set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            if {[reaches_port [$out getNet] $port [expr {$inverted ^ ($kind eq "inv")}]]} {
                return 1
            }
        }
    }
    return 0
}

# a pin on a net that a tie cell drives
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# spare flops (flow/spares.tcl) have their clock tied and stay off the chains and off scan_en; each of
# their inputs must then be tied
set plain 0
set scan_flops 0
set spare_flops {}
set spare_loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_twins} { incr plain }
    if {![string match sg13g2_sdf* $master]} continue
    if {[tied [$inst findITerm CLK]]} {
        dict set spare_flops [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![tied $iterm]} { incr spare_loose }
        }
    } else {
        incr scan_flops
    }
}
expect {$plain == 0 && $scan_flops > 0} "$scan_flops scan flops, $plain flops without a scan mux"
expect {$spare_loose == 0} "[dict size $spare_flops] spare flops with the clock tied, off the chains and scan_en; inputs not tied: $spare_loose"

# scan_en reaches every scan mux and every clock gate's test enable, through a tree of buffers
proc enable_loads {net inverted tree} {
    upvar $tree cells
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCE"} {
            lappend loads [list $inst $inverted]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            incr cells
            lappend loads {*}[enable_loads [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet] \
                [expr {$inverted ^ ($kind eq "inv")}] cells]
        }
    }
    return $loads
}
set tree_cells 0
set enable_port [$block findBTerm scan_en]
set enabled {}
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
    foreach load [enable_loads [$enable_port getNet] 0 tree_cells] {
        lassign $load inst inverted
        if {!$inverted} { dict set enabled [$inst getName] 1 }
    }
}
set unreached 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(sdf|slgcp)} [[$inst getMaster] getName]] && ![dict exists $enabled [$inst getName]] &&
        ![dict exists $spare_flops [$inst getName]]} {
        incr unreached
    }
}
expect {$unreached == 0} "scan_en reaches [dict size $enabled] scan muxes and clock gates through $tree_cells buffers, $unreached left out"

set lengths {}
set chained 0
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set clock [expr {$index < 7 ? "clk" : "pclk"}]
    set length 0
    set foreign 0
    set last ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1 || [lindex $loads 0 1]} break
        set last [lindex $loads 0 0]
        incr length
        if {[clock_port [$last findITerm CLK]] ne $clock} { incr foreign }
        set net [[$last findITerm Q] getNet]
    }
    set closed [expr {$last ne "" && $net ne "NULL" && [reaches_port $net "scan_out\[$index\]"]}]
    set first_stage 0
    if {$closed} {
        set driver [driver_of [[$last findITerm D] getNet]]
        if {$driver ne ""} {
            set source [$driver getInst]
            set source_master [[$source getMaster] getName]
            set first_stage [expr {[string match sg13g2_tie* $source_master] ||
                ([string match sg13g2_sdf* $source_master] && [clock_port [$source findITerm CLK]] ne $clock)}]
        }
    }
    expect {$closed && $foreign == 0 && !$first_stage} \
        "chain $index: $length flops on $clock from scan_in to scan_out, $foreign on another clock, ends on a synchronizer's first stage: $first_stage"
    if {$index < 7} { lappend lengths $length }
    incr chained $length
}
expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains 0 to 6 balanced: $lengths"
expect {$chained == $scan_flops} "$chained of $scan_flops scan flops in a chain"

puts [expr {$misses ? "FLOORPLAN CHECK FAILED: $misses misses" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$misses ? 1 : 0}]
