# Placement step hook

# Connect the buffers that the step added to the supplies
global_connect

# Move flops out of the columns under the cell tables
# Global placement holds the blockages as density only, and in one run it
# left two walker flops in a column. Macros flank each column, so a flop in
# it or in the halos beside it goes just below or above the stack, whichever
# is nearer, and detailed placement legalizes it in the band there.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] || [$blockage getMaxDensity] != 0 } {
    continue
  }
  set column [$blockage getBBox]
  set x0 [[$block getCoreArea] xMin]
  set x1 [[$block getCoreArea] xMax]
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set box [$macro getBBox]
    if { [$box yMax] <= [$column yMin] || [$box yMin] >= [$column yMax] } {
      continue
    }
    if { [$box xMax] <= [$column xMin] && [$box xMax] > $x0 } {
      set x0 [$box xMax]
    }
    if { [$box xMin] >= [$column xMax] && [$box xMin] < $x1 } {
      set x1 [$box xMin]
    }
  }
  foreach inst [$block getInsts] {
    if { ![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x <= $x0 || $x >= $x1 || $y <= [$column yMin] || $y >= [$column yMax] } {
      continue
    }
    if { $y - [$column yMin] < [$column yMax] - $y } {
      set new_y [expr { [$column yMin] - [$box getDY] }]
    } else {
      set new_y [$column yMax]
    }
    $inst setLocation [$box xMin] $new_y
    puts "place_hook: [$inst getName] moved out of the column at x [format %.3f [expr { [$column xMin] / 1000.0 }]] um"
  }
}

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
