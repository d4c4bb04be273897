foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)

set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}

# constraints as the flow reads them before the clock tree
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)

# every endpoint constrained. The timer's check lists an endpoint whose only constraint is a maximum
# delay from an input without a clock (a reset port sampled as data) as unconstrained; such an endpoint
# counts as constrained where the timer reports a path to it in the path-delay group, and its count
# line then goes too.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set listed {}
set count_lines {}
foreach line [split $setup_text \n] {
    set text [string trim $line]
    if {$text eq ""} {
        continue
    }
    if {[regexp {unconstrained endpoints} $text]} {
        lappend count_lines $text
    } else {
        lappend listed $text
    }
}
set bounded 0
foreach text $listed {
    set pin [get_pins -quiet $text]
    set report ""
    if {[llength $pin] == 1} {
        with_output_to_variable report {report_checks -to $pin -format end}
    }
    if {[regexp {group path delay} $report] && [regexp {\(MET\)|\(VIOLATED\)} $report]} {
        puts "note: $text is constrained by a maximum delay alone"
        incr bounded
    } else {
        miss "check_setup: $text"
    }
}
if {$bounded < [llength $listed] || [llength $listed] == 0} {
    foreach text $count_lines {
        miss "check_setup: $text"
    }
}

# macros inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    miss "[llength $macros] macros placed, 8 expected"
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        miss "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            miss "$name overlaps [$other getName]"
        }
    }
}

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                miss "[$inst getName]/[[$term getMTerm] getName] is not on a [string tolower $type] net"
            }
        }
    }
}
if {$unconnected > 10} {
    miss "$unconnected supply pins unconnected in all"
}

# placement legal
if {[catch {check_placement -verbose} result]} {
    miss "check_placement: $result"
}

if {$misses} {
    puts "PLACED CHECK FAILED: $misses misses"
    exit 1
}
puts "PLACED CHECK PASSED"
exit 0
