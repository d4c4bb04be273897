# worst setup and hold of one mode at one corner, from the layout and a given extraction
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

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format end -digits 4 > $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -format end -digits 4 >> $::env(TIMING_REPORT)
report_checks -path_delay max -digits 4 >> $::env(TIMING_REPORT)
report_checks -path_delay min -digits 4 >> $::env(TIMING_REPORT)
puts [format "TIMING %s %s setup %.4f hold %.4f" $::env(TIMING_MODE) $::env(TIMING_CORNER) $setup $hold]
