set reports $::env(REPORTS_DIR)

report_wns -digits 3 > $reports/place_slack.txt
report_tns -digits 3 >> $reports/place_slack.txt
report_worst_slack -max -digits 3 >> $reports/place_slack.txt
report_worst_slack -min -digits 3 >> $reports/place_slack.txt
report_design_area >> $reports/place_slack.txt
report_checks -path_delay max -corner slow -group_path_count 40 -format end -digits 3 > $reports/place_ends.txt
report_checks -path_delay max -corner slow -group_path_count 8 -fields {fanout cap slew} -digits 3 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/place_electrical.txt

write_def $::env(RESULTS_DIR)/3_place.def
