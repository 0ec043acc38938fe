# Threshold voltage swaps of the setup repair, chosen in a session of their own

# The setup repair before fill (flow/route_repair.tcl) runs this script in a
# new OpenROAD process. It reads the routed database as the fill step does,
# extracts it, lets the resizer swap thresholds on the failing paths and
# writes the swaps to ROUTE_REPAIR_SWAPS, one line a cell: name, old master,
# new master. The resizer reports each swap to the global router, which
# takes the wires off every net of the cell, so this session's database is
# never written: the repair applies the swaps to its own block, wires and all.
#
# Inputs (environment): the flow's variables of the fill step, and
# ROUTE_REPAIR_SWAPS, ROUTE_REPAIR_SETUP_MARGIN and ROUTE_REPAIR_THREADS. The
# session starts at one thread, and the first timing with it (see
# flow/route_repair.tcl); the repair runs at ROUTE_REPAIR_THREADS.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

foreach variable {ROUTE_REPAIR_SWAPS ROUTE_REPAIR_SETUP_MARGIN} {
  if { ![info exists ::env($variable)] } {
    error "route_repair_swaps: $variable is not set"
  }
}

load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extract, then read the constraints again at the extracted clock
extract_corners 5_2_repair_swaps
source $::env(FLOW_CONSTRAINTS_TCL)
set_propagated_clock [all_clocks]
set before [report_figures "route repair swaps, before"]

set states_before [instance_states $block]
set handle [open $::env(ROUTE_REPAIR_SWAPS) w]
if { [dict get $before setup_wns] >= $::env(ROUTE_REPAIR_SETUP_MARGIN) } {
  close $handle
  puts "route_repair_swaps: setup meets the margin, no swap written"
  return
}

# Swap, leaving hold buffers alone
# The swap may pick a cell of the same function with another footprint
# (route 7: a hold buffer HB4xp67 became BUFx4). Such a swap is undone and its
# cell kept out of the next pass. Without the started incremental route the
# first swap stops the session (addDirtyNet).
foreach inst [$block getInsts] {
  if { [string match HB* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
set_thread_count $::env(ROUTE_REPAIR_THREADS)
for { set pass 1 } { $pass <= 3 } { incr pass } {
  repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -sequence vt_swap \
    -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
  set undone 0
  dict for {name state} [instance_states $block] {
    if { ![dict exists $states_before $name] } {
      error "route_repair_swaps: the repair added cell $name"
    }
    set state_before [dict get $states_before $name]
    if { $state == $state_before } {
      continue
    }
    if { [lrange $state 1 end] != [lrange $state_before 1 end] } {
      error "route_repair_swaps: cell $name moved ($state_before to $state)"
    }
    set old_master [[ord::get_db] findMaster [lindex $state_before 0]]
    if { ![same_footprint $old_master [[ord::get_db] findMaster [lindex $state 0]]] } {
      set inst [$block findInst $name]
      $inst swapMaster $old_master
      $inst setDoNotTouch 1
      puts "route_repair_swaps: pass $pass: undid $name [lindex $state_before 0] to [lindex $state 0],\
        another footprint"
      incr undone
    }
  }
  if { $undone == 0 } {
    break
  }
}
if { [dict size [instance_states $block]] != [dict size $states_before] } {
  error "route_repair_swaps: the repair removed cells"
}
set count 0
dict for {name state} [instance_states $block] {
  set state_before [dict get $states_before $name]
  if { $state != $state_before } {
    puts $handle [list $name [lindex $state_before 0] [lindex $state 0]]
    incr count
  }
}
close $handle
report_figures "route repair swaps, after (estimated on the extracted wires)"
puts "route_repair_swaps: $count swaps written to $::env(ROUTE_REPAIR_SWAPS)"
