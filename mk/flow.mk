# Implementation flow targets

FLOW_BUILD ?= build
NUM_CORES ?= 8
RTL_DIR ?= $(CURDIR)/rtl
PLACE_STEP ?= 3_4_place_resized

KIT_DIR = $(abspath $(FLOW_BUILD))/kit
FLOW_WORK = $(abspath $(FLOW_BUILD))/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rance_egr/base

# The platform sets its own dont-use list after the design settings, so the
# list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) KIT_DIR=$(KIT_DIR) RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: kit synth floorplan place ci-flow check-macros check-placed scan-enable-trial check-scan-enable check-floorplan power-sources pin-order

kit: $(KIT_DIR)/macros.mk

$(KIT_DIR)/macros.mk: flow/tech_setup.sh
	flow/tech_setup.sh $(KIT_DIR)

# Check the synthesized netlist for withdrawn shapes
CHECK_MACROS = KIT_DIR=$(KIT_DIR) NETLIST=$(FLOW_RESULTS)/1_2_yosys.v TOP=rance_egr \
	openroad -exit -no_init -no_splash scripts/check_netlist_macros.tcl

# Check constraints, macros and supplies on the placed database, in each mode
CHECK_PLACED = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
	CHECK_ODB=$(FLOW_RESULTS)/$(PLACE_STEP).odb

# Repair scan enable on the placed database as the steps after the tree will,
# and check that it is timed on both clocks in the shift mode
SCAN_ENABLE_ODB ?= $(FLOW_WORK)/scan_enable/repaired.odb
SCAN_ENABLE_SDC ?= $(CURDIR)/constraints/rance_egr_shift.sdc
SCAN_ENABLE_LOG ?= check_scan_enable
SCAN_ENABLE_TRIAL = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable_trial.tcl RUN_LOG_NAME_STEM=scan_enable_trial \
	CHECK_ODB=$(FLOW_RESULTS)/$(PLACE_STEP).odb SCAN_ENABLE_ODB=$(SCAN_ENABLE_ODB)
CHECK_SCAN_ENABLE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_enable.tcl RUN_LOG_NAME_STEM=$(SCAN_ENABLE_LOG) \
	CHECK_ODB=$(SCAN_ENABLE_ODB) CHECK_SDC=$(SCAN_ENABLE_SDC)

# Check the floorplan and scan targets on the placed database
CHECK_FLOORPLAN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(FLOW_RESULTS)/$(PLACE_STEP).odb

synth: kit
	@mkdir -p $(FLOW_WORK)
	$(ORFS) synth
	$(CHECK_MACROS)

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) $(PLACE_STEP)

check-macros:
	$(CHECK_MACROS)

check-placed:
	$(CHECK_PLACED) RUN_LOG_NAME_STEM=check_placed_func CHECK_SDC=$(CURDIR)/constraints/rance_egr_func.sdc
	$(CHECK_PLACED) RUN_LOG_NAME_STEM=check_placed_shift CHECK_SDC=$(CURDIR)/constraints/rance_egr_shift.sdc

scan-enable-trial:
	$(SCAN_ENABLE_TRIAL)

check-scan-enable:
	$(CHECK_SCAN_ENABLE)

check-floorplan:
	$(CHECK_FLOORPLAN)

ci-flow: place
	$(CHECK_MACROS)
	$(CHECK_PLACED) RUN_LOG_NAME_STEM=check_placed_func CHECK_SDC=$(CURDIR)/constraints/rance_egr_func.sdc
	$(CHECK_PLACED) RUN_LOG_NAME_STEM=check_placed_shift CHECK_SDC=$(CURDIR)/constraints/rance_egr_shift.sdc
	$(SCAN_ENABLE_TRIAL)
	$(CHECK_SCAN_ENABLE)
	tests/test_check_scan_enable.sh
	$(CHECK_FLOORPLAN)
	tests/test_macro_kit.sh
	tests/test_route_repair_parse.sh
	tests/test_check_floorplan.sh $(FLOW_RESULTS)/$(PLACE_STEP).odb

# Write the bump feed points of the floorplan's grid into the sign-off configuration
# Everything after the marker line of signoff/rance_egr.toml is replaced.
POWER_MARKER = \# Feed points, written by make power-sources from scripts/power_sources.tcl
power-sources: floorplan
	POWER_ODB=$(FLOW_RESULTS)/2_floorplan.odb POWER_ROW_PHASE=40 POWER_TOML=$(FLOW_WORK)/power_sources.toml \
		openroad -exit -no_init -no_splash scripts/power_sources.tcl
	sed -i '\%^$(POWER_MARKER)$$%,$$d' $(SIGNOFF_CONFIG)
	echo '$(POWER_MARKER)' >> $(SIGNOFF_CONFIG)
	cat $(FLOW_WORK)/power_sources.toml >> $(SIGNOFF_CONFIG)

# Write the pin order file from a database whose pins the floorplan placed
# The core clock moves from the west edge to the middle of the south edge,
# into the gap between the pins of return channels 1 and 2.
PIN_ORDER_MOVES ?= clk:south:M5:291.276
pin-order:
	@if [ ! -f "$(PIN_ORDER_ODB)" ]; then echo "pin-order: FAIL: no database, name one with PIN_ORDER_ODB"; exit 1; fi
	openroad -python -exit -no_splash scripts/pin_order.py $(PIN_ORDER_ODB) flow/pin_order.csv \
		--source "$(PIN_ORDER_SOURCE)" $(addprefix --move ,$(PIN_ORDER_MOVES))
