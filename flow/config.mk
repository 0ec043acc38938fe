# Rance-EGR flow settings

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export KIT_DIR ?= $(PROJECT_DIR)/build/kit

# Design
export DESIGN_NAME = rance_egr
export DESIGN_NICKNAME = rance_egr
export PLATFORM = asap7

# Released memory macros from the kit set-up
include $(KIT_DIR)/macros.mk
export ADDITIONAL_LEFS = $(KIT_MACRO_LEFS)
export ADDITIONAL_LIBS = $(KIT_MACRO_LIBS)

# Sources and constraints
export RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/rance_egr_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/rance_egr_shift.sdc

# Synthesis at the slow corner
# LVT comes first, so flops, clock buffers and ties are LVT. RVT stays for the
# port drivers and hold buffers, and SLVT only where repair needs it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0

# Outline
# The core height is the ring stack (2 x 46.8 um) with halos and a band of
# about 16 um above and below it: 482 rows of 0.270 um. The netlist with scan
# flops holds 13,032 um2 of cells and 26,242 um2 of macros, so 52% starting
# utilization needs 75,528 um2 of core: 10,748 sites of 0.054 um.
export CORE_AREA = 1.080 1.080 581.472 131.220
export DIE_AREA = 0 0 582.552 132.300

# Floorplan, macros, pins and power grid
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/constraints_hook.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_R
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.60
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/constraints_hook.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/constraints_hook.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_hook.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_hook.tcl

# Blockages lifted and scan chains stitched by location before detailed
# placement, and flops kept out of the cell-table columns after it
export SCAN_STITCH_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_post_hook.tcl

# Clock tree, repair, routing and the final database
include $(PROJECT_DIR)/flow/backend.mk
