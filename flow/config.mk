# ORFS design settings for cloister_srp
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_PATH = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = cloister_srp
export DESIGN_NICKNAME = cloister_srp
export PLATFORM = asap7

# Design sources
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(wildcard $(RTL_DIR)/srp_pkg.sv) $(filter-out %/srp_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func_1250.sdc
export CLOISTER_SDC = $(SDC_FILE)

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_PATH)/lef/fakeram_256x64.lef $(PLATFORM_PATH)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_PATH)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_PATH)/lib/NLDM/fakeram_256x128.lib

# Libraries and corners
# LVT comes first, so it gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and ABC's default flow leave the 8x8 multipliers well short of the clock.
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 800
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# The outline was fixed at RTL freeze from the first synthesis at 54% utilization and a 1.6:1 core with a
# 2 um margin. Later RTL changes move the synthesized area, so the outline is given as coordinates.
export DIE_AREA = 0 0 219.333 138.583
export CORE_AREA = 2.052 2.160 217.296 136.350
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
# Release 1.2 keeps the pins of release 1.1: pins.tcl places them from the start that sign-off's
# [frozen] check compares against, and pins_check.tcl fails the stage if the pin placer moved any.
export CLOISTER_PINS_DEF = $(PROJECT_DIR)/signoff/start/cloister_srp_1_1_pins.def
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins_check.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
# Rows stop 1 um short of the SRAMs' sides and 2 um below their tops. That keeps the channels' port
# registers and the SRAMs' hold buffers right at the pins.
export MACRO_PLACE_HALO = 1 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
# Scan port of the chain that crosses from clk_csr to clk, fixed by release 1.2's timing models
export SCAN_CROSSING_PORT = 4
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/repair_placed.tcl

# Clock tree, routing and final stages
# Their settings are hashed with their own stage, so a change there keeps the placed database.
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
include $(PROJECT_DIR)/flow/final.mk
