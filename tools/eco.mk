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

.PHONY: eco-src eco-synth
