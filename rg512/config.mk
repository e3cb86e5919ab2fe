DESIGN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(DESIGN_DIR)/..)
STAGE_DIR := $(PROJECT_DIR)/flow

# DESIGN
export DESIGN_NAME = zuera_rg
export DESIGN_NICKNAME = zuera_rg
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/rg512/synth/zuera_rg.v
export SDC_FILE ?= $(PROJECT_DIR)/build/rg512/synth/zuera_rg.sdc

# LIBRARIES
# Flops and the clock tree are LVT, bulk logic RVT, and repair may take SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# A rectangle for the south edge of the third chip. Six columns and three rows of bump sites at
# 50 um pitch from (13.75, 12.5) um, each 16 um pad inside the rows' box and centred on the M9 strap
# phase, set the width. The height is the fewest whole rows in which the first placed netlist,
# spares apart, fills at most 52 %, and it leaves 45 um of rows north of the macro groups.
export DIE_WIDTH = 271.836
export DIE_HEIGHT = 128.25
export SWITCHED_WIDTH = 37.26
export SWITCHED_HEIGHT = 37.80
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0.054 0.27 271.782 127.98
export BUMP_ORIGIN = 13.75 12.5
export BUMP_PITCH = 50
export BUMP_COLUMNS = 6
export BUMP_ROWS = 3
export BUMP_PAD = 16
# With VDD_SW on the origin site, an even square, VSS takes the odd squares: 9 sites against VDD's 8.
export BUMP_VSS_PARITY = 1
export BANK_CHANNEL = 10
# West edge of each two-bank group. Both stand on the south edge 21 strap pitches (113.4 um) apart,
# so that the columns of both groups take the same places on the 5.4 um pitch. Those places keep
# every V6 cut of the macros' grids 45 nm or more from those of the core grid, with about 0.5 um to
# spare either way. With both groups 1.5 um further west, 556 pairs of cuts stood 3 nm apart.
export WEST_GROUP_X = 68.312
export EAST_GROUP_X = 181.712
export NORTH_BAND = 45
export PRE_FLOORPLAN_TCL = $(STAGE_DIR)/keep.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(STAGE_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(STAGE_DIR)/taps.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SPARES
# Groups on a 12 um grid. A grid point on a macro moves to the nearest free place within the pitch,
# each channel between macro columns gets points along its middle, and the VDD_SW region has a grid
# of its own, so that no logic cell lies more than 12 um from a group of its domain.
export SPARE_PITCH = 12
export SPARE_MACRO_POINTS = move
export SPARE_CHANNEL_POINTS = 1
export SPARE_REGION_GRID = 1

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(STAGE_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(STAGE_DIR)/region_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(STAGE_DIR)/region_buffers.tcl
export TNS_END_PERCENT = 100
# The margins of the wide derivative, whose sign-off extraction read at most 1.3 ps less setup
# slack and 2.8 ps less hold slack than the flow's.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5
# The burst draws within 0.1 % of its 77 mW goal (77.0 mW in sign-off of the first layout with the
# repairs), so setup slack above 20 ps goes to power on the routed design.
export POWER_RECOVERY = 100
export POWER_SLACK = 20

# CLOCK TREE
# Built to 60 ps at the slow corner, as on the wide derivative, whose leaf clock gates read 58.1 ps
# at TT against the 60 ps limit when the tree was built to 70 ps.
export CTS_MAX_SLEW = 60
export LAYER_PARASITICS_FILE = $(STAGE_DIR)/parasitics.tcl
export PRE_CTS_TCL = $(STAGE_DIR)/cts.tcl
export POST_CTS_TCL = $(STAGE_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)

# ROUTING
# Setup and hold are repaired again on the global routes, with the margins above.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(STAGE_DIR)/route.tcl
