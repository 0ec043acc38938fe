# Port clock, slew and hold swaps of the repair before fill, chosen in a
# session of their own

# The repair before fill (flow/route_repair.tcl) runs this script in a new
# OpenROAD process after flow/route_repair_swaps.tcl. It reads the routed
# database as the fill step does, applies the setup swaps of
# ROUTE_REPAIR_SWAPS, extracts, and runs the port clock, slew and hold passes
# of flow/route_repair_vt.tcl. It writes their swaps to ROUTE_REPAIR_VT_SWAPS
# in the order made, one line a swap: name, old master, new master, kind.
# Its database is never written, since extraction orders the block's wires.
#
# Inputs (environment): the flow's variables of the fill step, and
# ROUTE_REPAIR_SWAPS, ROUTE_REPAIR_VT_SWAPS, ROUTE_REPAIR_SETUP_MARGIN,
# ROUTE_REPAIR_PORT_MARGIN, ROUTE_REPAIR_PORT_CANDIDATES and
# ROUTE_REPAIR_THREADS. The session starts at one thread (see
# flow/route_repair.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir eco_procs.tcl]
source [file join $script_dir route_repair_vt.tcl]

foreach variable {ROUTE_REPAIR_SWAPS ROUTE_REPAIR_VT_SWAPS ROUTE_REPAIR_SETUP_MARGIN ROUTE_REPAIR_PORT_MARGIN
                  ROUTE_REPAIR_PORT_CANDIDATES ROUTE_REPAIR_THREADS} {
  if { ![info exists ::env($variable)] } {
    error "route_repair_passes: $variable is not set"
  }
}

load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
apply_swaps $block [read_swaps $::env(ROUTE_REPAIR_SWAPS)]

# Extract, then read the constraints again at the extracted clock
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
set handle [open $::env(ROUTE_REPAIR_VT_SWAPS) w]
foreach swap $vt_swaps {
  puts $handle $swap
}
close $handle
puts "route_repair_passes: [llength $vt_swaps] port clock, slew and hold swaps in\
  [expr { [clock seconds] - $start }] s, written to $::env(ROUTE_REPAIR_VT_SWAPS)"
report_figures "route repair, after"
