# Placement step hook

# Connect the buffers that the step added to the supplies
global_connect

# Name the report after the step that sources this hook
# Only the resize step defines instance_count_before.
set report_stage [expr {[info exists ::instance_count_before] ? "3_4_place_resized" : "3_3_place_gp"}]
set report_file $::env(REPORTS_DIR)/${report_stage}_timing.rpt

# Write the worst paths at the slow corner
estimate_parasitics -placement
set worst [sta::worst_slack_cmd max]
puts "place_hook: $report_stage worst setup slack [sta::format_time $worst 1] ps,\
  total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
report_worst_slack -max > $report_file
report_tns >> $report_file
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 300 -sort_by_slack -format end >> $report_file
