# RELEASE 1.2 FUNCTIONAL ECO
# The 1.1 sources stay as released. The patch set in eco/ is applied to a copy of them under build/,
# the copy is synthesized with the same script, and the change is made on a copy of the routed 1.1
# database.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH := $(ECO)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/$(DESIGN).v

# PATCHED SOURCES
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(call content,$(RTL_FILES) $(shell jq -r '.bench.files[]' design.json) $(ECO_PATCHES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/.patched $(call content,tools/synth.tcl $(SDC_FILES)) | kit
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	gatesyn tools/synth.tcl $(KIT) $(ECO_SYNTH) $(ECO_RTL_FILES) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|^(cells|registers|area|worst slack)' $(ECO_SYNTH)/synth.log

# LAYOUT ECO
# The stage works on a copy of the routed and signed-off 1.1 database, and the final views are
# written by the 1.1 scripts.
ECO_OUT := $(ECO)/flow
ECO_RESULTS := $(ECO_OUT)/results/asap7/zuera_rg/base
ECO_STAGE := $(ECO_RESULTS)/5_5_reserved_bits.odb
ECO_FINAL_FILES := $(ECO_OUT)/final.def $(ECO_OUT)/final.gds $(ECO_OUT)/final.v

$(ECO_STAGE): $(FINAL_FILES) $(call content,eco/reserved_bits.tcl flow/parasitics.tcl flow/config.mk)
	rm -rf $(ECO_OUT) && mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_release_1_1.odb
	SLOW_LIBS="$(PNR_LIBS)" FAST_LIBS="$(PNR_LIBS_FAST)" ECO_INPUT=$(ECO_RESULTS)/5_4_release_1_1.odb ECO_OUTPUT=$@ \
	    ECO_DRC=$(ECO_OUT)/eco_drc.rpt CONSTRAINTS_SDC=$(CURDIR)/$(FLOW_SDC) PARASITICS_TCL=flow/parasitics.tcl \
	    PLATFORM_DIR=$(KIT_DIR) DONT_USE_CELLS='$(PNR_DONT_USE)' FILL_CELLS='$(PNR_FILL_CELLS)' \
	    HOLD_SLACK_MARGIN=$$(sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk) \
	    CHAINS_INPUT=$(FLOW_OUT)/scan_chains.txt CHAINS_OUTPUT=$(ECO_OUT)/scan_chains.txt ECO_PLACED_DEF=$(ECO_OUT)/placed.def \
	    /usr/bin/time -f 'Elapsed time: %E' $(PNR_EXE) -threads $(PNR_CORES) -exit eco/reserved_bits.tcl \
	    > $(ECO_OUT)/reserved_bits.log 2>&1 || { tail -20 $(ECO_OUT)/reserved_bits.log; exit 1; }
	grep '^ECO:' $(ECO_OUT)/reserved_bits.log

$(ECO_FINAL_FILES) &: $(ECO_STAGE) $(call content,flow/final.tcl flow/final_supply.tcl scripts/gds_pin_metal.py)
	FINAL_INPUT=$< FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_DEF=$(ECO_RESULTS)/6_final.def \
	    FINAL_NETLIST=$(ECO_RESULTS)/6_final.v FINAL_SPEF=$(ECO_RESULTS)/6_final.spef RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	    /usr/bin/time -f 'Elapsed time: %E' $(PNR_EXE) -threads $(PNR_CORES) -exit flow/final.tcl > $(ECO_OUT)/final.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/final.log; exit 1; }
	grep '^Power:' $(ECO_OUT)/final.log
	mkdir -p $(ECO_OUT)/logs/asap7/zuera_rg/base
	$(ORFS_LAYOUT) WORK_HOME=$(CURDIR)/$(ECO_OUT) do-gds > $(ECO_OUT)/gds.log 2>&1 || { tail -20 $(ECO_OUT)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_OUT)/final.def
	python3 scripts/gds_pin_metal.py $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_OUT)/final.v
	cp $(FLOW_OUT)/bumps.csv $(ECO_OUT)/bumps.csv

eco-layout: $(ECO_FINAL_FILES)

# Timing of every mode at both corners on the ECO's final extraction, and two pictures: the new cells
# at the west end after placement, and the routed layout
eco-reports: $(ECO_FINAL_FILES)
	rm -f $(ECO_OUT)/route_summary.txt
	for mode in $(ROUTE_MODES); do for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(PNR_LIBS)"; else libs="$(PNR_LIBS_FAST)"; fi; \
	    MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc LIBS="$$libs" \
	    FINAL_ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit flow/route_reports.tcl > $(ECO_OUT)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -hE '^(timing|clock|sinks|cells|threshold) ' $(ECO_OUT)/timing_$${mode}_$$corner.log >> $(ECO_OUT)/route_summary.txt; \
	done; done
	grep -h '^ECO:' $(ECO_OUT)/reserved_bits.log | sed 's/^ECO: /eco /' >> $(ECO_OUT)/route_summary.txt
	{ grep -h 'DRT-0199' $(ECO_OUT)/reserved_bits.log | tail -1 | sed 's/.*Number of violations = \([0-9]*\).*/router violations \1/' \
	    | grep . || echo 'router violations: no count in the log'; } >> $(ECO_OUT)/route_summary.txt
	grep -H 'Elapsed time' $(ECO_OUT)/reserved_bits.log $(ECO_OUT)/final.log $(ECO_OUT)/logs/asap7/zuera_rg/base/6_1_merge.log \
	    | sed 's|.*/\([0-9a-z_]*\)\.log:Elapsed time: \([0-9:.]*\).*|runtime \1 \2|' >> $(ECO_OUT)/route_summary.txt
	{ echo '# Generated by make eco-reports: the release 1.2 ECO layout, timed on its final extraction'; \
	    cat $(ECO_OUT)/route_summary.txt; } > runs/zuera_rg_eco_route.txt
	cat runs/zuera_rg_eco_route.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_OUT)/placed.def PICTURE=$(CURDIR)/$(ECO_OUT)/placed.png LEFS="$(PNR_LEFS)" \
	    openroad -gui -no_init eco/picture.tcl > $(ECO_OUT)/picture.log 2>&1 || { tail -5 $(ECO_OUT)/picture.log; exit 1; }
	test -s $(ECO_OUT)/placed.png
	magick $(ECO_OUT)/placed.png -resize 760x -colors 64 -set comment 'Generated by make eco-reports' \
	    PNG8:runs/zuera_rg_eco_placed.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_OUT)/final.def PICTURE=$(CURDIR)/$(ECO_OUT)/routed.png LEFS="$(PNR_LEFS)" \
	    openroad -no_init -exit flow/route_picture.tcl > $(ECO_OUT)/route_picture.log 2>&1 \
	    || { tail -5 $(ECO_OUT)/route_picture.log; exit 1; }
	magick $(ECO_OUT)/routed.png -resize 760x -colors 64 -set comment 'Generated by make eco-reports' \
	    PNG8:runs/zuera_rg_eco_routed.png

.PHONY: eco-src eco-synth eco-layout eco-reports
