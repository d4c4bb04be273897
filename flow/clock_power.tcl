# Clock cells on nets that run on every edge through capture: the trunks of the clock ports up to
# the first gates, and the trees below the root gates that stay open through capture (the control and
# the lanes) down to their leaf gates. Power on these nets counts at full weight at half rate. The
# tree builder sizes some of these cells far above their load (cells of drive 16 before a single gate
# pin, as delay for balance), and their internal power is drawn on every edge. Each is sized down to
# the smallest cell of its kind that keeps the slew at every pin of its net within
# PDA_ALWAYS_ON_SLEW (ns, slow corner), from the leaves upwards, so that a cell is judged with the
# loads that it keeps. The timing repair that follows restores setup and hold.
proc ::clock_kind {master} {
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
        return [list $kind $size]
    }
    return {}
}

# clock cells below a net, down to the first gate, except below the gates named in open_gates
proc ::always_on_cells {net depth open_gates} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set next ""
        if {[llength [::clock_kind $master]] > 0} {
            lappend cells [list $depth $inst]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    set next [$out getNet]
                }
            }
        } elseif {[$inst getName] in $open_gates} {
            set next [[$inst findITerm GCLK] getNet]
        }
        if {$next ne "" && $next ne "NULL"} {
            lappend cells {*}[::always_on_cells $next [expr {$depth + 1}] $open_gates]
        }
    }
    return $cells
}

proc ::net_slew {inst} {
    set worst 0.0
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

set block [ord::get_db_block]
set open_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_gate_(control|lane_[0-9]+)\.u_cell$} [$inst getName]]} {
        lappend open_gates [$inst getName]
    }
}
set cells {}
foreach port {clk pclk} {
    lappend cells {*}[::always_on_cells [[$block findBTerm $port] getNet] 0 $open_gates]
}
set limit $::env(PDA_ALWAYS_ON_SLEW)
set resized 0
set area_before 0.0
set area_after 0.0
foreach entry [lsort -integer -decreasing -index 0 $cells] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set master [$inst getMaster]
    lassign [::clock_kind [$master getName]] kind size
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight] / 1e6}]
    set chosen [$master getName]
    foreach smaller {1 2 4 8 16} {
        if {$smaller >= $size} break
        set candidate sg13g2_${kind}_$smaller
        if {[[ord::get_db] findMaster $candidate] eq "NULL"} continue
        replace_cell $name $candidate
        if {[::net_slew $inst] <= $limit} {
            set chosen $candidate
            break
        }
        replace_cell $name [$master getName]
    }
    if {$chosen ne [$master getName]} {
        incr resized
    }
    set now [$inst getMaster]
    set area_after [expr {$area_after + [$now getWidth] * [$now getHeight] / 1e6}]
}
puts [format "always-running clock cells: %d, %d sized down, area %.1f to %.1f um2" \
    [llength $cells] $resized $area_before $area_after]
