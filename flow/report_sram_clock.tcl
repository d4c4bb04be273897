# the SRAM clock pins must not arrive later than the flops that take their read data
proc ::read_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend flops {*}[::read_flops [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    return $flops
}

set out [open $::sram_clock_report w]
set late_srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PDA_SRAM_MASTER)} continue
    foreach port {A B} {
        set sram_clock [get_property [get_pins [$inst getName]/${port}_CLK] arrival_max_rise]
        set earliest ""
        foreach iterm [$inst getITerms] {
            if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach flop [::read_flops [$iterm getNet]] {
                set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
                if {$earliest eq "" || $arrival < $earliest} {
                    set earliest $arrival
                }
            }
        }
        if {$earliest eq ""} continue
        set verdict [expr {$sram_clock <= $earliest ? "ok" : "LATE"}]
        if {$verdict ne "ok"} {
            incr late_srams
        }
        puts $out [format "%-40s %s_CLK %.3f ns, earliest read-data flop %.3f ns, %s" [$inst getName] $port $sram_clock $earliest $verdict]
    }
}
puts $out "SRAM ports clocked after their read-data flops: $late_srams"
close $out
