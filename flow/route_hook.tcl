# Global route set-up

# Read the constraints with the tree in place
# The step gets an SDC that OpenSTA wrote back without the derates, and the
# port budgets must follow the built tree.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS_TCL)

# Estimate clock wires on M5 until the routes exist
set_wire_rc -clock -layer M5

# Give M6 all of its tracks
# Over the ring stacks M6 is the only horizontal layer, and the broadcast
# crosses a macro column on it where it turns into a port's channel. No cell
# pin is on M6, and global routing already takes the tracks under the power
# straps' vias off, so the stock reserve is not needed. With 10% kept back,
# global routing of clock tree 4 still overflowed by one track a gcell along
# the east macros of port 1 after 18 iterations.
set_global_routing_layer_adjustment M6 0.0

# Give M4 more of its tracks
# With M6 at full capacity, 19 tracks still overflowed on M2, M4 and M6 at
# the corners where the south and north bands meet those macros. M4 carries
# no cell pin either, so it keeps back 15% in place of the stock 25%.
set_global_routing_layer_adjustment M4 0.15

# Repair setup with a margin on global-route parasitics
# Route 1's worst path (return channel 3 to port 0's beat 3 macro) read
# -148.9 ps on global-route parasitics and -240.6 ps extracted, 92 ps worse,
# most of it on two stages that detoured around the crowded south band.
# Spread return pins took that crowding away in route 2, so the repair after
# global routing aims 40 ps above zero, not the whole 92 ps.
set ::env(SETUP_SLACK_MARGIN) 40

# Repair hold and slew with margins on global-route parasitics
# Extraction took route 8's worst hold at FF from +10.0 ps on global-route
# parasitics to -12.8 ps, and left 180 pins over the slew limit that the
# global-route figures had met. The repairs of this step and of the second
# repair (flow/route_post_hook.tcl) therefore aim 15 ps above zero for hold
# and 20% below the slew limit. At 20 ps the hold repair found 11,335
# endpoints below the margin and stalled on one that setup held 0.2 ps short,
# trying it once for every endpoint, about an hour. Route 10, at the tree's
# 10 ps and with route 9's tree, ended 0.3 ps short at FF.
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 20
