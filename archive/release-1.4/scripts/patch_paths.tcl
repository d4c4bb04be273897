# setup and hold through each net that the change in metal made, and the slew on its pins, at one
# corner of the functional mode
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

proc worst {net kind} {
    set path [lindex [find_timing_paths -through $net -path_delay $kind] 0]
    if {$path eq ""} {
        return none
    }
    return [format %.4f [get_property $path slack]]
}

file delete $::env(TIMING_REPORT)
foreach name $::env(PATCH_NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "patch paths: no net $name"
    }
    set pins [get_pins -quiet -of_objects $net]
    set slew 0.0
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
    }
    puts [format "PATH %-32s setup %8s hold %8s slew %.4f" $name [worst $net max] [worst $net min] $slew]
    report_checks -through $net -path_delay max -digits 4 >> $::env(TIMING_REPORT)
    report_checks -through $net -path_delay min -digits 4 >> $::env(TIMING_REPORT)
}
