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

include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/views.mk
-include model/model.mk

# SUPPLY FEED POINTS
# Sign-off feeds each supply at the bumps' points on its M9 straps, which the floorplan writes.
power-sources: $(FLOW_OUT)/bumps.csv
	python3 scripts/power_sources.py $< signoff/zuera_rg.bumps.toml

check-power-sources: $(FLOW_OUT)/bumps.csv
	python3 scripts/power_sources.py --check $< signoff/zuera_rg.bumps.toml

check-power-sources-bad:
	! python3 scripts/power_sources.py --check tests/cases/bumps_moved.csv signoff/zuera_rg.bumps.toml

# SIGN-OFF
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

signoff: synth
	$(MAKE) final
	$(MAKE) --no-print-directory check-power-sources
	signoff run signoff/zuera_rg.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks LAYOUT_NETLIST=$(FLOW_OUT)/final.v || status=1; exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

.PHONY: all FORCE signoff ci power-sources check-power-sources check-power-sources-bad
