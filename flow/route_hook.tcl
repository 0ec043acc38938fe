# Global route set-up

# Read the constraints with the tree in place
# The step gets an SDC that OpenSTA wrote back without the derates, and the
# port budgets must follow the built tree.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS_TCL)

# Estimate clock wires on M5 until the routes exist
set_wire_rc -clock -layer M5

# Give M6 more of its tracks
# Over the ring stacks M6 is the only horizontal layer, and the broadcast
# crosses a macro column on it where it turns into a port's channel. No cell
# pin lies under a macro, so the stock reserve for pin access is not needed
# there.
set_global_routing_layer_adjustment M6 0.10
