# IR TRIAL AFTER THE CLOCK TREE
# The early analysis of a trial database after the clock tree, at the load of a sign-off power run
# scaled to IR_TRIAL_MW (flow/ir_early.tcl with IR_TREE_POWER). Every net must stay within
# IR_TRIAL_LIMIT once the method's error, IR_TRIAL_ERROR in percent of the supply, is added.
# IR_TRIAL_METHOD=area runs the release 1.7 trial instead, and table the power table at its own
# instances.
IR_TRIAL_ODB ?=
IR_TRIAL_SDC ?= $(IR_TRIAL_ODB:.odb=.sdc)
IR_TRIAL_BUMPS ?=
IR_TRIAL_OUT ?=
IR_TRIAL_METHOD ?= tree
IR_TRIAL_MW ?= 77
IR_TRIAL_LIMIT ?= 2.4
IR_TRIAL_ERROR ?= 0
IR_TRIAL_SPREAD ?= 0
IR_TRIAL_MACRO_ESTIMATES ?=
IR_TRIAL_CLOCK_MW ?=
IR_TRIAL_REPORT ?= $(dir $(IR_TRIAL_POWER))../report.json

# The power table has no default here, because wide.mk's default is the L's.
ir-trial:
	@test -n "$(filter command line environment,$(origin IR_TRIAL_POWER))" \
	    || { echo "ir-trial: IR_TRIAL_POWER must name the sign-off power table"; exit 1; }
	@test -n "$(IR_TRIAL_OUT)" || { echo "ir-trial: IR_TRIAL_OUT must name a folder"; exit 1; }
	@for file in "$(IR_TRIAL_ODB)" "$(IR_TRIAL_SDC)" "$(IR_TRIAL_BUMPS)" "$(IR_TRIAL_POWER)"; do \
	    test -s "$$file" || { echo "ir-trial: no file at '$$file'"; exit 1; }; done
	mkdir -p $(IR_TRIAL_OUT)
	@case "$(IR_TRIAL_METHOD)" in \
	    tree) clock_mw="$(IR_TRIAL_CLOCK_MW)"; \
	        test -n "$$clock_mw" || clock_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["clock_power_mw"])' \
	            $(IR_TRIAL_REPORT)) || { echo "ir-trial: no clock_power_mw in $(IR_TRIAL_REPORT); give IR_TRIAL_CLOCK_MW"; exit 1; }; \
	        load="IR_TREE_POWER=$(IR_TRIAL_POWER) IR_CLOCK_MW=$$clock_mw IR_CLOCK_SPREAD=$(IR_TRIAL_SPREAD)";; \
	    area) load="IR_MEASURED_POWER=$(IR_TRIAL_POWER)";; \
	    table) load="IR_INSTANCE_POWER=$(IR_TRIAL_POWER)";; \
	    *) echo "ir-trial: IR_TRIAL_METHOD is tree, area or table"; exit 1;; \
	esac; \
	env PLACED_ODB=$(IR_TRIAL_ODB) SDC=$(IR_TRIAL_SDC) LIBS="$(PNR_LIBS)" BUMPS=$(IR_TRIAL_BUMPS) \
	    FLOW_OUT=$(IR_TRIAL_OUT) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(KIT_DIR) $$load \
	    IR_PEAK_MW=$(IR_TRIAL_MW) IR_LIMIT=$(IR_TRIAL_LIMIT) IR_MACRO_ESTIMATES="$(IR_TRIAL_MACRO_ESTIMATES)" \
	    /usr/bin/time -f 'Elapsed time: %E' $(PNR_EXE) -threads $(PNR_CORES) -exit flow/place_reports.tcl \
	    > $(IR_TRIAL_OUT)/ir_trial.log 2>&1 || { tail -20 $(IR_TRIAL_OUT)/ir_trial.log; exit 1; }
	@grep -E '^(ir_|utilization|Elapsed)' $(IR_TRIAL_OUT)/ir_trial.log
	@awk -v error=$(IR_TRIAL_ERROR) -v limit=$(IR_TRIAL_LIMIT) ' \
	    /^ir_drop / { if ($$5 !~ /^[0-9.]+$$/) { print "ir-trial: unread line: " $$0; bad = 1; next } \
	        seen[$$2]++; total = $$5 + error; \
	        printf "ir_trial %s %.2f %% with the error of %.2f %%, limit %.1f %%%s\n", $$2, total, error, limit, (total > limit ? " FAIL" : ""); \
	        if (total > limit) bad = 1 } \
	    END { for (net in nets) if (seen[net] != 1) { print "ir-trial: net " net " was not analysed"; bad = 1 } exit bad } \
	    BEGIN { nets["VDD"]; nets["VDD_SW"]; nets["VSS"] }' $(IR_TRIAL_OUT)/ir_trial.log

.PHONY: ir-trial
