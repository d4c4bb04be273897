source $::env(PDA_ROOT)/flow/clock_gates.tcl

# the chains are stitched by location once the clock gates and the registers beside them have moved,
# which is the last move of a register before the tree, so that no hop runs to where a register was
source $::env(PDA_ROOT)/flow/scan_stitch.tcl
source $::env(PDA_ROOT)/flow/scan_report.tcl
detailed_placement

# The tree builder moves clock gates towards their registers, which stretches the root nets of the
# lanes and the control over their whole area, and these nets toggle on every edge while the roots
# are open. The gates that clock_gates.tcl placed are therefore made firm before the tree is built.
set firm 0
foreach root $roots {
    $root setPlacementStatus FIRM
    incr firm
    if {[string match u_gate_analysis* [$root getName]]} continue
    foreach iterm [[[$root findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $root && [::is_clock_gate $inst]} {
            $inst setPlacementStatus FIRM
            incr firm
        }
    }
}
puts "clock gates held in place: $firm"

# Latency built as skew. The control's tree and the registers straight on the trunk run on every
# edge, and if they are built at the latency of the gated lanes and analysis, the padding for it lies
# on these always-running nets. Their registers are therefore built early: the enables of the root
# gates, the reset synchronizers and the control, registers and capture logic below the control root.
# The pixel port registers sit at their pins, and an input that changes at the clock edge holds only
# for the registers' clock latency, so they are built earlier still, which spares delay cells that
# would toggle with the data between beats.
proc ::register_clock_pins {net {through_gates 1}} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} continue
        if {[::is_clock_gate $inst]} {
            if {!$through_gates} continue
            lappend pins {*}[::register_clock_pins [[$inst findITerm GCLK] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    return $pins
}
set block [ord::get_db_block]
set port_net [[[$block findInst u_capture.u_gate_port.u_cell] findITerm GCLK] getNet]
set port_pins [::register_clock_pins $port_net]
set control_pins {}
foreach pin [concat [::register_clock_pins [[[$block findInst u_gate_control.u_cell] findITerm GCLK] getNet]] \
             [::register_clock_pins [[$block findBTerm clk] getNet] 0]] {
    if {$pin ni $port_pins} {
        lappend control_pins $pin
    }
}
set lane_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^u_gate_lane_[0-9]+\.u_cell$} [$inst getName]]} {
        lappend lane_pins {*}[::register_clock_pins [[$inst findITerm GCLK] getNet]]
    }
}
set_clock_latency $::env(PDA_LANE_CLOCK_EARLY) [get_pins $lane_pins]
set_clock_latency $::env(PDA_CONTROL_CLOCK_EARLY) [get_pins $control_pins]
set_clock_latency $::env(PDA_PORT_CLOCK_EARLY) [get_pins $port_pins]
puts "lane registers built [expr {-$::env(PDA_LANE_CLOCK_EARLY)}] ns early: [llength $lane_pins]"
puts "registers built early: [llength $control_pins] by [expr {-$::env(PDA_CONTROL_CLOCK_EARLY)}] ns, [llength $port_pins] pixel port registers by [expr {-$::env(PDA_PORT_CLOCK_EARLY)}] ns"

# SRAM clock pins built early (pda133). The read access is the longest path, and the paths into the
# SRAM have time to spare, since its setup time is negative.
if {[info exists ::env(PDA_SRAM_CLOCK_EARLY)]} {
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PDA_SRAM_MASTER)} {
            lappend sram_pins "[$inst getName]/A_CLK" "[$inst getName]/B_CLK"
        }
    }
    set_clock_latency $::env(PDA_SRAM_CLOCK_EARLY) [get_pins $sram_pins]
    puts "SRAM clock pins built [expr {-$::env(PDA_SRAM_CLOCK_EARLY)}] ns early: [llength $sram_pins]"
}
