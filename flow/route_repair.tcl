# Repair of the routed database on extracted parasitics by threshold swaps

# Runs before fill (PRE_FILLCELL_TCL) on the detailed route. ASAP7 cells of
# one function and size have the same footprint and pins at every threshold
# voltage, so a swap moves no cell and changes no wire, and an extraction
# made before it stands. Where the extracted block misses setup, the resizer
# swaps cells on the failing paths to a faster threshold. Then the clock
# buffers of port registers beyond the port window take a slower threshold
# where the registers are early and a faster one where they are late, drivers
# of pins over their slew limit a faster one, and cells on failing hold paths
# a slower one, each kept only where the block's figures allow
# (flow/route_repair_vt.tcl). A repair that adds or resizes cells is not
# made: the detailed route of the changed nets redoes the router's first pass
# over the whole block (route 7's trial: killed for memory at 46.6 GB at 6
# threads, 10% into that pass).
#
# OpenSTA stopped on a segmentation fault while seeding arrivals from the
# port budgets' reference pins (ArrivalVisitor::enqueueRefPinInputDelays) in
# the first timing after the constraints and parasitics were read: at 8 and
# then at 4 threads in this stage on route 8, and at 12 threads in route 7's
# final report. The sessions that time therefore start at one thread, and
# the swaps, which time again only what a swap changes, run at
# ROUTE_REPAIR_THREADS.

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

# Choose the swaps in sessions of their own
# Extraction orders the wires of the block it runs in, and the database
# written after it carried 40,213 stacked VIA23 on VIA12 with no M2 between
# them (route 8; none before), which the GDS turned into 33,204 V1 enclosure
# and 3,577 M3 corner spacing errors in the windows of sign-off's DRC. So this session never
# extracts or times: the setup swaps are chosen in one session
# (flow/route_repair_swaps.tcl), the port clock, slew and hold swaps in a
# second that applies the first's (flow/route_repair_passes.tcl), and this
# session applies both lists to its block.
set ::env(ROUTE_REPAIR_SWAPS) $::env(RESULTS_DIR)/5_2_repair_swaps.txt
set ::env(ROUTE_REPAIR_VT_SWAPS) $::env(RESULTS_DIR)/5_2_repair_vt_swaps.txt
file delete -force $::env(ROUTE_REPAIR_SWAPS) $::env(ROUTE_REPAIR_VT_SWAPS)
set start [clock seconds]
foreach {script log_name} {route_repair_swaps.tcl 5_2_repair_swaps.log route_repair_passes.tcl 5_2_repair_passes.log} {
  set log $::env(LOG_DIR)/$log_name
  if { [catch { exec openroad -exit -no_splash -threads 1 [file join $script_dir $script] >& $log } message] } {
    error "route_repair: $script failed (log $log): $message"
  }
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if { [string match "eco: *" $line] || [string match "route_repair*:*" $line] } {
      puts $line
    }
  }
  close $handle
}
set swaps [read_swaps $::env(ROUTE_REPAIR_SWAPS)]
set vt_swaps [read_swaps $::env(ROUTE_REPAIR_VT_SWAPS)]

# Apply the swaps
apply_swaps $block $swaps
apply_swaps $block $vt_swaps
set bare_after [bare_nets $block]
if { $bare_after != $bare_before } {
  error "route_repair: $bare_after nets without a wire after the swaps, $bare_before before"
}
set handle [open $::env(REPORTS_DIR)/5_2_repair_swaps.rpt w]
foreach swap $swaps {
  puts $handle "$swap setup"
}
foreach swap $vt_swaps {
  puts $handle $swap
}
close $handle
puts "route_repair: [llength $swaps] setup swaps and [llength $vt_swaps] port clock, slew and hold swaps applied,\
  [expr { [clock seconds] - $start }] s in all ($::env(REPORTS_DIR)/5_2_repair_swaps.rpt)"
