# Routed database ECO

# Ring macro clock stages, port buffers, extraction, repair, legalization of
# the changed cells, incremental global route, detailed route of the changed
# nets alone (flow/eco_route.tcl) and a second extraction, before fill.

set block [ord::get_db_block]
set ::eco_dir [file dirname [file normalize [info script]]]
source [file join $::eco_dir eco_procs.tcl]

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

# Record cells and net pins before any change
set states_before [instance_states $block]
set pins_before [net_pins $block]

# Take the ring macros' clocks later where their write side misses setup
# The stages are chosen on the extracted block in a session of their own
# (flow/eco_ring.tcl) and inserted here before the extraction. Every route 5
# run that timed the macros and inserted stages in this session, after its
# extraction, crashed later in it (runs/eco_stage.rst).
if { $::env(ECO_RING_DELAY_STAGES) > 0 } {
  set start [clock seconds]
  set ::env(ECO_RING_FILE) $::env(RESULTS_DIR)/5_3_eco_ring.txt
  file delete -force $::env(ECO_RING_FILE)
  set ring_log $::env(LOG_DIR)/5_3_eco_ring.log
  if { [catch { exec openroad -exit -no_splash -threads $::env(NUM_CORES) \
                  [file join $::eco_dir eco_ring.tcl] >& $ring_log } message] } {
    error "eco: the ring macro stage count failed (log $ring_log): $message"
  }
  set handle [open $::env(ECO_RING_FILE)]
  set ring_entries [split [string trim [read $handle]] "\n"]
  close $handle
  foreach entry $ring_entries {
    lassign $entry name stages write_setup data_hold read_setup
    if { $stages > 0 } {
      set made [insert_ring_stages $block $name $stages $::env(ECO_RING_DELAY_CELL)]
    } else {
      set made {}
    }
    puts [format "eco: %s: %d stages (%s), write setup %.1f ps, write data hold %.1f ps, read setup %.1f ps before" \
            $name $stages [join $made {, }] $write_setup $data_hold $read_setup]
  }
  puts "eco: ring macro stages chosen and inserted in [expr { [clock seconds] - $start }] s"
} else {
  puts "eco: ring macro clock delays off (ECO_RING_DELAY_STAGES = 0)"
}

# Give each input port that drives no buffer its port buffer
# The scan stitch of route 5 and earlier wired some scan inputs straight to
# their first flops. The buffers go in before parasitics are read.
set ports [buffer_input_ports $block $::env(ECO_PORT_BUFFER)]
puts "eco: [llength $ports] input ports given a port buffer: [join $ports {, }]"

# Extract and read parasitics for each corner
define_process_corner -ext_model_index 0 X
extract_corners 5_3_eco_before

# Read the constraints again on the extracted clock
# The port budgets stand at the mean register clock that the constraints
# measure when they are read, which must be the extracted one, as in
# sign-off. Read before extraction, the budgets put route 5's worst hold at SS
# at -3.5 ps, where sign-off read -27.0 ps on a scan input.
source $::env(FLOW_CONSTRAINTS_TCL)
set_propagated_clock [all_clocks]
set before [report_figures before]

# Stop when nothing violates
if { [dict get $before setup_wns] >= 0 && [dict get $before hold_slow] >= 0
     && [dict get $before hold_fast] >= 0 && [dict get $before slew] == 0
     && [dict get $before capacitance] == 0 } {
  puts "eco: nothing to repair, the database is left as routed"
  return
}

# Hold the routed wires aside while the block is repaired
# The wires of every net are written as text and removed, so that neither
# the repair nor the global router meets a wire. After the global route the
# unchanged nets get them back, and the changed ones are routed in a session
# of their own.
set held_wires $::env(RESULTS_DIR)/5_3_eco_held_wires.txt
set handle [open $held_wires w]
set held 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    write_wire $handle $net
    odb::dbWire_destroy [$net getWire]
    incr held
  }
}
close $handle
puts "eco: wires of $held nets held aside in $held_wires"

# Give the router the route hook's layer capacities
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M4 0.15

# Start the incremental global route
# It starts ahead of the repair, so every net the repair touches is routed
# again at its end.
set start [clock seconds]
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

# Mark the zones around the new and moved cells
set margin [expr { round($::env(ECO_ZONE_MARGIN) * [$block getDbUnitsPerMicron]) }]
set ::env(ECO_ZONES) $::env(RESULTS_DIR)/5_3_eco_zones.txt
set handle [open $::env(ECO_ZONES) w]
foreach name [dict keys $movable] {
  set box [[$block findInst $name] getBBox]
  puts $handle "[expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }]\
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]"
}
close $handle

# Find the changed nets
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
puts "eco: [dict size $changed_nets] nets changed"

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

# Give the unchanged nets their wires back
# Only after the incremental global route: at its end the global router
# destroys the wire of every net that the repair touched, even one that the
# repair left as it was. Restored before it, 298 unchanged nets of route 5
# lost their wires there (run 12 in runs/eco_stage.rst).
set restored [read_wires $block $held_wires $changed_nets]
puts "eco: wires of $restored unchanged nets restored"
set bare 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && ![dict exists $changed_nets [$net getName]]
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    if { $bare < 10 } {
      puts "eco:   unchanged net [$net getName] has no wire"
    }
    incr bare
  }
}
if { $bare > 0 } {
  error "eco: $bare unchanged nets have no wire after the restore"
}

# Release the nets that pass close to the new and moved cells
# They are routed with the changed nets and guided over their pins, since
# their guides in the database and in route.guide failed DRT-0218 in runs
# 17 and 18.
set start [clock seconds]
set released [dict create]
foreach name [release_zone_nets $block $::env(ECO_ZONES) $::env(ECO_ZONE_LAYERS) $changed_nets] {
  dict set released $name 1
  dict set changed_nets $name 1
}
puts "eco: [dict size $released] nets near the new and moved cells released in [expr { [clock seconds] - $start }] s"

# Route the changed nets in detail in a session of their own
# The router there holds every other net as fixed special wires
# (flow/eco_route.tcl), and this session builds the wires that it wrote.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set ::env(ECO_DEF) $::env(RESULTS_DIR)/5_3_eco_unrouted.def
set ::env(ECO_GUIDES) $::env(RESULTS_DIR)/5_3_eco.guide
set ::env(ECO_NETS) $::env(RESULTS_DIR)/5_3_eco_nets.txt
set ::env(ECO_WIRES) $::env(RESULTS_DIR)/5_3_eco_wires.txt
set ::env(ECO_ROUTE_ARGS) $route_args
set start [clock seconds]
write_def $::env(ECO_DEF)
write_guides $::env(RESULTS_DIR)/5_3_eco_global.guide
set kept [merge_guides $block $::env(RESULTS_DIR)/5_3_eco_global.guide $::env(RESULTS_DIR)/route.guide \
  $::env(ECO_GUIDES) $changed_nets $released]
puts "eco: guides of $kept unchanged nets taken from the detailed route's guides"
set guided [add_pin_guides $block $::env(ECO_GUIDES) [dict keys $changed_nets] $::env(ECO_GUIDE_LAYERS)]
puts "eco: [llength $guided] nets without a global route guided over their pins, such as\
  [join [lrange $guided 0 9] {, }]"
set handle [open $::env(ECO_NETS) w]
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    puts $handle $name
  }
}
close $handle
file delete -force $::env(ECO_WIRES)
set route_log $::env(LOG_DIR)/5_3_eco_route.log
if { [catch { exec openroad -exit -no_splash -threads $::env(NUM_CORES) \
                [file join $::eco_dir eco_route.tcl] >& $route_log } message] } {
  error "eco: the detailed route of the changed nets failed (log $route_log): $message"
}
set routed [read_wires $block $::env(ECO_WIRES)]
puts "eco: detailed route of $routed changed nets in [expr { [clock seconds] - $start }] s"
set handle [open $route_log]
foreach line [split [read $handle] "\n"] {
  if { [string match "eco_route:*" $line] || [string match "*DRT-0199*" $line] } {
    puts $line
  }
}
close $handle

# Check the routing
if { ![design_is_routed] } {
  error "eco: unrouted nets after the detailed route"
}

extract_corners 5_3_eco_after
source $::env(FLOW_CONSTRAINTS_TCL)
set_propagated_clock [all_clocks]
report_figures after
global_connect
