# Go on with an interrupted detailed route

# The router saves its database after each iteration
# (flow/route_detail_hook.tcl). This script takes the last of them, moves it
# to 5_2_route_resume.odb, clears the folder for the new run's databases, and
# runs the flow's detailed-route step on it. The router keeps the routes that
# it reads and repairs their violations. It starts its iteration count again
# at 0, and its first three iterations route only what is unrouted.
set snapshot_dir $::env(RESULTS_DIR)/drt_snapshots
set start $::env(RESULTS_DIR)/5_2_route_resume.odb
set snapshots [lsort -dictionary [glob -nocomplain $snapshot_dir/drt_iter*.odb]]
if { [llength $snapshots] > 0 } {
  set last [lindex $snapshots end]
  puts "route_resume: going on from [file tail $last]"
  file rename -force $last $start
  foreach snapshot [lrange $snapshots 0 end-1] {
    file delete $snapshot
  }
} elseif { [file exists $start] } {
  puts "route_resume: going on from 5_2_route_resume.odb again"
} else {
  error "route_resume: no saved detailed-route database in $snapshot_dir"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_resume.odb 5_1_grt.sdc
source $::env(SCRIPTS_DIR)/detail_route.tcl
