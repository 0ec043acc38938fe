# Back-end and sign-off targets

HANDOFF_DIR = $(abspath $(FLOW_BUILD))/handoff
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_OUT ?= build/signoff/rance_egr
SLVT_LIMIT ?= 28

.PHONY: cts route route-resume final gds handoff handoff-trial signoff clock-report ring-slack layer-rc slvt-share check-final bench-figures

# Free the HB delay cells from the clock tree on
# They fall under the *xp* pattern of the synthesis and placement list. On
# route 3's placement, hold repair after the tree then left 2,709 hold cells
# in place of 4,562, most of them on the return input ports along the south
# edge, where detailed routing stalled.
BACKEND_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* B*xp*_ASAP7* C*xp*_ASAP7* D*xp*_ASAP7* F*xp*_ASAP7* \
	HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* S*xp*_ASAP7* T*xp*_ASAP7* \
	X*xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_BACKEND = $(ORFS) DONT_USE_CELLS='$(BACKEND_DONT_USE)'

cts: place
	$(ORFS_BACKEND) cts

# Route with the jemalloc allocator
# With glibc's allocator the detailed router kept what its workers had freed.
# Route 4 held 40.2 GB after its first iteration at 10 threads and peaked at
# 45.7 GB of the machine's 47 GB. With jemalloc the same iteration ended
# holding 4.6 GB, so only the workers' own peaks remain.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ALLOCATOR = test -f $(JEMALLOC) || { echo "route: FAIL: $(JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; }

route: cts
	@$(ROUTE_ALLOCATOR)
	LD_PRELOAD=$(JEMALLOC) $(ORFS_BACKEND) route

# Go on with a detailed route that ended before the router did, from the last
# database that the router saved (flow/route_resume.tcl). Then make route.
route-resume: kit
	@$(ROUTE_ALLOCATOR)
	LD_PRELOAD=$(JEMALLOC) $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume

final: route
	$(ORFS_BACKEND) finish

gds: final

# Views for the next level from the existing final database
# Each corner has a session of its own. With both loaded, the fast timing
# model would get the slow clock-to-output delays. The target never runs the
# flow, so a missing database stops it.
HANDOFF_SOURCE ?= the final database of $(FLOW_BUILD)

handoff: kit
	@for file in $(FINAL_ODB) $(FLOW_RESULTS)/6_final.gds; do \
		if [ ! -f $$file ]; then echo "handoff: FAIL: $$file is missing, build it with make final"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_slow \
		CORNERS=slow HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(FINAL_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_fast \
		CORNERS=fast HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(FINAL_ODB)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/rance_egr.gds
	cp flow/pin_order.csv flow/tech_setup.sh signoff/rance_egr.limits.toml $(HANDOFF_DIR)/
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --database $(FINAL_ODB) --source "$(HANDOFF_SOURCE)"

# Read the hand-off set as the next level would, one session a corner
# The model trial places the abstract in a top of its own and times it with
# the timing model, the flat trial times the netlist with its parasitics.
# PYTHON_EXE is the Python that has the klayout module.
TRIAL_DIR = $(abspath $(FLOW_BUILD))/handoff_trial

handoff-trial:
	@if [ ! -f $(HANDOFF_DIR)/README ]; then echo "handoff-trial: FAIL: no hand-off set in $(HANDOFF_DIR)"; exit 1; fi
	$(PYTHON_EXE) scripts/gds_cells.py $(HANDOFF_DIR)/rance_egr.gds
	@set -o pipefail; mkdir -p $(TRIAL_DIR); for corner in slow fast; do for flat in 0 1; do \
		echo "handoff-trial: $$corner corner, flat $$flat"; \
		HANDOFF_DIR=$(HANDOFF_DIR) TRIAL_DIR=$(TRIAL_DIR)/$$corner TRIAL_CORNER=$$corner TRIAL_FLAT=$$flat \
			openroad -exit -no_splash -threads $(NUM_CORES) scripts/handoff_trial.tcl \
			| tee $(TRIAL_DIR)/trial_$${corner}_$$flat.log | grep '^trial:' || exit 1; \
	done; done

# Clock tree figures on the final database
clock-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
		CLOCK_REPORT_ODB=$(FINAL_ODB) CLOCK_REPORT_SDC=$(FLOW_RESULTS)/6_final.sdc \
		CLOCK_REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef

# Write and read slack of the ring macros on the final database
# RING_REPORT_ODB and RING_REPORT_SDC name an earlier stage's files; without
# RING_REPORT_SPEF the wires are estimated from the placement.
RING_REPORT_ODB ?= 6_final.odb
RING_REPORT_SDC ?= 6_final.sdc
RING_REPORT_SPEF ?= $(if $(filter 6_final.odb,$(RING_REPORT_ODB)),$(FLOW_RESULTS)/6_final.spef)
ring-slack:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ring_slack_report.tcl RUN_LOG_NAME_STEM=ring_slack \
		RING_REPORT_ODB=$(RING_REPORT_ODB) RING_REPORT_SDC=$(RING_REPORT_SDC) \
		$(if $(RING_REPORT_SPEF),RING_REPORT_SPEF=$(RING_REPORT_SPEF))

# Fit the layer RC of the parasitic estimates to an extracted route
# The fit is written to build/layer_rc.tcl for comparison with the platform's
# values and is not read by the flow. LAYER_RC_RUN names the route in it, and
# LAYER_RC_SPEF an extraction of the routed database.
LAYER_RC_ODB ?= $(FLOW_RESULTS)/5_2_route.odb
layer-rc:
	@if [ -z "$(LAYER_RC_RUN)" ]; then echo "layer-rc: FAIL: name the route in LAYER_RC_RUN"; exit 1; fi
	@if [ -z "$(LAYER_RC_SPEF)" ]; then echo "layer-rc: FAIL: name the extracted SPEF in LAYER_RC_SPEF"; exit 1; fi
	openroad -python -exit -no_splash scripts/fit_layer_rc.py $(LAYER_RC_ODB) $(LAYER_RC_SPEF) \
		--output $(abspath $(FLOW_BUILD))/layer_rc.tcl --run "$(LAYER_RC_RUN)"

slvt-share:
	SLVT_ARGS="$(FINAL_ODB) --limit $(SLVT_LIMIT)" openroad -python -exit -no_splash scripts/slvt_share.py

check-final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
		RUN_LOG_NAME_STEM=check_floorplan_final CHECK_ODB=$(FINAL_ODB)

bench-figures:
	$(PYTHON) scripts/check_bench_figures.py $(SIGNOFF_OUT)/report.json

# Sign-off from the sources to GDS, then every project check
# Each check runs even when an earlier one fails, and the target fails at the
# end if any did.
SIGNOFF_CHECKS = \
	"signoff|signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)" \
	"fourstate|$(MAKE) --no-print-directory fourstate" \
	"scan-sim|$(MAKE) --no-print-directory scan-sim" \
	"slvt-share|$(MAKE) --no-print-directory slvt-share" \
	"check-final|$(MAKE) --no-print-directory check-final" \
	"bench-figures|$(MAKE) --no-print-directory bench-figures"

signoff: final
	@failed=""; \
	for entry in $(SIGNOFF_CHECKS); do \
		name=$${entry%%|*}; \
		echo "signoff: running $$name"; \
		if bash -c "$${entry#*|}"; then echo "signoff: $$name: PASS"; \
		else echo "signoff: $$name: FAIL"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"
