# LAYOUT
# The stock ORFS flow runs on laypnr with the synthesized netlist; settings and hooks are in flow/.

PNR_EXE := /usr/local/bin/laypnr
PNR_CORES := 8
FLOW_OUT ?= build/flow
# The outline's settings and its own floorplan scripts; the later stages are shared by every outline.
FLOW_CONFIG ?= flow/config.mk
FLOW_OWN ?= flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/bumps.tcl
RUNS_NAME ?= zuera_rg
# The L is laid out from the netlist of the patched sources, the release 1.6 function.
FLOW_INPUT ?= build/eco/synth/zuera_rg.v
FLOW_SDC ?= build/synth/zuera_rg.sdc
FLOW_RESULTS = $(FLOW_OUT)/results/asap7/zuera_rg/base
FLOW_NETLIST = $(FLOW_OUT)/zuera_rg_placed.v
PLACED_DEF = $(FLOW_OUT)/placed.def
# A trial in another folder keeps its excerpts and pictures there.
RUNS_DIR ?= $(if $(filter build/flow,$(FLOW_OUT)),runs,$(FLOW_OUT))
KIT_DIR = $(FLOW_HOME)/platforms/asap7
# The kit's SRAM macros that the netlist instantiates; another layout of other memories names its own.
PNR_MACROS ?= fakeram_256x64 fakeregfile_64x64
KIT_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach lib,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(lib))) \
    $(foreach macro,$(PNR_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
PNR_LIBS = $(call KIT_LIBS,SS)
PNR_LIBS_FAST = $(call KIT_LIBS,FF)
PNR_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(PNR_MACROS),$(KIT_DIR)/lef/$(macro).lef)

# The platform's list is replaced on the command line, since its config.mk sets it after ours.
# DFFHQx4 has no scan twin, and the platform keeps the HB delay cells out through *xp*.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
    WORK_HOME=$(CURDIR)/$(FLOW_OUT) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(FLOW_INPUT) SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
    DONT_USE_CELLS='$(PNR_DONT_USE)' PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/tools/pnr_parts.tcl
ORFS_KEEP_SYNTH = -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_synth.odb: $(call content,$(FLOW_INPUT) $(FLOW_SDC))
	$(ORFS) synth

floorplan: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) floorplan
	EXPORT_ODB=$(FLOW_RESULTS)/2_floorplan.odb EXPORT_DEF=$(FLOW_OUT)/floorplan.def EXPORT_NETLIST=$(FLOW_OUT)/zuera_rg_floorplan.v \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit tools/pnr_export.tcl > $(FLOW_OUT)/export.log 2>&1

# Floorplan and placement run anew whenever the netlist or one of their scripts changed.
PLACE_SCRIPTS = $(FLOW_CONFIG) $(FLOW_OWN) flow/keep.tcl flow/scan_swap.tcl flow/taps.tcl flow/spares.tcl \
    flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/region_buffers.tcl tools/pnr_parts.tcl

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_synth.odb $(call content,$(PLACE_SCRIPTS))
	$(ORFS) $(ORFS_KEEP_SYNTH) do-floorplan do-place
	EXPORT_ODB=$(FLOW_RESULTS)/3_place.odb EXPORT_DEF=$(PLACED_DEF) EXPORT_NETLIST=$(FLOW_NETLIST) \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit tools/pnr_export.tcl > $(FLOW_OUT)/export.log 2>&1
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_OUT)/scan_chains.txt
	cp $(FLOW_RESULTS)/bumps.csv $(FLOW_OUT)/bumps.csv
	cp $(FLOW_RESULTS)/spares.csv $(FLOW_OUT)/spares.csv
	$(MAKE) --no-print-directory place-reports

# Timing at the slow corner, early IR drop and the picture of the placed design, whose spare groups
# the route reports mark
place-reports:
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_SDC) LIBS="$(PNR_LIBS)" BUMPS=$(FLOW_OUT)/bumps.csv \
	    FLOW_OUT=$(FLOW_OUT) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit flow/place_reports.tcl > $(FLOW_OUT)/place_reports.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/place_reports.log; exit 1; }
	grep -h 'Final overflow' $(FLOW_OUT)/logs/asap7/zuera_rg/base/3_3_place_gp.log | sed 's/.*Final overflow: */overflow /' >> $(FLOW_OUT)/place_reports.log
	grep -E '^(wns|tns|hold_wns|setup_violations|utilization|die_area|overflow|ir_)' $(FLOW_OUT)/place_reports.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE=$(CURDIR)/$(FLOW_OUT)/placed.png LEFS="$(PNR_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 || { tail -5 $(FLOW_OUT)/picture.log; exit 1; }

FLOOR_ARGS ?= --def $(PLACED_DEF) --chains $(FLOW_OUT)/scan_chains.txt --bumps $(FLOW_OUT)/bumps.csv --spares $(FLOW_OUT)/spares.csv

check-floorplan:
	python3 scripts/check_floorplan.py $(FLOOR_ARGS) $(foreach lef,$(PNR_LEFS),--lef $(lef)) --config flow/config.mk

# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the database that the stage before it saved. The tree is bounded in skew
# and in slew at the register pins, and is built of LVT buffers without inverters.
# An outline's settings may bound the slew more tightly than 70 ps with CTS_MAX_SLEW.
CTS_MAX_SLEW = $(or $(shell sed -n 's/^export CTS_MAX_SLEW = //p' $(FLOW_CONFIG)),70)
PNR_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -no_inverters -max_skew 40 -max_slew $(CTS_MAX_SLEW)
ORFS_LAYOUT = $(ORFS) $(ORFS_KEEP_SYNTH) CTS_ARGS='$(PNR_CTS_ARGS)'
FINAL_FILES = $(FLOW_OUT)/final.def $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.v

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call content,flow/cts.tcl flow/post_cts.tcl flow/clock_gate_sizes.tcl \
    flow/region_buffers.tcl flow/parasitics.tcl flow/region_legalize.tcl)
	$(ORFS_LAYOUT) do-cts > $(FLOW_OUT)/cts.log 2>&1 || { tail -20 $(FLOW_OUT)/cts.log; exit 1; }

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(call content,flow/route.tcl)
	$(ORFS_LAYOUT) do-route > $(FLOW_OUT)/route.log 2>&1 || { tail -20 $(FLOW_OUT)/route.log; exit 1; }

# The ECO round repairs what still misses on the extracted routes, and passes the database on
# unchanged where nothing does.
PNR_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_route.odb $(call content,flow/eco.tcl $(FLOW_CONFIG))
	SLOW_LIBS="$(PNR_LIBS)" FAST_LIBS="$(PNR_LIBS_FAST)" ECO_INPUT=$< ECO_OUTPUT=$@ ECO_DRC=$(FLOW_OUT)/eco_drc.rpt \
	    CONSTRAINTS_SDC=$(CURDIR)/$(FLOW_SDC) PLATFORM_DIR=$(KIT_DIR) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	    DONT_USE_CELLS='$(PNR_DONT_USE)' FILL_CELLS='$(PNR_FILL_CELLS)' \
	    HOLD_SLACK_MARGIN=$$(sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(FLOW_CONFIG)) \
	    SETUP_SLACK_MARGIN=$$(sed -n 's/^export SETUP_SLACK_MARGIN = //p' $(FLOW_CONFIG)) ECO_SPEF=$(FLOW_OUT)/eco.spef \
	    POWER_RECOVERY=$$(sed -n 's/^export POWER_RECOVERY = //p' $(FLOW_CONFIG)) \
	    POWER_SLACK=$$(sed -n 's/^export POWER_SLACK = //p' $(FLOW_CONFIG)) \
	    /usr/bin/time -f 'Elapsed time: %E' $(PNR_EXE) -threads $(PNR_CORES) -exit flow/eco.tcl > $(FLOW_OUT)/eco.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/eco.log; exit 1; }
	grep '^ECO:' $(FLOW_OUT)/eco.log

# Final database, DEF, netlist and SPEF, then the GDS streamed by the flow from that DEF
$(FINAL_FILES) &: $(FLOW_RESULTS)/5_4_eco.odb $(call content,flow/final.tcl flow/final_supply.tcl scripts/gds_pin_metal.py)
	FINAL_INPUT=$< FINAL_ODB=$(FLOW_RESULTS)/6_final.odb FINAL_DEF=$(FLOW_RESULTS)/6_final.def \
	    FINAL_NETLIST=$(FLOW_RESULTS)/6_final.v FINAL_SPEF=$(FLOW_RESULTS)/6_final.spef RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	    /usr/bin/time -f 'Elapsed time: %E' $(PNR_EXE) -threads $(PNR_CORES) -exit flow/final.tcl > $(FLOW_OUT)/final.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/final.log; exit 1; }
	grep '^Power:' $(FLOW_OUT)/final.log
	$(ORFS_LAYOUT) do-gds > $(FLOW_OUT)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_OUT)/final.def
	python3 scripts/gds_pin_metal.py $(FLOW_RESULTS)/6_final.gds $(FLOW_OUT)/final.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_OUT)/final.v

cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_4_eco.odb
final: $(FINAL_FILES)
	$(MAKE) --no-print-directory route-reports

# Timing of every mode at both corners on the extracted final layout, the picture and the run times
ROUTE_MODES := func func_sw_off scan_shift
route-reports:
	rm -f $(FLOW_OUT)/route_summary.txt
	for mode in $(ROUTE_MODES); do for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(PNR_LIBS)"; else libs="$(PNR_LIBS_FAST)"; fi; \
	    MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc LIBS="$$libs" \
	    FINAL_ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit flow/route_reports.tcl > $(FLOW_OUT)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -hE '^(timing|clock|sinks|macro_clock|gate_enables|macro_timing|cells|spares|threshold) ' $(FLOW_OUT)/timing_$${mode}_$$corner.log >> $(FLOW_OUT)/route_summary.txt; \
	done; done
	{ grep -h 'GRT-9010' $(FLOW_OUT)/logs/asap7/zuera_rg/base/5_1_grt.log | tail -1 \
	    | sed 's/.*GRT-9010. \([0-9]*\) gcell edges.* by \([0-9]*\) tracks.*/overflow \1 gcell edges, \2 tracks/' \
	    | grep . || echo 'overflow 0 gcell edges, 0 tracks'; } >> $(FLOW_OUT)/route_summary.txt
	{ grep -h 'DRT-9910' $(FLOW_OUT)/logs/asap7/zuera_rg/base/5_2_route.log | sed 's/.*DRT-9910. \([0-9]*\) .*/router violations \1/' \
	    | grep . || echo 'router violations 0'; } >> $(FLOW_OUT)/route_summary.txt
	grep -H 'Elapsed time' $(FLOW_OUT)/logs/asap7/zuera_rg/base/[2345]_*.log $(FLOW_OUT)/eco.log $(FLOW_OUT)/final.log \
	    $(FLOW_OUT)/logs/asap7/zuera_rg/base/6_1_merge.log \
	    | sed 's|.*/\([0-9a-z_]*\)\.log:Elapsed time: \([0-9:.]*\).*|runtime \1 \2|' >> $(FLOW_OUT)/route_summary.txt
	{ echo '# Generated by make route-reports: the routed layout, timed on its final extraction'; \
	    cat $(FLOW_OUT)/route_summary.txt; } > $(RUNS_DIR)/$(RUNS_NAME)_route.txt
	cat $(RUNS_DIR)/$(RUNS_NAME)_route.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/final.def PICTURE=$(CURDIR)/$(FLOW_OUT)/routed.png LEFS="$(PNR_LEFS)" \
	    openroad -no_init -exit flow/route_picture.tcl > $(FLOW_OUT)/route_picture.log 2>&1 \
	    || { tail -5 $(FLOW_OUT)/route_picture.log; exit 1; }
	magick $(FLOW_OUT)/routed.png -resize 760x -colors 64 -set comment 'Generated by make route-reports' \
	    PNG8:$(RUNS_DIR)/$(RUNS_NAME)_routed.png
	python3 scripts/spare_marks.py --spares $(FLOW_OUT)/spares.csv --die-height $$(sed -n 's/^export DIE_HEIGHT = //p' $(FLOW_CONFIG)) \
	    --out $(FLOW_OUT)/spare_marks.mvg
	magick $(FLOW_OUT)/placed.png -draw "$$(cat $(FLOW_OUT)/spare_marks.mvg)" \
	    -set comment 'Generated by make route-reports: the placed layout, spare groups in white, VDD_SW ones in cyan, spare clamps in magenta' \
	    $(RUNS_DIR)/$(RUNS_NAME)_placed.png

# PARASITICS GAP
# The worst endpoints of func, timed on the flow's extraction and on that of the last sign-off run
# of the same layout, setup at the slow corner and hold at the fast one.
SIGNOFF_PARASITICS ?= build/signoff/zuera_rg/parasitics
GAP_ENDPOINTS ?= 1000
parasitics-gap:
	mkdir -p $(FLOW_OUT)/gap
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(PNR_LIBS)"; spef=SS; else libs="$(PNR_LIBS_FAST)"; spef=FF; fi; \
	    MODE=func CORNER=$$corner MODE_SDC=constraints/func.sdc LIBS="$$libs" FINAL_ODB=$(FLOW_RESULTS)/6_final.odb \
	    FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef SIGNOFF_SPEF=$(SIGNOFF_PARASITICS)/$$spef.spef \
	    OUT_DIR=$(FLOW_OUT)/gap ENDPOINTS=$(GAP_ENDPOINTS) \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit flow/parasitics_gap.tcl > $(FLOW_OUT)/gap/$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/gap/$$corner.log; exit 1; }; \
	done
	python3 scripts/parasitics_gap.py $(FLOW_OUT)/gap

.PHONY: parasitics-gap floorplan place place-reports check-floorplan cts route eco final route-reports

# SETUP SLACK BY UNIT
# func at SS, on the placed database with estimated parasitics, or with CLASSES_STAGE=final on the
# final one with its extraction and the built tree, for endpoints under SLACK_BOUND ps. The report
# judges nothing.
CLASSES_STAGE ?= place
SLACK_BOUND ?= 0
timing-classes:
	if [ $(CLASSES_STAGE) = final ]; then odb=$(FLOW_RESULTS)/6_final.odb; spef=$(FLOW_RESULTS)/6_final.spef; sdc=constraints/func.sdc; \
	    else odb=$(FLOW_RESULTS)/3_place.odb; spef=; sdc=$(FLOW_SDC); fi; \
	    LIBS="$(PNR_LIBS)" ODB=$$odb SPEF=$$spef MODE_SDC=$$sdc MODE=func CORNER=SS PLATFORM_DIR=$(KIT_DIR) SLACK_BOUND=$(SLACK_BOUND) \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit scripts/timing_classes.tcl > $(FLOW_OUT)/timing_classes_$(CLASSES_STAGE).log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/timing_classes_$(CLASSES_STAGE).log; exit 1; }
	grep -E '^(mode|class) ' $(FLOW_OUT)/timing_classes_$(CLASSES_STAGE).log

.PHONY: timing-classes
