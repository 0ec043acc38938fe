# Ring macro clock stages of the ECO, chosen in a session of their own

# The ECO stage (flow/eco.tcl) runs this script in a new OpenROAD process
# before it changes anything. It reads the routed database as the stage
# does, extracts it, and writes for each ring macro whose write side misses
# setup the number of delay stages that its clock should take, with the
# slacks they were chosen from. The stage inserts them in its own block
# before its extraction, as it inserts the port buffers. Route 5's runs of
# the stage that timed the macros and inserted stages in the repairing
# session itself crashed later in that session (runs/eco_stage.rst).
#
# Inputs (environment): the flow's variables of the fill step, and
# ECO_RING_FILE (the file to write), ECO_SETUP_MARGIN, ECO_RING_HOLD_MARGIN,
# ECO_RING_DELAY_STAGES, ECO_RING_STAGE_SETUP, ECO_RING_STAGE_HOLD.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

foreach variable {ECO_RING_FILE ECO_SETUP_MARGIN ECO_RING_HOLD_MARGIN ECO_RING_DELAY_STAGES
                  ECO_RING_STAGE_SETUP ECO_RING_STAGE_HOLD} {
  if { ![info exists ::env($variable)] } {
    error "eco_ring: $variable is not set"
  }
}

load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS_TCL)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_corners 5_3_eco_ring
# The port budgets stand at the extracted mean register clock, as in eco.tcl
source $::env(FLOW_CONSTRAINTS_TCL)
set_propagated_clock [all_clocks]

set handle [open $::env(ECO_RING_FILE) w]
set count 0
foreach entry [ring_stage_counts $::env(ECO_SETUP_MARGIN) $::env(ECO_RING_HOLD_MARGIN) \
                 $::env(ECO_RING_DELAY_STAGES) $::env(ECO_RING_STAGE_SETUP) $::env(ECO_RING_STAGE_HOLD)] {
  puts $handle $entry
  lassign $entry name stages write_setup data_hold read_setup
  puts [format "eco_ring: %s: %d stages, write setup %.1f ps, write data hold %.1f ps, read setup %.1f ps" \
          $name $stages $write_setup $data_hold $read_setup]
  incr count
}
close $handle
puts "eco_ring: $count ring macros miss write setup, stages written to $::env(ECO_RING_FILE)"
