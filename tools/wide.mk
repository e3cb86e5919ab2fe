# RELEASE 1.7 WIDE DERIVATIVE
# The release 1.6 function in a rectangle. The netlist is the patched RTL's, which the L is laid out
# from too. The outline's settings and floorplan scripts are in wide/, and every later stage is the
# shared one of tools/pnr.mk, run in a folder of its own.

WIDE := build/wide
WIDE_OUT := $(WIDE)/flow
WIDE_RESULTS := $(WIDE_OUT)/results/asap7/zuera_rg/base
WIDE_FLOW = FLOW_OUT=$(WIDE_OUT) FLOW_INPUT=$(ECO_SYNTH_NETLIST) FLOW_SDC=$(SYNTH)/$(DESIGN).sdc \
    FLOW_CONFIG=wide/config.mk FLOW_OWN='wide/floorplan.tcl wide/pins.tcl wide/macros.tcl wide/pdn.tcl wide/bumps.tcl' \
    RUNS_DIR=$(WIDE_RUNS) RUNS_NAME=zuera_rg_wide
WIDE_RUNS ?= runs

wide-place: $(ECO_SYNTH_NETLIST) $(SYNTH)/$(DESIGN).sdc
	$(MAKE) --no-print-directory place $(WIDE_FLOW)

wide-final: $(ECO_SYNTH_NETLIST) $(SYNTH)/$(DESIGN).sdc
	$(MAKE) --no-print-directory final $(WIDE_FLOW)

wide-%-stage: $(ECO_SYNTH_NETLIST) $(SYNTH)/$(DESIGN).sdc
	$(MAKE) --no-print-directory $* $(WIDE_FLOW)

# The placed netlist of the derivative against the patched RTL
wide-equivalence: wide-place
	tools/eqcheck.sh $(WIDE_OUT)/zuera_rg_placed.v $(ECO_SYNTH)/hints build/eqcheck/wide $(ECO_RTL_FILES)

.PHONY: wide-place wide-final wide-equivalence

# IR TRIAL
# The early analysis on the placed derivative at the measured load of release 1.6: each macro at its
# power in the L's last sign-off power run, the logic at that run's remainder, scaled to the
# burst's bound of 77 mW, against 2.4 % on every net.
IR_TRIAL_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
IR_TRIAL_MW := 77

wide-ir-trial:
	test -s $(IR_TRIAL_POWER) || { echo "wide-ir-trial: no power table at $(IR_TRIAL_POWER)"; exit 1; }
	mkdir -p $(WIDE_OUT)/ir_trial
	PLACED_ODB=$(WIDE_RESULTS)/3_place.odb SDC=$(SYNTH)/$(DESIGN).sdc LIBS="$(PNR_LIBS)" BUMPS=$(WIDE_OUT)/bumps.csv \
	    FLOW_OUT=$(WIDE_OUT)/ir_trial FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(KIT_DIR) \
	    IR_MEASURED_POWER=$(IR_TRIAL_POWER) IR_PEAK_MW=$(IR_TRIAL_MW) \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit flow/place_reports.tcl > $(WIDE_OUT)/ir_trial/ir_trial.log 2>&1 \
	    || { tail -20 $(WIDE_OUT)/ir_trial/ir_trial.log; exit 1; }
	test $$(grep -c '^ir_drop ' $(WIDE_OUT)/ir_trial/ir_trial.log) -eq 3 || { echo "wide-ir-trial: not every net was analysed"; exit 1; }
	grep -E '^(ir_|utilization|die_area)' $(WIDE_OUT)/ir_trial/ir_trial.log
	! grep '^ir_drop' $(WIDE_OUT)/ir_trial/ir_trial.log | awk '{ if ($$5 + 0 > 2.4) bad = 1 } END { exit !bad }'

.PHONY: wide-ir-trial

# LONG REACHES
# The worst setup paths from the crossbar to each bank's fill queue and from the threshold unit to
# the output registers of links 0 and 7, in func at SS, on the placed database or with
# REACH_STAGE=final on the final one with its extraction. The report judges nothing.
REACH_STAGE ?= place
wide-reaches:
	if [ $(REACH_STAGE) = final ]; then odb=$(WIDE_RESULTS)/6_final.odb; spef=$(WIDE_RESULTS)/6_final.spef; sdc=constraints/func.sdc; \
	    else odb=$(WIDE_RESULTS)/3_place.odb; spef=; sdc=$(SYNTH)/$(DESIGN).sdc; fi; \
	    LIBS="$(PNR_LIBS)" ODB=$$odb SPEF=$$spef MODE_SDC=$$sdc PLATFORM_DIR=$(KIT_DIR) \
	    $(PNR_EXE) -threads $(PNR_CORES) -exit scripts/long_reaches.tcl > $(WIDE_OUT)/reaches_$(REACH_STAGE).log 2>&1 \
	    || { tail -20 $(WIDE_OUT)/reaches_$(REACH_STAGE).log; exit 1; }
	test $$(grep -c '^reach ' $(WIDE_OUT)/reaches_$(REACH_STAGE).log) -eq 9 || { echo "wide-reaches: not every reach was timed"; exit 1; }
	grep '^reach ' $(WIDE_OUT)/reaches_$(REACH_STAGE).log

.PHONY: wide-reaches
