# Detailed route of the ECO's changed nets, in a session of its own

# The ECO stage (flow/eco.tcl) writes the repaired block as DEF with the
# changed nets unrouted, their global routes as guides and their names, and
# runs this script in a new OpenROAD process. The installed detailed router
# runs its passes over every net of a routed block, which for this block costs
# as much as a whole route (4 hours or more). Here every other routed net is
# held as a special net, its wires turned into special wires, so that the
# router sees them as fixed shapes and routes only the changed nets. The
# session starts from the DEF, not from the database. The wires of the nets it routes are written
# to a text file that the stage reads back into its block.
#
# Inputs (environment): ECO_DEF, ECO_GUIDES, ECO_NETS, ECO_WIRES,
# ECO_ROUTE_ARGS (the detailed router's arguments, a Tcl list), TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER.

source [file join [file dirname [info script]] eco_procs.tcl]

foreach variable {ECO_DEF ECO_GUIDES ECO_NETS ECO_WIRES ECO_ROUTE_ARGS TECH_LEF SC_LEF
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![info exists ::env($variable)] } {
    error "eco_route: $variable is not set"
  }
}

# Read the libraries and the block
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Read the names of the nets to route
set handle [open $::env(ECO_NETS)]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  if { $name == "" } {
    continue
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "eco_route: no net $name in $::env(ECO_DEF)"
  }
  if { [$net getWire] != "NULL" } {
    error "eco_route: changed net $name still has wires"
  }
  dict set changed $name 1
}
close $handle
if { [dict size $changed] == 0 } {
  error "eco_route: no changed nets in $::env(ECO_NETS)"
}

# Read the global routes
read_guides $::env(ECO_GUIDES)

# Hold every other routed net as a special net
set start [clock seconds]
set held 0
set shapes 0
set unrouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    # A net with pins on two or more instances or ports needs wires
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr shapes [hold_as_special $net [wire_shapes $net]]
  incr held
}
if { [llength $unrouted] } {
  error "eco_route: [llength $unrouted] nets outside the change are unrouted, such as [lrange $unrouted 0 4]"
}
puts "eco_route: $held nets held as special nets with $shapes shapes in [expr { [clock seconds] - $start }] s,\
  [dict size $changed] nets to route"

# Route the changed nets
set missing {}
dict for {name value} $changed {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  error "eco_route: [llength $missing] changed nets have no global route in $::env(ECO_GUIDES),\
    such as [lrange $missing 0 4]"
}

# The signal layers, as in the flow's route; without them the router took a
# net of the 283-net trial up to M9 and the pad layer (runs/eco_stage.rst)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set start [clock seconds]
detailed_route {*}$::env(ECO_ROUTE_ARGS)
puts "eco_route: detailed route in [expr { [clock seconds] - $start }] s"

# Write the wires of the routed nets
set handle [open $::env(ECO_WIRES) w]
set written 0
dict for {name value} $changed {
  set net [$block findNet $name]
  if { [$net getWire] == "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      close $handle
      error "eco_route: net $name has no wires after the detailed route"
    }
    continue
  }
  write_wire $handle $net
  incr written
}
close $handle
puts "eco_route: wires of $written nets written to $::env(ECO_WIRES)"
