# RELEASE 1.6 SOURCES
# The base sources hold the release 1.5 function. The release 1.6 patch set in eco/patches is applied
# to a copy of them under build/, and the copy is synthesized with the same script. The L and the
# wide derivative are laid out from that netlist, and the 512-underlying derivative's sources are
# patched from the copy.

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
# The flow's SDC comes with it, since every layout of this netlist reads it.
eco-synth: $(ECO_SYNTH_NETLIST) $(SYNTH)/$(DESIGN).sdc

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/.patched $(call content,tools/synth.tcl $(SDC_FILES)) | kit
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	gatesyn tools/synth.tcl $(KIT) $(ECO_SYNTH) $(ECO_RTL_FILES) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|^(cells|registers|area|worst slack)' $(ECO_SYNTH)/synth.log

.PHONY: eco-src eco-synth
