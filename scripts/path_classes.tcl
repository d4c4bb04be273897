# endpoints within a margin of failing, grouped by start and end register with bit and lane indices
# taken out
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

proc path_class {pin} {
    set name [regsub {/[^/]+$} $pin {}]
    set name [regsub -all {\[[0-9]+\]} $name {[]}]
    set name [regsub {\$_[A-Z0-9_]+_$} $name {}]
    regsub -all {lane_[0-9]+} $name {lane_N}
}

set out [open $::env(CLASS_REPORT) w]
foreach kind {max min} margin [list $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)] {
    set classes [dict create]
    foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set slack [get_property $path slack]
        set key [list [path_class [get_full_name [get_property $path startpoint]]] \
                     [path_class [get_full_name [get_property $path endpoint]]]]
        if {[dict exists $classes $key]} {
            lassign [dict get $classes $key] count worst
            dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set classes $key [list 1 $slack]
        }
    }
    set rows {}
    dict for {key value} $classes {
        lappend rows [list {*}$value {*}$key]
    }
    puts $out "[expr {$kind eq "max" ? "setup" : "hold"}] endpoints within $margin ns"
    foreach row [lsort -real -index 1 $rows] {
        lassign $row count worst from to
        puts $out [format "%9.3f %6d  %s -> %s" $worst $count $from $to]
    }
}
close $out
puts "PATH CLASSES WRITTEN"
