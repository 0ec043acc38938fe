# Rance-EGR flow settings after placement

# Corners
# Repair and reports time SS and FF together. The memory views are typical
# only, so both corners read the same macro Liberty files.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Reports
export SKIP_REPORT_METRICS = 1

# Constraints of the repairs after placement
export FLOW_CONSTRAINTS_TCL = $(PROJECT_DIR)/flow/flow_constraints.tcl

# Clock tree
# The tree is built for the registers alone. The hooks take the macro clock
# pins off before the build and hang them on the tree afterwards, the ring
# macros early by the specification's offset.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_hook.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export CLOCK_REPORT_TCL = $(PROJECT_DIR)/scripts/clock_report.tcl
export RING_OFFSET_FF = 20
# The offset is taken from the mean clock of the broadcast's launching
# registers, the return input data registers.
export RING_OFFSET_REFERENCE = u_ret_in.g_channel*.data*/CLK
export CLOCK_BALANCE_TCL = $(PROJECT_DIR)/flow/clock_balance.tcl

# Timing repair after the tree
# The stock repair runs before the port budgets can follow the tree, so the
# post-tree hook repairs once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SETUP_REPAIR_ITERATIONS = 300

# Global route
# Global route stops on overflow, so detailed routing never starts from a
# congested guide.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_hook.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_post_hook.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export GENERATE_ARTIFACTS_ON_FAILURE = 0

# Detailed route and fill
# Routing runs to the router's own end, so that the ECO stage starts from a
# finished route. Route 4 took 48 and 61 minutes for its first two iterations
# at 10 threads (63,672 and then 16,236 violations). Its workers peaked at
# 40.7 GB even with the allocator that make route sets, so nothing large can
# run beside the step. Antennas are repaired after global routing.
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1
# The router saves its database after each iteration (flow/route_detail_hook.tcl),
# and flow/route_resume.tcl goes on from the last one.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_detail_hook.tcl

# Repair the routed database on extracted parasitics before fill
# Repaired nets carry no extracted parasitics until the stage extracts again,
# so both margins are kept at 10 ps. The changed nets are routed in a session
# of their own with every other net held fixed (flow/eco_route.tcl).
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/eco.tcl
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
# Input ports that drive a cell other than a buffer get this port buffer.
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R
# A ring macro whose write side misses setup takes its clock later by up to
# ECO_RING_DELAY_STAGES delay cells after its clock buffer, while its write
# data pins keep 20 ps of hold (the hold margin and 10 ps for the change that
# the next extraction brings). The stages are chosen in a session of their
# own (flow/eco_ring.tcl); 0 turns the step off. Each stage delays the clock
# by at least 43 ps at SS and at most 36 ps at FF (route 5: 43 to 57 and 17
# to 36 ps a stage).
export ECO_RING_DELAY_CELL = HB4xp67_ASAP7_75t_L
export ECO_RING_DELAY_STAGES = 6
export ECO_RING_HOLD_MARGIN = 20
export ECO_RING_STAGE_SETUP = 43
export ECO_RING_STAGE_HOLD = 36
# The changed nets are routed with the other nets held fixed, so violations
# that only a fixed net could clear stay after a few iterations.
export ECO_ROUTE_END_ITERATION = 20
# Layers of the guide of a changed net that the global router left unrouted
export ECO_GUIDE_LAYERS = M1 M2 M3 M4 M5
# Nets with wires on these layers within this distance (um) of a new or
# moved cell are routed again with the changed nets.
export ECO_ZONE_LAYERS = M1 M2 M3
export ECO_ZONE_MARGIN = 0.3

# Final database and GDS
# The register file stubs have no layout, so the merge must let them pass.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_hook.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
