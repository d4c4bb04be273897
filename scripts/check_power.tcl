set phases {full half idle}
# the corner whose Liberty and parasitics are read; the specification holds its targets at the slow one
set corner $::env(POWER_CORNER)
set idle_limit 0.15
set half_limit 0.60

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
set spef $::env(POWER_SPEF)
if {$spef ne "" && [file exists $spef] && [file mtime $spef] >= [file mtime $::env(POWER_DEF)]} {
    read_spef $spef
    puts "parasitics: $spef"
} elseif {$::env(POWER_PARASITICS) eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, so the figures below are estimates of a trial layout"
} elseif {![string match typ_* $corner]} {
    puts "POWER CHECK FAILED: no parasitics of the sign-off run at $corner ($spef); run the sign-off command first"
    exit 1
} elseif {$routed == 0} {
    puts "POWER CHECK FAILED: [file tail $::env(POWER_DEF)] has no routed nets to extract"
    exit 1
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(POWER_WORK)/typical.spef
    read_spef $::env(POWER_WORK)/typical.spef
    puts "parasitics: extracted from $routed routed nets with [file tail $::env(RCX_RULES)] (typical)"
}

# the simulator writes the activity of nets only, because the kit's cell models are cell-defined,
# and the timer matches SAIF names to pins. Every pin of a net therefore gets its net's entry.
proc escape {name} {
    regsub -all {[^A-Za-z0-9_]} $name {\\&}
}

proc expand_activity {source target} {
    set file [open $source]
    set duration ""
    set nets [dict create]
    while {[gets $file line] >= 0} {
        if {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} continue
        if {[regexp {^\(TIMESCALE\s+1\s+(\w+)\)} $line -> unit]} continue
        if {[regexp {^\((\S+)\s+(\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$} $line -> name counts]} {
            dict set nets [string map {\\ {}} $name] $counts
        }
    }
    close $file
    if {$duration eq "" || [dict size $nets] == 0} {
        error "$source holds no net activity"
    }
    if {$unit ne "ps"} {
        error "$source counts time in $unit, not ps"
    }

    set block [ord::get_db_block]
    set ports {}
    set pins [dict create]
    set missing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [string map {\\ {}} [$net getName]]
        if {![dict exists $nets $name]} {
            incr missing
            continue
        }
        set counts [dict get $nets $name]
        foreach bterm [$net getBTerms] {
            lappend ports "([escape [$bterm getName]] $counts)"
        }
        foreach iterm [$net getITerms] {
            dict lappend pins [[$iterm getInst] getName] "([escape [[$iterm getMTerm] getName]] $counts)"
        }
    }

    set file [open $target w]
    puts $file "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
    puts $file "(TIMESCALE 1 ps)\n(DURATION $duration)\n(INSTANCE pda"
    puts $file "(NET\n[join $ports \n]\n)"
    dict for {instance entries} $pins {
        puts $file "(INSTANCE [escape $instance] (PORT\n[join $entries \n]\n))"
    }
    puts $file ")\n)"
    close $file
    list $duration $missing
}

proc power_row {values first} {
    lrange $values $first [expr {$first + 3}]
}

set figures [dict create]
foreach phase $phases {
    set source $::env(POWER_ACTIVITY_DIR)/$phase.saif
    if {![file exists $source]} {
        puts "POWER CHECK FAILED: no activity for the $phase phase ($source)"
        exit 1
    }
    lassign [expand_activity $source $::env(POWER_WORK)/$phase.pins.saif] duration missing
    if {$missing > 0} {
        puts "POWER CHECK FAILED: $missing nets of the layout have no activity in the $phase phase"
        exit 1
    }
    read_saif -scope pda $::env(POWER_WORK)/$phase.pins.saif

    set power [sta::design_power [sta::cmd_scene]]
    set cells {}
    foreach index {0 1 2 3} {
        set sum 0.0
        foreach group {4 8 12 20} {
            set sum [expr {$sum + [lindex $power [expr {$group + $index}]]}]
        }
        lappend cells $sum
    }
    dict set figures $phase cells $cells
    dict set figures $phase macros [power_row $power 16]
    dict set figures $phase clock [lindex $power 15]
    dict set figures $phase duration [expr {$duration / 1000.0}]

    # per-instance figures for the table of power by part (make power-table)
    if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
        report_power -instances [get_cells *] -digits 8 > $::env(POWER_INSTANCES)/$phase.instances.rpt
    }
}

puts ""
puts "corner $corner"
puts [format "%-6s %9s  %10s %10s %10s %10s %10s   %10s" phase window internal switching leakage cells "clock tree" SRAMs]
puts [format "%-6s %9s  %10s %10s %10s %10s %10s   %10s" "" (us) (mW) (mW) (mW) (mW) (mW) (mW)]
foreach phase $phases {
    lassign [dict get $figures $phase cells] internal switching leakage total
    set macros [lindex [dict get $figures $phase macros] 3]
    puts [format "%-6s %9.2f  %10.3f %10.3f %10.4f %10.3f %10.3f   %10.3f" $phase [expr {[dict get $figures $phase duration] / 1000.0}] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
        [expr {[dict get $figures $phase clock] * 1e3}] [expr {$macros * 1e3}]]
}
puts ""

set full [lindex [dict get $figures full cells] 3]
if {$full <= 0} {
    puts "POWER CHECK FAILED: no standard-cell power in the full-rate phase"
    exit 1
}
set idle_ratio [expr {[lindex [dict get $figures idle cells] 3] / $full}]
set half_ratio [expr {[lindex [dict get $figures half cells] 3] / $full}]
set failed 0
foreach {name ratio limit} [list idle $idle_ratio $idle_limit half-rate $half_ratio $half_limit] {
    set verdict [expr {$ratio <= $limit ? "ok  " : "MISS"}]
    puts [format "%s  %s / full-rate %.1f%% (limit %.0f%%) at %s" $verdict $name [expr {100 * $ratio}] [expr {100 * $limit}] $corner]
    if {$ratio > $limit} {
        incr failed
    }
}
if {$failed} {
    puts "POWER CHECK FAILED at $corner"
    exit 1
}
puts "POWER CHECK PASSED at $corner"
