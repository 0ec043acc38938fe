# Scan enable repair trial

# Read the libraries and the placed database
suppress_message STA 1212
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "scan_enable_trial: $::env(CHECK_ODB) with [file tail $::env(FLOW_CONSTRAINTS_TCL)]"

# Read the constraints of the repairs after the tree
# Placement reads the functional constraints, which hold scan enable at 0, so
# in the placed database it is still one net of about 17,000 pins. The trial
# repairs it as the steps after the tree will, with their constraints, so
# that the check can judge the buffered net. Clocks stay ideal.
source $::env(FLOW_CONSTRAINTS_TCL)
estimate_parasitics -placement

# Check that the repairs time scan enable's hold on both clocks
foreach clock {clk hclk} {
  set paths [find_timing_paths -path_delay min -from [get_ports scan_en] -to [get_clocks $clock]]
  if { [llength $paths] == 0 } {
    puts "scan_enable_trial: FAIL: the repair constraints time no hold from scan_en on $clock"
    exit 1
  }
  puts "scan_enable_trial: hold from scan_en on $clock timed in the repairs"
}

# Buffer scan enable and repair setup as the post-tree hook does
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
repair_design
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
puts "scan_enable_trial: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Save the repaired database for the check
file mkdir [file dirname $::env(SCAN_ENABLE_ODB)]
write_db $::env(SCAN_ENABLE_ODB)
puts "scan_enable_trial: written to $::env(SCAN_ENABLE_ODB)"
