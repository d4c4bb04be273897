set reports $::env(REPORTS_DIR)

set slack $reports/grt_slack.txt
report_tns -digits 3 > $slack
report_tns -min -digits 3 >> $slack
report_worst_slack -max -digits 3 >> $slack
report_worst_slack -min -digits 3 >> $slack
foreach corner {slow fast} {
    report_check_types -max_delay -min_delay -corner $corner -digits 3 >> $slack
}
report_design_area >> $slack
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3 > $reports/grt_setup.txt
report_checks -path_delay max -corner slow -group_path_count 4 -fields {fanout cap slew} -digits 3 > $reports/grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

write_def $::env(RESULTS_DIR)/5_1_grt.def
