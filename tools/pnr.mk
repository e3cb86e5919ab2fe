# LAYOUT
# The stock ORFS flow runs on laypnr with the synthesized netlist; settings and hooks are in flow/.

PNR_EXE := /usr/local/bin/laypnr
PNR_CORES := 8
FLOW_OUT ?= build/flow
FLOW_INPUT ?= build/synth/zuera_rg.v
FLOW_SDC ?= build/synth/zuera_rg.sdc
FLOW_RESULTS = $(FLOW_OUT)/results/asap7/zuera_rg/base
FLOW_NETLIST = $(FLOW_OUT)/zuera_rg_placed.v
PLACED_DEF = $(FLOW_OUT)/placed.def
KIT_DIR = $(FLOW_HOME)/platforms/asap7
PNR_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2[0-9]*1[12]0.lib.gz $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_220122.lib.gz)) \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib
PNR_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef

# The platform's list is replaced on the command line, since its config.mk sets it after ours.
# DFFHQx4 has no scan twin, and the platform keeps the HB delay cells out through *xp*.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(FLOW_OUT) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(FLOW_INPUT) SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
    DONT_USE_CELLS='$(PNR_DONT_USE)'
ORFS_KEEP_SYNTH = -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_INPUT) $(FLOW_SDC)
	$(ORFS) synth

floorplan: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) floorplan
	EXPORT_ODB=$(FLOW_RESULTS)/2_floorplan.odb EXPORT_DEF=$(FLOW_OUT)/floorplan.def EXPORT_NETLIST=$(FLOW_OUT)/zuera_rg_floorplan.v \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit tools/pnr_export.tcl > $(FLOW_OUT)/export.log 2>&1

place: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) place
	EXPORT_ODB=$(FLOW_RESULTS)/3_place.odb EXPORT_DEF=$(PLACED_DEF) EXPORT_NETLIST=$(FLOW_NETLIST) \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit tools/pnr_export.tcl > $(FLOW_OUT)/export.log 2>&1
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_OUT)/scan_chains.txt
	cp $(FLOW_RESULTS)/bumps.csv $(FLOW_OUT)/bumps.csv
	$(MAKE) --no-print-directory place-reports

# Timing at the slow corner, early IR drop and the picture of the placed design
place-reports:
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_SDC) LIBS="$(PNR_LIBS)" BUMPS=$(FLOW_OUT)/bumps.csv \
	    FLOW_OUT=$(FLOW_OUT) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit flow/place_reports.tcl > $(FLOW_OUT)/place_reports.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/place_reports.log; exit 1; }
	grep -h 'Final overflow' $(FLOW_OUT)/logs/asap7/zuera_rg/base/3_3_place_gp.log | sed 's/.*Final overflow: */overflow /' >> $(FLOW_OUT)/place_reports.log
	grep -E '^(wns|tns|hold_wns|setup_violations|utilization|die_area|overflow|ir_)' $(FLOW_OUT)/place_reports.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE=$(CURDIR)/runs/zuera_rg_placed.png LEFS="$(PNR_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 || { tail -5 $(FLOW_OUT)/picture.log; exit 1; }

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) $(foreach lef,$(PNR_LEFS),--lef $(lef)) \
	    --config flow/config.mk --chains $(FLOW_OUT)/scan_chains.txt --bumps $(FLOW_OUT)/bumps.csv

.PHONY: floorplan place place-reports check-floorplan
