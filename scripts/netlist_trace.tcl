proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc is_clock_gate {master} {
    string match sg13g2_*lgcp_* $master
}

proc is_buffer {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} $master
}

proc is_flop {master} {
    regexp {^sg13g2_s?df} $master
}

# the clock port behind a pin and the clock gates on the way, through buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gates {}
    set steps 0
    while {$net ne "NULL" && [incr steps] < 1000} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gates]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $gates]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_gate $master]} {
            lappend gates $inst
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "" $gates]
        }
    }
    list "" $gates
}

proc read_netlist {} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design pda
    ord::get_db_block
}
