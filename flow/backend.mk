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
# Routing runs to the router's own end. Route 4 took 48 and 61 minutes for
# its first two iterations at 10 threads (63,672 and then 16,236 violations).
# Its workers peaked at 40.7 GB even with the allocator that make route sets,
# so nothing large can run beside the step. Antennas are repaired after global
# routing.
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1
# The router saves its database after each iteration (flow/route_detail_hook.tcl),
# and flow/route_resume.tcl goes on from the last one.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_detail_hook.tcl

# Repair on extracted parasitics before fill
# Route 7 met setup by 40.1 ps and hold by 10.0 ps on its global-route
# parasitics, and missed them by 45.6 and 15.2 ps once extracted. The stage
# (flow/route_repair.tcl) extracts the routed block and swaps threshold
# voltages, which changes no place and no wire: faster cells on failing setup
# paths until setup meets the margin, clock buffers of port registers that
# lie beyond the port window (narrower by the port margin, in ps), faster
# drivers of pins over their slew limit, and slower cells on failing hold
# paths.
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/route_repair.tcl
export ROUTE_REPAIR_SETUP_MARGIN = 10
export ROUTE_REPAIR_PORT_MARGIN = 8
export ROUTE_REPAIR_PORT_CANDIDATES = 6
# OpenSTA crashed seeding arrivals in a first timing at 4, 8 and 12 threads,
# so first timings run at one thread and the swaps at these (flow/route_repair.tcl)
export ROUTE_REPAIR_THREADS = 4

# Final database and GDS
# The register file stubs have no layout, so the merge must let them pass.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_hook.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
