DESIGN := zuera_rg
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

all: synth

include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/views.mk
-include model/model.mk

# SIGN-OFF
signoff: synth
	$(MAKE) final
	signoff run signoff/zuera_rg.toml; status=$$?; \
	$(MAKE) --no-print-directory own-checks LAYOUT_NETLIST=$(FLOW_OUT)/final.v || status=1; exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

.PHONY: all signoff ci
