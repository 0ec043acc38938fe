# Repair of the routed database on extracted parasitics by threshold swaps

# Runs before fill (PRE_FILLCELL_TCL) on the detailed route. ASAP7 cells of
# one function and size have the same footprint and pins at every threshold
# voltage, so a swap moves no cell and changes no wire, and the extraction
# stands. Where the extracted block misses setup, the resizer swaps cells on
# the failing paths to a faster threshold; those swaps are chosen in a
# session of their own (flow/route_repair_swaps.tcl) and applied here. Then
# the clock buffers of port registers beyond the port window take a slower
# threshold where the registers are early and a faster one where they are
# late, drivers of pins over their slew limit a faster one, and cells on
# failing hold paths a slower one, each kept only where the block's figures
# allow (flow/route_repair_vt.tcl). A repair that adds or resizes cells is
# not made: the detailed route of the changed nets redoes the router's first
# pass over the whole block (route 7's trial: killed for memory at 46.6 GB
# at 6 threads, 10% into that pass).

# Time the whole block at one thread
# OpenSTA stopped on a segmentation fault while seeding arrivals from the
# port budgets' reference pins (ArrivalVisitor::enqueueRefPinInputDelays) in
# the first timing after the constraints and parasitics were read: at 8 and
# then at 4 threads in this stage on route 8, and at 12 threads in route 7's
# final report. Those first timings run at one thread; the swap passes, which
# time again only what a swap changes, at ROUTE_REPAIR_THREADS.
set_thread_count 1

set block [ord::get_db_block]
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir eco_procs.tcl]
source [file join $script_dir route_repair_vt.tcl]

if { ![design_is_routed] } {
  error "route_repair: the routed database has unrouted nets"
}

# Count the nets that carry no wire, to compare after the swaps
proc bare_nets { block } {
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr count
    }
  }
  return $count
}
set bare_before [bare_nets $block]

# Choose the swaps
set ::env(ROUTE_REPAIR_SWAPS) $::env(RESULTS_DIR)/5_2_repair_swaps.txt
file delete -force $::env(ROUTE_REPAIR_SWAPS)
set log $::env(LOG_DIR)/5_2_repair_swaps.log
set start [clock seconds]
if { [catch { exec openroad -exit -no_splash -threads 1 \
                [file join $script_dir route_repair_swaps.tcl] >& $log } message] } {
  error "route_repair: choosing the swaps failed (log $log): $message"
}
set handle [open $log]
foreach line [split [read $handle] "\n"] {
  if { [string match "eco: *" $line] || [string match "route_repair_swaps:*" $line] } {
    puts $line
  }
}
close $handle
set handle [open $::env(ROUTE_REPAIR_SWAPS)]
set swaps [split [string trim [read $handle]] "\n"]
close $handle

# Apply the swaps
foreach swap $swaps {
  lassign $swap name old new
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "route_repair: no cell $name"
  }
  if { [[$inst getMaster] getName] != $old } {
    error "route_repair: $name is [[$inst getMaster] getName], not $old"
  }
  set old_master [[ord::get_db] findMaster $old]
  set new_master [[ord::get_db] findMaster $new]
  if { $new_master == "NULL" || ![same_footprint $old_master $new_master] } {
    error "route_repair: $new is not $old at another threshold voltage"
  }
  $inst swapMaster $new_master
}
set bare_after [bare_nets $block]
if { $bare_after != $bare_before } {
  error "route_repair: $bare_after nets without a wire after the swaps, $bare_before before"
}
puts "route_repair: [llength $swaps] cells swapped to a faster threshold voltage in\
  [expr { [clock seconds] - $start }] s ($::env(ROUTE_REPAIR_SWAPS))"

# Extract the block as it now stands
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS_TCL)
set_propagated_clock [all_clocks]
extract_corners 5_2_repair
source $::env(FLOW_CONSTRAINTS_TCL)
set_propagated_clock [all_clocks]
report_figures "route repair, after the setup swaps"

# Port register clocks, slew, then hold
set vt_swaps {}
set start [clock seconds]
set_thread_count $::env(ROUTE_REPAIR_THREADS)
repair_port_skew_by_vt $::env(ROUTE_REPAIR_SETUP_MARGIN) vt_swaps
repair_slew_by_vt $::env(ROUTE_REPAIR_SETUP_MARGIN) vt_swaps
repair_hold_by_vt $::env(ROUTE_REPAIR_SETUP_MARGIN) vt_swaps
if { [bare_nets $block] != $bare_before } {
  error "route_repair: [bare_nets $block] nets without a wire after the slew and hold swaps, $bare_before before"
}
set handle [open $::env(REPORTS_DIR)/5_2_repair_swaps.rpt w]
foreach swap $swaps {
  puts $handle "$swap setup"
}
foreach swap $vt_swaps {
  puts $handle $swap
}
close $handle
puts "route_repair: [llength $vt_swaps] port clock, slew and hold swaps in [expr { [clock seconds] - $start }] s,\
  all swaps in $::env(REPORTS_DIR)/5_2_repair_swaps.rpt"
report_figures "route repair, after"
