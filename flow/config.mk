DESIGN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(DESIGN_DIR)/..)

# DESIGN
export DESIGN_NAME = zuera_rg
export DESIGN_NICKNAME = zuera_rg
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/zuera_rg.v
export SDC_FILE ?= $(PROJECT_DIR)/build/synth/zuera_rg.sdc

# LIBRARIES
# Flops and the clock tree are LVT, bulk logic RVT, and repair may take SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline and the VDD_SW region are frozen figures, so that pins, bumps and macro columns stay
# where release 1.2 has them. flow/floorplan.tcl draws the L inside the starting box below, and the
# floorplan check judges the utilization that results.
export DIE_WIDTH = 200.88
export DIE_HEIGHT = 182.52
export NOTCH_WIDTH = 109.62
export NOTCH_HEIGHT = 100.44
export SWITCHED_WIDTH = 37.26
export SWITCHED_HEIGHT = 37.80
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0.054 0.27 200.826 182.25
export LINK_BAND = 12
export BANK_CHANNEL = 10
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/keep.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(DESIGN_DIR)/taps.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SPARES
# Bank 3's channel holds more logic than it has room for, so the spare grid keeps out of it.
export SPARE_CLOSED_CHANNEL = u_bank3.u_window_ram.u_macro u_bank3.u_closed_ram.u_macro

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/region_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/region_buffers.tcl
export TNS_END_PERCENT = 100
# Sign-off's extraction read at most 1.5 ps less setup slack and 2.8 ps less hold slack than the
# flow's on the worst thousand endpoints of the R4 layout (make parasitics-gap), so both margins
# cover that.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# CLOCK TREE
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/parasitics.tcl
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)

# ROUTING
# Setup and hold are repaired again on the global routes, with the margins above.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route.tcl
