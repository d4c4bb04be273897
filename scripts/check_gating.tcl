source [file join [file dirname [info script]] netlist_trace.tcl]
set least_share 0.85

set block [read_netlist]
set counts [dict create]
set strays {}
set gate_cells [dict create]

# a gate whose enable is tied high gates nothing
proc tied_high {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    expr {$driver ne "" && [string match sg13g2_tiehi [[[$driver getInst] getMaster] getName]]}
}

# a flop whose clock pin a tie cell drives, as the spare flops' are
proc tied_clock {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

foreach inst [$block getInsts] {
    if {![is_flop [[$inst getMaster] getName]]} continue
    lassign [clock_source [$inst findITerm CLK]] port gates
    if {$port eq "" && [tied_clock [$inst findITerm CLK]]} {
        # a spare flop, its clock tied: counted among the flops, and not as gated
        set port (tied)
    } elseif {$port eq ""} {
        lappend strays [$inst getName]
        continue
    }
    dict incr counts "$port flops"
    set enabled 0
    foreach gate $gates {
        dict set gate_cells $port [$gate getName] 1
        if {![tied_high [$gate findITerm GATE]]} {
            set enabled 1
        }
    }
    if {$enabled} {
        dict incr counts "$port gated"
    }
}

set flops 0
set gated 0
puts [format "%-8s %8s %8s %7s %7s" clock flops gated share gates]
foreach port [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]] {
    set clock_flops [dict get $counts "$port flops"]
    set clock_gated [expr {[dict exists $counts "$port gated"] ? [dict get $counts "$port gated"] : 0}]
    set clock_gates [expr {[dict exists $gate_cells $port] ? [dict size [dict get $gate_cells $port]] : 0}]
    puts [format "%-8s %8d %8d %6.1f%% %7d" $port $clock_flops $clock_gated [expr {100.0 * $clock_gated / $clock_flops}] $clock_gates]
    incr flops $clock_flops
    incr gated $clock_gated
}
if {[llength $strays] > 0} {
    puts "GATING CHECK FAILED: [llength $strays] flops have a clock from no port through buffers and gates alone, first [lindex $strays 0]"
    exit 1
}
if {$flops == 0} {
    puts "GATING CHECK FAILED: the netlist has no flops"
    exit 1
}
set share [expr {double($gated) / $flops}]
puts [format "%-8s %8d %8d %6.1f%%" all $flops $gated [expr {100 * $share}]]
if {$share < $least_share} {
    puts [format "GATING CHECK FAILED: %.1f%% of flops behind a clock gate, at least %.0f%% required" [expr {100 * $share}] [expr {100 * $least_share}]]
    exit 1
}
puts [format "GATING CHECK PASSED: %.1f%% of flops behind a clock gate (at least %.0f%%)" [expr {100 * $share}] [expr {100 * $least_share}]]
