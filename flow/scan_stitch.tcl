set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# the port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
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

# the cell that drives a pin, seen through buffers and inverters
proc source_cell {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# a chain must not end on the first stage of a synchronizer (data from another clock, or a tied
# input as in a reset synchronizer), nor on a flop whose output is already a port
proc fit_to_end {flop} {
    set q_net [[$flop findITerm Q] getNet]
    if {$q_net ne "NULL" && [llength [$q_net getBTerms]] > 0} {
        return 0
    }
    set cell [source_cell [$flop findITerm D]]
    if {$cell eq ""} {
        return 1
    }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 0
    }
    if {[string match sg13g2_sdf* $master]} {
        return [expr {[source_port [$cell findITerm CLK]] eq [source_port [$flop findITerm CLK]]}]
    }
    return 1
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin]
}

# west to east along the upper half of a band and back along the lower half, so that both ends lie
# near the scan ports on the west edge
proc order_band {flops} {
    set by_height [lsort -integer -index 2 [lmap flop $flops { list $flop {*}[place_of $flop] }]]
    set half [expr {[llength $by_height] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lmap entry [lrange $by_height 0 $half-1] { lrange $entry 0 1 }]]
    set upper [lsort -integer -index 1 [lmap entry [lrange $by_height $half end] { lrange $entry 0 1 }]]
    set chain [lmap entry [concat $upper $lower] { lindex $entry 0 }]
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {[fit_to_end [lindex $chain $last]]} break
    }
    if {$last < 0} {
        error "no flop may end this chain"
    }
    concat [lreplace $chain $last $last] [list [lindex $chain $last]]
}

proc connect_chain {block chain index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $net
    }
    foreach flop $chain {
        [$flop findITerm SCD] connect $net
        set q [$flop findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_q"]
            $q connect $net
        }
    }

    # the port was tied low until now
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        set tie [driver_of $old]
        if {$tie ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $old
        }
    }
    $out_port connect $net
}

# a spare flop (flow/spares.tcl) has its clock tied low and stays off the chains until a change
# connects it
proc clock_tied {flop} {
    set driver [driver_of [[$flop findITerm CLK] getNet]]
    expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

set domains {clk {} pclk {}}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[clock_tied $inst]} {
        incr spare_flops
        continue
    }
    set port [source_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "flop [$inst getName] is clocked from '$port', which has no scan chain"
    }
    dict lappend domains $port $inst
}

# chains 0 to 6 share the clk flops in bands from south to north, chain 7 takes the pclk flops
set flops [lsort -integer -index 2 [lmap flop [dict get $domains clk] { list $flop {*}[place_of $flop] }]]
set count [llength $flops]
set start 0
for {set index 0} {$index < 7} {incr index} {
    set length [expr {$count / 7 + ($index < $count % 7)}]
    set band [lmap entry [lrange $flops $start [expr {$start + $length - 1}]] { lindex $entry 0 }]
    incr start $length
    set chain [order_band $band]
    connect_chain $block $chain $index
    puts "scan chain $index: [llength $chain] flops on clk, last [[lindex $chain end] getName]"
}
set chain [order_band [dict get $domains pclk]]
connect_chain $block $chain 7
puts "scan chain 7: [llength $chain] flops on pclk, last [[lindex $chain end] getName]"
puts "spare flops left off the chains, clock tied: $spare_flops"

# the ports were open or tied when the flow buffered its ports, so each scan port gets its buffer
# here, beside its pin, as sign-off wants a buffer between a port and its logic
proc buffer_scan_port {block bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        return 0
    }
    set name [$bterm getName]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]"]
    set inner [odb::dbNet_create $block "scan_port_net_[regsub -all {[^A-Za-z0-9]} $name _]"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return 1
}

set buffered 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        incr buffered [buffer_scan_port $block $bterm]
    }
}
# the new buffers join the supply nets as every other cell does
global_connect
puts "scan ports buffered: $buffered"
