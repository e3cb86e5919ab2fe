DESIGN := zuera_rg
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

all: synth

# CONTENT STAMPS
# A stage is redone when the content of one of its inputs changes, not its date. Each input has
# a stamp under build/stamps that is rewritten only when the input's checksum changes.
STAMPS := build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

FORCE:

# The released layouts' digests of instances (base layers) and of wires and vias, which every
# rebuild is held to
BASE_LAYERS := runs/zuera_rg_base_layers.txt
WIRE_LAYERS := runs/zuera_rg_wire_layers.txt
WIDE_BASE_LAYERS := runs/zuera_rg_wide_base_layers.txt
WIDE_WIRE_LAYERS := runs/zuera_rg_wide_wire_layers.txt
RG512_BASE_LAYERS := runs/zuera_rg_512_base_layers.txt
RG512_WIRE_LAYERS := runs/zuera_rg_512_wire_layers.txt

include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/eco.mk
include tools/eco_bench.mk
include tools/eco_mutants.mk
include tools/wide.mk
include tools/rg512.mk
include tools/ir_trial.mk
include tools/views.mk
include tools/compare.mk
include proofs/proofs.mk
-include model/model.mk

# SUPPLY FEED POINTS
# Sign-off feeds each supply at the bumps' points on its M9 straps, which the floorplan writes.
power-sources: $(FLOW_OUT)/bumps.csv
	python3 scripts/power_sources.py $< signoff/zuera_rg.bumps.toml

check-power-sources: $(FLOW_OUT)/bumps.csv
	python3 scripts/power_sources.py --check $< signoff/zuera_rg.bumps.toml

check-power-sources-bad:
	! python3 scripts/power_sources.py --check tests/cases/bumps_moved.csv signoff/zuera_rg.bumps.toml

# SPARE CELLS
# Each spare stays where the placement script put it, tied and wired for a metal-only fix. The
# report lists the groups, and the bad cases float an input, drop a group and move a spare.
SPARES_DEF ?= $(FLOW_OUT)/final.def
SPARES_ARGS = --spares $(FLOW_OUT)/spares.csv $(foreach lef,$(PNR_LEFS),--lef $(lef))
SPARE_CASES := floating missing moved

check-spares:
	python3 scripts/check_spares.py --def $(SPARES_DEF) $(SPARES_ARGS) --report $(RUNS_DIR)/zuera_rg_spares.csv

check-spares-bad:
	@mkdir -p build/checks/spares_bad
	@status=0; for case in $(SPARE_CASES); do \
	    expect=$$(python3 scripts/spare_faults.py --def $(SPARES_DEF) --case $$case --out build/checks/spares_bad/$$case.def \
	        | sed -n 's/^expect //p'); \
	    if [ -z "$$expect" ]; then echo "SPARES: the $$case case could not be written"; status=1; continue; fi; \
	    python3 scripts/check_spares.py --def build/checks/spares_bad/$$case.def $(SPARES_ARGS) \
	        > build/checks/spares_bad/$$case.log 2>&1; \
	    if [ $$? -ne 0 ] && grep -qF "$$expect" build/checks/spares_bad/$$case.log; then \
	        echo "SPARES: the $$case case failed as expected ($$expect)"; \
	    else echo "SPARES: the $$case case did not fail with $$expect"; status=1; fi; \
	done; exit $$status

# BASE LAYERS
# The digest of every instance's master, place and orientation in the released final layout, which
# a metal-only fix and every rebuild are held to.
base-layers:
	python3 scripts/base_layers.py --def $(FLOW_OUT)/final.def --write $(BASE_LAYERS)

check-base-layers:
	python3 scripts/base_layers.py --def $(FLOW_OUT)/final.def --check $(BASE_LAYERS)

check-base-layers-bad:
	@mkdir -p build/checks/base_layers_bad
	@python3 scripts/base_layers.py --def $(FLOW_OUT)/final.def --write build/checks/base_layers_bad/digest.txt > /dev/null
	@python3 scripts/spare_faults.py --def $(FLOW_OUT)/final.def --case moved --out build/checks/base_layers_bad/moved.def > /dev/null
	@if python3 scripts/base_layers.py --def build/checks/base_layers_bad/moved.def --check build/checks/base_layers_bad/digest.txt \
	    > build/checks/base_layers_bad/check.log; then echo "BASE LAYERS: a moved spare was not found"; exit 1; fi
	@grep -q '^BASE LAYERS FAIL' build/checks/base_layers_bad/check.log && echo "BASE LAYERS: a moved spare failed as expected"

# WIRE LAYERS
# The digest by layer of the routed and special wires and vias of the released final layouts of the
# L and both derivatives. A change to a shared script that moves a strap or a wire of any of them
# fails the check, even where no instance moves. The bad case moves one routed wire by a track.
wire-layers:
	python3 scripts/wire_layers.py --def $(FLOW_OUT)/final.def --write $(WIRE_LAYERS)

wide-wire-layers:
	python3 scripts/wire_layers.py --def $(WIDE_OUT)/final.def --write $(WIDE_WIRE_LAYERS)

rg512-wire-layers:
	python3 scripts/wire_layers.py --def $(RG512_OUT)/final.def --write $(RG512_WIRE_LAYERS)

check-wire-layers:
	python3 scripts/wire_layers.py --def $(FLOW_OUT)/final.def --check $(WIRE_LAYERS)

wide-check-wire-layers:
	python3 scripts/wire_layers.py --def $(WIDE_OUT)/final.def --check $(WIDE_WIRE_LAYERS)

rg512-check-wire-layers:
	python3 scripts/wire_layers.py --def $(RG512_OUT)/final.def --check $(RG512_WIRE_LAYERS)

# A release writes all six digests from its final layouts
release-digests:
	$(MAKE) --no-print-directory base-layers wire-layers wide-wire-layers rg512-wire-layers
	python3 scripts/base_layers.py --def $(WIDE_OUT)/final.def --write $(WIDE_BASE_LAYERS)
	python3 scripts/base_layers.py --def $(RG512_OUT)/final.def --write $(RG512_BASE_LAYERS)

check-wire-layers-bad:
	@mkdir -p build/checks/wire_layers_bad
	@expect=$$(python3 scripts/wire_layers.py --def $(FLOW_OUT)/final.def --move-wire build/checks/wire_layers_bad/moved.def \
	    | sed -n 's/^expect //p'); test -n "$$expect" || { echo "WIRE LAYERS: the moved case could not be written"; exit 1; }; \
	if python3 scripts/wire_layers.py --def build/checks/wire_layers_bad/moved.def --check $(WIRE_LAYERS) \
	    > build/checks/wire_layers_bad/check.log; then echo "WIRE LAYERS: a moved wire was not found"; exit 1; fi; \
	grep -q "^WIRE LAYERS FAIL" build/checks/wire_layers_bad/check.log && grep -q "rebuilt only: $$expect " build/checks/wire_layers_bad/check.log \
	    && echo "WIRE LAYERS: a wire moved on M2 failed as expected"

# SIGN-OFF
# The L is built and signed off first, then the wide derivative and the 512-underlying derivative,
# one after another, each once its rebuilt layout matches the release's digests. Each gets the own
# checks on its layout netlist, and the hand-off views of all come last.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

signoff: eco-synth
	$(MAKE) final
	$(MAKE) --no-print-directory check-wire-layers
	$(MAKE) --no-print-directory check-base-layers
	$(MAKE) --no-print-directory check-power-sources
	signoff run signoff/zuera_rg.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks LAYOUT_NETLIST=$(FLOW_OUT)/final.v || status=1; \
	$(MAKE) --no-print-directory wide-signoff || status=1; \
	$(MAKE) --no-print-directory rg512-signoff || status=1; \
	$(MAKE) --no-print-directory views || status=1; exit $$status

# The wide derivative is signed off on its own layout of the patched netlist, against its own bump
# feed file.
wide-signoff: eco-synth wide-final
	$(MAKE) --no-print-directory wide-check-wire-layers
	python3 scripts/base_layers.py --def $(WIDE_OUT)/final.def --check $(WIDE_BASE_LAYERS)
	$(MAKE) --no-print-directory wide-check-power-sources
	signoff run signoff/zuera_rg_wide.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory wide-own-checks || status=1; exit $$status

# The 512-underlying derivative is signed off on its own layout of its own netlist, against its own
# bump feed file, after the proof of its firm datapath.
rg512-signoff: rg512-synth rg512-final
	$(MAKE) --no-print-directory rg512-check-wire-layers
	python3 scripts/base_layers.py --def $(RG512_OUT)/final.def --check $(RG512_BASE_LAYERS)
	$(MAKE) --no-print-directory rg512-check-power-sources
	$(MAKE) --no-print-directory rg512-firm-proof rg512-firm-proof-bad
	signoff run signoff/zuera_rg_512.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory rg512-own-checks || status=1; exit $$status

# PORT SLACK
# The worst setup and hold slack of each group of ports in func at SS and FF, timed on the layout
# and parasitics of the L's last sign-off run. It reports figures for the documents and judges nothing.
PORT_SLACK_RUN ?= build/signoff/$(DESIGN)
PORT_SLACK_RECORD ?= $(RUNS_DIR)/zuera_rg_ports.txt
PORT_SLACK_GROUPS := 7

port-slack:
	rm -f build/port_slack.txt
	for corner in SS FF; do \
	    if [ $$corner = SS ]; then libs="$(PNR_LIBS)"; else libs="$(PNR_LIBS_FAST)"; fi; \
	    LIBS="$$libs" LAYOUT_ODB=$(PORT_SLACK_RUN)/layout/final.odb SPEF=$(PORT_SLACK_RUN)/parasitics/$$corner.spef \
	    CORNER=$$corner MODE=func openroad -no_init -threads 4 -exit scripts/port_slack.tcl \
	    > build/port_slack_$$corner.log 2>&1 || { tail -20 build/port_slack_$$corner.log; exit 1; }; \
	    test $$(grep -c '^ports ' build/port_slack_$$corner.log) -eq $(PORT_SLACK_GROUPS) \
	    || { echo "port-slack: not every group was timed at $$corner"; exit 1; }; \
	    grep -A2 '^ports ' build/port_slack_$$corner.log >> build/port_slack.txt; \
	done
	{ echo '# Generated by make port-slack: worst slack of each port group in func, on the last sign-off run'; \
	    cat build/port_slack.txt; } > $(PORT_SLACK_RECORD)
	cat $(PORT_SLACK_RECORD)

wide-port-slack:
	$(MAKE) --no-print-directory port-slack PORT_SLACK_RUN=build/signoff/$(DESIGN)_wide PORT_SLACK_RECORD=runs/zuera_rg_wide_ports.txt

rg512-port-slack:
	$(MAKE) --no-print-directory port-slack PORT_SLACK_RUN=build/signoff/$(DESIGN)_512 PORT_SLACK_RECORD=runs/zuera_rg_512_ports.txt \
	    PNR_MACROS='$(RG512_MACROS)'

# The derivative's worst endpoints, timed on the flow's extraction and on its last sign-off run's
rg512-parasitics-gap:
	$(MAKE) --no-print-directory parasitics-gap FLOW_OUT=$(RG512_OUT) SIGNOFF_PARASITICS=build/signoff/$(DESIGN)_512/parasitics \
	    PNR_MACROS='$(RG512_MACROS)'

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

.PHONY: all FORCE signoff wide-signoff wide-port-slack port-slack ci power-sources check-power-sources check-power-sources-bad check-spares \
    check-spares-bad base-layers check-base-layers check-base-layers-bad wire-layers check-wire-layers release-digests \
    check-wire-layers-bad wide-wire-layers wide-check-wire-layers rg512-wire-layers rg512-check-wire-layers rg512-signoff rg512-port-slack rg512-parasitics-gap

# WIDE DERIVATIVE CHECKS
# The derivative's floorplan check holds its placed layout, outline settings, bump map, chains and
# spare grid to the rectangle's rules. Each bad case changes one thing in a copy of the layout or
# the bump list and must fail on its own item.
WIDE_CHECKS := $(WIDE)/checks
WIDE_LEF_ARGS = $(foreach lef,$(PNR_LEFS),--lef $(lef))
WIDE_FLOOR_DEF ?= $(WIDE_OUT)/placed.def
WIDE_FLOOR_INPUTS = $(WIDE_LEF_ARGS) --config wide/config.mk --spares $(WIDE_OUT)/spares.csv \
    --limits signoff/zuera_rg_wide.limits.toml
WIDE_FLOOR_CASES := macro-lifted macro-flipped link-edge link-order lane-outside bump-net bump-dropped

wide-check-floorplan:
	python3 scripts/check_floorplan_wide.py --def $(WIDE_FLOOR_DEF) --bumps $(WIDE_OUT)/bumps.csv \
	    --chains $(WIDE_OUT)/scan_chains.txt $(WIDE_FLOOR_INPUTS)

# Two more cases take their inputs as they are: the feed points of tests/cases/wide_bumps_moved.csv,
# and a scan chain list that is not there.
wide-check-floorplan-bad:
	@mkdir -p $(WIDE_CHECKS)/floorplan_bad
	@status=0; for case in $(WIDE_FLOOR_CASES) feed-moved unreadable; do \
	    run=$(WIDE_CHECKS)/floorplan_bad/$$case; rm -rf $$run; mkdir -p $$run; \
	    layout=$$run/placed.def; bumps=$$run/bumps.csv; chains=$(WIDE_OUT)/scan_chains.txt; \
	    case $$case in \
	    feed-moved) expect="FAIL feed points"; layout=$(WIDE_FLOOR_DEF); bumps=tests/cases/wide_bumps_moved.csv;; \
	    unreadable) expect="FAIL input"; layout=$(WIDE_FLOOR_DEF); bumps=$(WIDE_OUT)/bumps.csv; chains=$$run/missing.txt;; \
	    *) expect=$$(python3 scripts/floorplan_wide_faults.py --case $$case --def $(WIDE_FLOOR_DEF) \
	        --bumps $(WIDE_OUT)/bumps.csv --out $$run | sed -n 's/^expect //p');; \
	    esac; \
	    if [ -z "$$expect" ]; then echo "FLOORPLAN: the $$case case could not be written"; status=1; continue; fi; \
	    python3 scripts/check_floorplan_wide.py --def $$layout --bumps $$bumps --chains $$chains $(WIDE_FLOOR_INPUTS) \
	        > $$run/check.log 2>&1; \
	    if [ $$? -ne 0 ] && grep -qF "$$expect" $$run/check.log; then \
	        echo "FLOORPLAN: the $$case case failed as expected ($$(grep -m1 -F "$$expect" $$run/check.log))"; \
	    else echo "FLOORPLAN: the $$case case did not fail with $$expect"; status=1; fi; \
	    rm -f $$run/placed.def; \
	done; exit $$status

# The derivative's spare rule puts a group within 12 um of every logic cell of its domain. The bad
# cases are those of the L, and the groups nearest one cell dropped from the layout and the grid.
WIDE_SPARES_DEF ?= $(WIDE_OUT)/final.def
WIDE_SPARE_DISTANCE := 12
WIDE_SPARE_CASES := floating missing moved distance

wide-check-spares:
	python3 scripts/check_spares.py --def $(WIDE_SPARES_DEF) --spares $(WIDE_OUT)/spares.csv $(WIDE_LEF_ARGS) \
	    --max-distance $(WIDE_SPARE_DISTANCE) --report $(WIDE_RUNS)/zuera_rg_wide_spares.csv

wide-check-spares-bad:
	@mkdir -p $(WIDE_CHECKS)/spares_bad
	@status=0; for case in $(WIDE_SPARE_CASES); do \
	    run=$(WIDE_CHECKS)/spares_bad/$$case; \
	    expect=$$(python3 scripts/spare_faults.py --def $(WIDE_SPARES_DEF) --case $$case --out $$run.def \
	        --spares $(WIDE_OUT)/spares.csv --spares-out $$run.csv --max-distance $(WIDE_SPARE_DISTANCE) \
	        | sed -n 's/^expect //p'); \
	    if [ -z "$$expect" ]; then echo "SPARES: the $$case case could not be written"; status=1; continue; fi; \
	    python3 scripts/check_spares.py --def $$run.def --spares $$run.csv $(WIDE_LEF_ARGS) \
	        --max-distance $(WIDE_SPARE_DISTANCE) > $$run.log 2>&1; \
	    if [ $$? -ne 0 ] && grep -qF "$$expect" $$run.log; then \
	        echo "SPARES: the $$case case failed as expected ($$(grep -m1 -F "$$expect" $$run.log))"; \
	    else echo "SPARES: the $$case case did not fail with $$expect"; status=1; fi; \
	    rm -f $$run.def; \
	done; exit $$status

# The derivative's supply feed points, from its own bump map
WIDE_BUMPS_TOML := signoff/zuera_rg_wide.bumps.toml

wide-power-sources: $(WIDE_OUT)/bumps.csv
	python3 scripts/power_sources.py $< $(WIDE_BUMPS_TOML)

wide-check-power-sources: $(WIDE_OUT)/bumps.csv
	python3 scripts/power_sources.py --check $< $(WIDE_BUMPS_TOML)

wide-check-power-sources-bad:
	@mkdir -p $(WIDE_CHECKS)
	@python3 scripts/power_sources.py --check tests/cases/wide_bumps_moved.csv $(WIDE_BUMPS_TOML) \
	    > $(WIDE_CHECKS)/power_sources_bad.log 2>&1; status=$$?; cat $(WIDE_CHECKS)/power_sources_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^POWER SOURCES FAIL: .* differs from' $(WIDE_CHECKS)/power_sources_bad.log; then \
	    echo "POWER SOURCES: the moved feed points failed as expected"; \
	else echo "POWER SOURCES: the moved feed points did not fail"; exit 1; fi

# The own checks on the derivative's final layout and netlist, with the patched synthesis for the
# reset check and the release 1.6 bench for the SRAM gating run. The spare check of a metal-only fix
# and the L's floorplan check give way to the derivative's own.
WIDE_OWN_CHECKS := scan-shift reset-known power-cycle sram-gating clock-slew slvt-share wide-check-floorplan wide-check-spares
WIDE_CHECK_ARGS = FLOW_OUT=$(WIDE_OUT) LAYOUT_NETLIST=$(WIDE_OUT)/final.v FINAL_DEF=$(WIDE_OUT)/final.def \
    SCAN_CHAINS=$(WIDE_OUT)/scan_chains.txt CHECK_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) CHECKS=$(WIDE_CHECKS) \
    FLOW_RESULTS=$(WIDE_RESULTS) SRAM_GATING_BENCH='$(addprefix $(ECO_SRC)/,rtl/zuera_rg_pkg.sv tb/reference_model.sv tb/zuera_rg_tb.sv)' \
    OWN_CHECKS='$(WIDE_OWN_CHECKS)' OWN_BAD_CHECKS='$(addsuffix -bad,$(WIDE_OWN_CHECKS))'

wide-own-checks:
	$(MAKE) --no-print-directory own-checks $(WIDE_CHECK_ARGS)

wide-own-checks-bad:
	$(MAKE) --no-print-directory own-checks-bad $(WIDE_CHECK_ARGS)

.PHONY: wide-check-floorplan wide-check-floorplan-bad wide-check-spares wide-check-spares-bad wide-power-sources \
    wide-check-power-sources wide-check-power-sources-bad wide-own-checks wide-own-checks-bad

# 512-UNDERLYING DERIVATIVE CHECKS
# The derivative's floorplan check holds its placed layout, outline settings, bump map, chains and
# spare grid to its rectangle's rules. Each bad case changes one thing in a copy of the layout or
# the bump list and must fail on its own item.
RG512_CHECKS := $(RG512)/checks
RG512_FLOOR_DEF ?= $(RG512_OUT)/placed.def
RG512_FLOOR_INPUTS = $(foreach lef,$(PNR_LEFS),--lef $(lef)) --config rg512/config.mk --spares $(RG512_OUT)/spares.csv \
    --limits signoff/zuera_rg_512.limits.toml
RG512_FLOOR_CASES := macro-lifted macro-flipped channel-narrow link-edge link-order lane-outside bump-net bump-dropped feed-moved

rg512-check-floorplan rg512-check-floorplan-bad rg512-check-spares rg512-check-spares-bad: PNR_MACROS = $(RG512_MACROS)

rg512-check-floorplan:
	python3 scripts/check_floorplan_rg512.py --def $(RG512_FLOOR_DEF) --bumps $(RG512_OUT)/bumps.csv \
	    --chains $(RG512_OUT)/scan_chains.txt $(RG512_FLOOR_INPUTS)

# One more case takes a scan chain list that is not there.
rg512-check-floorplan-bad:
	@mkdir -p $(RG512_CHECKS)/floorplan_bad
	@status=0; for case in $(RG512_FLOOR_CASES) unreadable; do \
	    run=$(RG512_CHECKS)/floorplan_bad/$$case; rm -rf $$run; mkdir -p $$run; \
	    layout=$$run/placed.def; bumps=$$run/bumps.csv; chains=$(RG512_OUT)/scan_chains.txt; \
	    case $$case in \
	    unreadable) expect="FAIL input"; layout=$(RG512_FLOOR_DEF); bumps=$(RG512_OUT)/bumps.csv; chains=$$run/missing.txt;; \
	    *) expect=$$(python3 scripts/floorplan_rg512_faults.py --case $$case --def $(RG512_FLOOR_DEF) \
	        --bumps $(RG512_OUT)/bumps.csv --out $$run | sed -n 's/^expect //p');; \
	    esac; \
	    if [ -z "$$expect" ]; then echo "FLOORPLAN: the $$case case could not be written"; status=1; continue; fi; \
	    python3 scripts/check_floorplan_rg512.py --def $$layout --bumps $$bumps --chains $$chains $(RG512_FLOOR_INPUTS) \
	        > $$run/check.log 2>&1; \
	    if [ $$? -ne 0 ] && grep -qF "$$expect" $$run/check.log; then \
	        echo "FLOORPLAN: the $$case case failed as expected ($$(grep -m1 -F "$$expect" $$run/check.log))"; \
	    else echo "FLOORPLAN: the $$case case did not fail with $$expect"; status=1; fi; \
	    rm -f $$run/placed.def; \
	done; exit $$status

# Every logic cell lies within 12 um of a spare group of its domain. The bad cases are those of the
# wide derivative, the last one with the groups nearest one cell dropped from the layout and the grid.
RG512_SPARES_DEF ?= $(RG512_OUT)/final.def
RG512_SPARE_DISTANCE := 12
RG512_SPARE_CASES := floating missing moved distance

rg512-check-spares:
	python3 scripts/check_spares.py --def $(RG512_SPARES_DEF) --spares $(RG512_OUT)/spares.csv \
	    $(foreach lef,$(PNR_LEFS),--lef $(lef)) --max-distance $(RG512_SPARE_DISTANCE) --report $(RG512_RUNS)/zuera_rg_512_spares.csv

rg512-check-spares-bad:
	@mkdir -p $(RG512_CHECKS)/spares_bad
	@status=0; for case in $(RG512_SPARE_CASES); do \
	    run=$(RG512_CHECKS)/spares_bad/$$case; \
	    expect=$$(python3 scripts/spare_faults.py --def $(RG512_SPARES_DEF) --case $$case --out $$run.def \
	        --spares $(RG512_OUT)/spares.csv --spares-out $$run.csv --max-distance $(RG512_SPARE_DISTANCE) \
	        | sed -n 's/^expect //p'); \
	    if [ -z "$$expect" ]; then echo "SPARES: the $$case case could not be written"; status=1; continue; fi; \
	    python3 scripts/check_spares.py --def $$run.def --spares $$run.csv $(foreach lef,$(PNR_LEFS),--lef $(lef)) \
	        --max-distance $(RG512_SPARE_DISTANCE) > $$run.log 2>&1; \
	    if [ $$? -ne 0 ] && grep -qF "$$expect" $$run.log; then \
	        echo "SPARES: the $$case case failed as expected ($$(grep -m1 -F "$$expect" $$run.log))"; \
	    else echo "SPARES: the $$case case did not fail with $$expect"; status=1; fi; \
	    rm -f $$run.def; \
	done; exit $$status

# The derivative's supply feed points, from its own bump map. The bad case moves the first VDD
# site's points 2 um east, off their straps.
RG512_BUMPS_TOML := signoff/zuera_rg_512.bumps.toml

rg512-power-sources: $(RG512_OUT)/bumps.csv
	python3 scripts/power_sources.py $< $(RG512_BUMPS_TOML)

rg512-check-power-sources: $(RG512_OUT)/bumps.csv
	python3 scripts/power_sources.py --check $< $(RG512_BUMPS_TOML)

rg512-check-power-sources-bad: $(RG512_OUT)/bumps.csv
	@rm -rf $(RG512_CHECKS)/power_sources_bad && mkdir -p $(RG512_CHECKS)/power_sources_bad
	@python3 scripts/floorplan_rg512_faults.py --case feed-moved --def $(RG512_FLOOR_DEF) --bumps $< \
	    --out $(RG512_CHECKS)/power_sources_bad > /dev/null || { echo "POWER SOURCES: the moved case could not be written"; exit 1; }
	@python3 scripts/power_sources.py --check $(RG512_CHECKS)/power_sources_bad/bumps.csv $(RG512_BUMPS_TOML) \
	    > $(RG512_CHECKS)/power_sources_bad.log 2>&1; status=$$?; cat $(RG512_CHECKS)/power_sources_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^POWER SOURCES FAIL: .* differs from' $(RG512_CHECKS)/power_sources_bad.log; then \
	    echo "POWER SOURCES: the moved feed points failed as expected"; \
	else echo "POWER SOURCES: the moved feed points did not fail"; exit 1; fi

.PHONY: rg512-check-floorplan rg512-check-floorplan-bad rg512-check-spares rg512-check-spares-bad rg512-power-sources \
    rg512-check-power-sources rg512-check-power-sources-bad

# OWN CHECKS OF THE 512-UNDERLYING DERIVATIVE
# The own checks on the derivative's final layout and netlist, with its own synthesis for the reset
# check, its own macro views and models, and its own bench for the SRAM gating runs. The monitor
# takes both closed macros of every bank, 24 macro clock pins in all. The workload retires only
# slots 0 and 1, so the second closed macro of each bank must stay idle through it, and the sweep
# run, which retires every slot, must clock all 24 pins. Two more bad cases hold the gate of a
# second closed macro open in the workload and shut in the sweep. The derivative's floorplan and
# spare checks replace those of the L.
RG512_OWN_CHECKS := scan-shift reset-known power-cycle sram-gating clock-slew slvt-share rg512-check-floorplan rg512-check-spares
RG512_CHECK_ARGS = FLOW_OUT=$(RG512_OUT) LAYOUT_NETLIST=$(RG512_OUT)/final.v FINAL_DEF=$(RG512_OUT)/final.def \
    SCAN_CHAINS=$(RG512_OUT)/scan_chains.txt CHECK_SYNTH_NETLIST=$(RG512_SYNTH_NETLIST) CHECKS=$(RG512_CHECKS) \
    FLOW_RESULTS=$(RG512_RESULTS) PNR_MACROS='$(RG512_MACROS)' RG512_SPARES_DEF=$(RG512_OUT)/final.def \
    MACRO_MODELS='tb/macros/fakeram_256x64.v $(RG512_SRC)/tb/macros/fakeregfile_128x64.v' \
    SRAM_GATING_BENCH='$(addprefix $(RG512_SRC)/,rtl/zuera_rg_pkg.sv tb/reference_model.sv tb/zuera_rg_tb.sv)' \
    SRAM_GATING_DEFINES=CLOSED_MACRO_PAIR SRAM_GATING_IDLE=u_closed_ram1 SRAM_GATING_COVER=sweep \
    SRAM_GATING_CASES='sram_gate_open sram_gate_test_enable sram_gate_closed_open' SRAM_GATING_COVER_CASES=sram_gate_closed_shut \
    CLOCK_SLEW_MACRO_PINS=24 OWN_CHECKS='$(RG512_OWN_CHECKS)' OWN_BAD_CHECKS='$(addsuffix -bad,$(RG512_OWN_CHECKS))'

rg512-own-checks:
	$(MAKE) --no-print-directory own-checks $(RG512_CHECK_ARGS)

rg512-own-checks-bad:
	$(MAKE) --no-print-directory own-checks-bad $(RG512_CHECK_ARGS)

.PHONY: rg512-own-checks rg512-own-checks-bad
