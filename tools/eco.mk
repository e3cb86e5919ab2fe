# RELEASE 1.6 METAL-ONLY FIX
# The 1.5 sources stay as released. The patch set in eco/ is applied to a copy of them under build/,
# the copy is synthesized with the 1.5 script for the equivalence reference, and the change is made
# with spare cells on a copy of the routed 1.5 database, once that database has matched the
# release's base-layer digest.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_RTL_PATCHES := $(filter %_rtl.patch,$(ECO_PATCHES))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH := $(ECO)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/$(DESIGN).v
ECO_DESIGN := $(ECO)/design.json
BENCH_FILES := $(shell jq -r '.bench.files[]' design.json)

# PATCHED SOURCES
# The design description of the patched copy names the copy's files, and is what its sign-off reads.
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(call content,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) design.json)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	jq --arg dir $(ECO_SRC)/ '.files |= map($$dir + .) | .bench.files |= map($$dir + .)' design.json > $(ECO_DESIGN)
	touch $@

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/.patched $(call content,tools/synth.tcl $(SDC_FILES)) | kit
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	gatesyn tools/synth.tcl $(KIT) $(ECO_SYNTH) $(ECO_RTL_FILES) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|^(cells|registers|area|worst slack)' $(ECO_SYNTH)/synth.log

# LAYOUT FIX
# The base layers of the rebuilt 1.5 database are held to the release digest first, and a difference
# stops the build. The fix works on a copy of that database, and the final views are written by the
# 1.5 scripts.
ECO_OUT := $(ECO)/flow
ECO_RESULTS := $(ECO_OUT)/results/asap7/zuera_rg/base
ECO_STAGE := $(ECO_RESULTS)/5_5_reject_trip.odb
ECO_FINAL_FILES := $(ECO_OUT)/final.def $(ECO_OUT)/final.gds $(ECO_OUT)/final.v
ECO_TABLE := eco/reject_trip.csv

$(ECO_STAGE): $(FINAL_FILES) $(call content,eco/reject_trip.tcl $(ECO_TABLE) $(BASE_LAYERS))
	python3 scripts/base_layers.py --def $(FLOW_OUT)/final.def --check $(BASE_LAYERS)
	rm -rf $(ECO_OUT) && mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_release_1_5.odb
	cp $(FLOW_OUT)/scan_chains.txt $(FLOW_OUT)/bumps.csv $(FLOW_OUT)/spares.csv $(ECO_OUT)/
	ECO_INPUT=$(ECO_RESULTS)/5_4_release_1_5.odb ECO_OUTPUT=$@ ECO_DRC=$(ECO_OUT)/eco_drc.rpt \
	    FIX_TABLE=$(ECO_TABLE) SPARES_CSV=$(FLOW_OUT)/spares.csv USED_CSV=$(ECO_OUT)/spares_used.csv \
	    /usr/bin/time -f 'Elapsed time: %E' $(PNR_EXE) -threads $(PNR_CORES) -exit eco/reject_trip.tcl \
	    > $(ECO_OUT)/reject_trip.log 2>&1 || { tail -20 $(ECO_OUT)/reject_trip.log; exit 1; }
	grep '^Fix:' $(ECO_OUT)/reject_trip.log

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

eco-layout: $(ECO_FINAL_FILES)

.PHONY: eco-src eco-synth eco-layout

# REPORTS OF THE FIX
# Timing of every mode at both corners on the fix's final extraction, the paths through the used
# spares, the layers whose wires changed, and the routed picture with the used groups in yellow.
ECO_RUNS := $(if $(filter build/eco/flow,$(ECO_OUT)),runs,$(ECO_OUT))

eco-reports: $(ECO_FINAL_FILES)
	rm -f $(ECO_OUT)/route_summary.txt
	for mode in $(ROUTE_MODES); do for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(PNR_LIBS)"; else libs="$(PNR_LIBS_FAST)"; fi; \
	    MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc LIBS="$$libs" \
	    FINAL_ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit flow/route_reports.tcl > $(ECO_OUT)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -hE '^(timing|clock|sinks|macro_clock|gate_enables|macro_timing|cells|spares|threshold) ' \
	        $(ECO_OUT)/timing_$${mode}_$$corner.log >> $(ECO_OUT)/route_summary.txt; \
	done; done
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(PNR_LIBS)"; else libs="$(PNR_LIBS_FAST)"; fi; \
	    MODE=func CORNER=$$corner MODE_SDC=constraints/func.sdc LIBS="$$libs" USED_CSV=$(ECO_OUT)/spares_used.csv \
	    FINAL_ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit eco/fix_timing.tcl > $(ECO_OUT)/fix_paths_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/fix_paths_$$corner.log; exit 1; }; \
	    grep -h '^fix_path' $(ECO_OUT)/fix_paths_$$corner.log >> $(ECO_OUT)/route_summary.txt; \
	done
	grep -h '^Fix: [0-9]' $(ECO_OUT)/reject_trip.log | sed 's/^Fix: /fix /' >> $(ECO_OUT)/route_summary.txt
	{ grep -h 'DRT-0199' $(ECO_OUT)/reject_trip.log | tail -1 | sed 's/.*Number of violations = \([0-9]*\).*/router violations \1/' \
	    | grep . || echo 'router violations: no count in the log'; } >> $(ECO_OUT)/route_summary.txt
	grep -H 'Elapsed time' $(ECO_OUT)/reject_trip.log $(ECO_OUT)/final.log \
	    | sed 's|.*/\([0-9a-z_]*\)\.log:Elapsed time: \([0-9:.]*\).*|runtime \1 \2|' >> $(ECO_OUT)/route_summary.txt
	{ echo '# Generated by make eco-reports: the release 1.6 fix, timed on its final extraction'; \
	    cat $(ECO_OUT)/route_summary.txt; } > $(ECO_RUNS)/zuera_rg_eco_route.txt
	cat $(ECO_RUNS)/zuera_rg_eco_route.txt
	$(MAKE) --no-print-directory route-layers RUNS_DIR=$(ECO_RUNS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_OUT)/final.def PICTURE=$(CURDIR)/$(ECO_OUT)/routed.png LEFS="$(PNR_LEFS)" \
	    openroad -no_init -exit eco/picture.tcl > $(ECO_OUT)/route_picture.log 2>&1 \
	    || { tail -5 $(ECO_OUT)/route_picture.log; exit 1; }
	python3 scripts/spare_marks.py --spares $(ECO_OUT)/spares.csv --used $(ECO_OUT)/spares_used.csv \
	    --die-height $$(sed -n 's/^export DIE_HEIGHT = //p' flow/config.mk) --out $(ECO_OUT)/spare_marks.mvg
	magick $(ECO_OUT)/routed.png -draw "$$(cat $(ECO_OUT)/spare_marks.mvg)" -resize 760x -colors 64 \
	    -set comment 'Generated by make eco-reports: the routed fix, used spare groups in yellow' \
	    PNG8:$(ECO_RUNS)/zuera_rg_eco_routed.png

# The worst endpoints of the fix, timed on the flow's extraction and on its last sign-off run's
eco-parasitics-gap:
	$(MAKE) --no-print-directory parasitics-gap FLOW_OUT=$(ECO_OUT) SIGNOFF_PARASITICS=build/signoff/$(DESIGN)_eco/parasitics

.PHONY: eco-reports eco-parasitics-gap
