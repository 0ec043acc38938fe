# Detailed route set-up

# Save the routed database after each iteration
# Detailed routing of the block takes longer than a working session, and the
# router writes nothing before its end. With these two settings it writes
# drt_iter<N>.odb after each iteration that leaves violations, so that an
# interrupted route can go on from its last iteration
# (flow/route_resume.tcl). The router reads the routes of such a database
# as its start and repairs their violations.
set snapshot_dir $::env(RESULTS_DIR)/drt_snapshots
file mkdir $snapshot_dir
detailed_route_debug -snapshot_dir $snapshot_dir
set_debug_level DRT snapshot 1
