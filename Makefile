DESIGN := zuera_rg
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

all: synth

include tools/synth.mk
include tools/pnr.mk
-include model/model.mk

# SIGN-OFF
signoff: synth
	$(MAKE) final
	signoff run signoff/zuera_rg.toml

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

.PHONY: all signoff ci
