# Routed database ECO

set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_procs.tcl]

# Read the constraints with the tree in place
# The step gets an SDC that OpenSTA wrote back without the derates.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Repair with the stage's own margins
# The fill step erases the margins of the earlier stages.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
puts "eco: setup margin $::env(SETUP_SLACK_MARGIN) ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"

# Check the routing
if { ![design_is_routed] } {
  error "eco: the routed database has unrouted nets"
}

# Extract and read parasitics for each corner
define_process_corner -ext_model_index 0 X
extract_corners 5_3_eco_before
set before [report_figures before]

# Stop when nothing violates
if { [dict get $before setup_wns] >= 0 && [dict get $before hold_slow] >= 0
     && [dict get $before hold_fast] >= 0 && [dict get $before slew] == 0
     && [dict get $before capacitance] == 0 } {
  puts "eco: nothing to repair, the database is left as routed"
  return
}

# Give the router the route hook's layer capacities
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M4 0.15

# Start the incremental global route
# It starts ahead of the repair, so every net the repair touches is routed
# again at its end.
set start [clock seconds]
set states_before [instance_states $block]
set pins_before [net_pins $block]
global_route -start_incremental

# Give clock gates whose enable misses setup their SLVT cell
set swapped_gates [swap_gate_thresholds $block $::env(SETUP_SLACK_MARGIN)]
puts "eco: [llength $swapped_gates] clock gates swapped to SLVT"
foreach gate $swapped_gates {
  puts "eco:   $gate"
}

# Repair slew and capacitance, then setup and hold
# Setup repair is bounded as after the tree, so that hold repair is reached.
repair_design_helper
repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
repair_timing_helper -hold

# List added, removed and resized cells
set states_repaired [instance_states $block]
set added {}
set resized {}
dict for {name state} $states_repaired {
  if { ![dict exists $states_before $name] } {
    lappend added $name
  } elseif { [lindex $state 0] != [lindex [dict get $states_before $name] 0] } {
    lappend resized $name
  }
}
set threshold_swapped {}
foreach name $resized {
  set old_master [[ord::get_db] findMaster [lindex [dict get $states_before $name] 0]]
  set new_master [[ord::get_db] findMaster [lindex [dict get $states_repaired $name] 0]]
  if { [same_footprint $old_master $new_master] } {
    lappend threshold_swapped $name
  }
}
set removed {}
dict for {name state} $states_before {
  if { ![dict exists $states_repaired $name] } {
    lappend removed $name
  }
}
set changes [open $::env(REPORTS_DIR)/5_3_eco_changes.rpt w]
foreach {kind names} [list added $added resized $resized removed $removed] {
  foreach name $names {
    puts $changes "$kind $name"
  }
}
close $changes
puts "eco: repair added [llength $added], resized [llength $resized] ([llength $threshold_swapped] of them\
  on the same footprint) and removed [llength $removed] instances in [expr { [clock seconds] - $start }] s"

# Legalize the new and resized cells alone
# Every other placed cell is locked, so the legalizer moves none of them. A
# cell that changed only its threshold voltage stays where it is.
set start [clock seconds]
set movable [dict create]
foreach name [concat $added $resized] {
  dict set movable $name 1
}
foreach name $threshold_swapped {
  dict unset movable $name
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $movable [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set result [catch { detailed_placement } message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { $result != 0 } {
  error "eco: detailed placement of the changed cells failed: $message"
}
puts "eco: legalized [dict size $movable] cells among [llength $locked] locked in\
  [expr { [clock seconds] - $start }] s"

# Remove the wires of changed nets
# A net is changed when its pins differ or one of its cells moved or got
# another master of another footprint.
set states_after [instance_states $block]
set pins_after [net_pins $block]
set changed_nets [dict create]
dict for {name pins} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins } {
    dict set changed_nets $name 1
  }
}
dict for {name state} $states_after {
  if { [dict exists $states_before $name] } {
    set state_before [dict get $states_before $name]
    if { $state_before == $state } {
      continue
    }
    if { [lrange $state_before 1 end] == [lrange $state 1 end]
         && [same_footprint [[ord::get_db] findMaster [lindex $state_before 0]] \
               [[ord::get_db] findMaster [lindex $state 0]]] } {
      continue
    }
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $changed_nets] nets changed, $destroyed wires removed"

# Route the changed nets globally
# Route 1's guides still hold overflow, and the incremental route stops on
# any, so it is let through here as the detailed router works from them.
# Its overflow iterations are cut to 3. At the default of 50 the incremental
# route after route 1's repair (12,567 changed nets) ran 28 minutes without
# ending, and at 3 it had not ended after 13 minutes either, when that run
# was stopped from outside.
set start [clock seconds]
global_route -end_incremental -allow_congestion -congestion_iterations 3 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco: incremental global route in [expr { [clock seconds] - $start }] s"

# Route in detail with the route step's arguments
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_args -drc_report_iter_step 5
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log] $route_args]

set route_log $::env(LOG_DIR)/5_3_eco_route.log
lassign [route_in_detail $route_args $route_log utl::teeFileBegin "detailed route"] result message

# Retry once after a pin without access
# The router can stop on nets the repair never touched. Their wires are
# removed as well and the route runs once more.
if { $result != 0 } {
  set log [open $route_log]
  set matches [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  set pin_nets [dict create]
  foreach {match pin} $matches {
    if { [string match PIN/* $pin] } {
      set term [$block findBTerm [string range $pin 4 end]]
    } else {
      set term [$block findITerm $pin]
    }
    if { $term != "NULL" && [$term getNet] != "NULL" } {
      dict set pin_nets [[$term getNet] getName] 1
    }
  }
  if { [dict size $pin_nets] == 0 } {
    error "eco: detailed route failed: $message"
  }
  foreach name [dict keys $pin_nets] {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: DRT-1231 on [dict size $pin_nets] nets ([join [dict keys $pin_nets] {, }]), wires removed, routing again"
  lassign [route_in_detail $route_args $route_log utl::teeFileAppendBegin "second detailed route"] result message
  if { $result != 0 } {
    error "eco: detailed route failed again: $message"
  }
}

# Check the routing
if { ![design_is_routed] } {
  error "eco: unrouted nets after the detailed route"
}

extract_corners 5_3_eco_after
report_figures after
global_connect
