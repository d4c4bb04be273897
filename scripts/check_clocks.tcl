set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

proc give_up {text} {
    puts "CLOCK CHECK FAILED: $text"
    exit 1
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization, without fill and decap cells
if {$::env(CLOCK_UTILIZATION)} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set areas {cells 0.0 macros 0.0 spacers 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            dict set areas spacers [expr {[dict get $areas spacers] + $area}]
        } else {
            dict set areas cells [expr {[dict get $areas cells] + $area}]
        }
    }
    if {$core_area <= 0} {
        give_up "the layout has no core area"
    }
    puts [format "utilization %.1f%%: standard cells %.0f um2 and SRAMs %.0f um2 over a core of %.0f um2 (fill and decap %.0f um2 left out)" \
        [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}] \
        [dict get $areas cells] [dict get $areas macros] $core_area [dict get $areas spacers]]
}

# set_max_transition is wrapped so that each -clock_path limit is noted as the constraints set it
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
        lappend ::clock_path_limits [list $value [lindex $args end]]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}

# insertion delay and skew are read without the OCV derates
unset_timing_derate

# parasitics
set spef $::env(CLOCK_SPEF)
if {$spef ne "" && [file exists $spef] && [file mtime $spef] >= [file mtime $::env(CLOCK_DEF)]} {
    read_spef $spef
    set parasitics "from [file tail $spef]"
} elseif {$::env(CLOCK_PARASITICS) eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        give_up "[file tail $::env(CLOCK_DEF)] has no routed nets to extract"
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(CLOCK_WORK)/$mode-$corner.spef
    read_spef $::env(CLOCK_WORK)/$mode-$corner.spef
    set parasitics "extracted with [file tail $::env(RCX_RULES)], nominal RC at every corner"
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {[llength $clocks] == 0} {
    give_up "mode $mode defines no clock"
}
foreach name $clocks {
    set sinks [all_registers -clock [get_clocks $name] -clock_pins]
    if {[llength $sinks] == 0} {
        give_up "clock $name reaches no register in mode $mode"
    }
    set earliest ""
    set latest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            give_up "no arrival of $name at [get_full_name $pin] in mode $mode at $corner"
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    puts [format "%-6s %-5s %-5s insertion %.3f to %.3f ns, skew %.3f ns, %d sinks, latest %s" \
        $mode $corner $name $earliest $latest [expr {$latest - $earliest}] [llength $sinks] $latest_pin]
}
puts "$mode $corner: parasitics $parasitics"

if {[llength $clock_path_limits] == 0} {
    puts "$mode: the constraints set no set_max_transition -clock_path, so no clock-tree slew limit applies"
    puts "CLOCK FIGURES READ: $mode $corner"
    exit 0
}

# every pin of each limited clock's tree, from its source ports through buffers, inverters and gates
proc tree_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    lsort -unique $pins
}

set over 0
foreach limit $clock_path_limits {
    lassign $limit value objects
    if {![string is double -strict $value]} {
        give_up "set_max_transition -clock_path with a limit of '$value' can't be read"
    }
    foreach clock [get_clocks $objects] {
        set name [get_name $clock]
        set pins {}
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                give_up "the source of clock $name is no connected port"
            }
            lappend pins {*}[tree_pins [$bterm getNet]]
        }
        set worst 0.0
        set worst_pin ""
        set count 0
        foreach name_of_pin $pins {
            set pin [get_pins $name_of_pin]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                give_up "no slew at $name_of_pin"
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name_of_pin
            }
            if {$slew > $value} {
                incr count
            }
        }
        set verdict [expr {$count > 0 ? "MISS" : "ok  "}]
        puts [format "%s  %-6s %-5s %-5s clock-tree slew at most %.3f ns at %d pins, limit %.3f ns, %d over, worst %s" \
            $verdict $mode $corner $name $worst [llength $pins] $value $count $worst_pin]
        incr over $count
    }
}
if {$over > 0} {
    give_up "$over clock-tree pins over their slew limit in mode $mode at $corner"
}
puts "CLOCK FIGURES READ: $mode $corner"
