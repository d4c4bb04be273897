source $::env(PDA_ROOT)/flow/clock_gates.tcl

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
