# RELEASE 1.8 DERIVATIVE, 128 UNDERLYINGS A BANK
# The patched 1.6 sources are copied and the derivative's patch set in rg512/patches is applied on
# top, so that the derivative reads as a diff against release 1.6. Its synthesis is the 1.5 script
# with the derivative's macros.

RG512 := build/rg512
RG512_SRC := $(RG512)/src
RG512_PATCHES := $(sort $(wildcard rg512/patches/*.patch))
RG512_DESIGN := $(RG512)/design.json
RG512_SYNTH := $(RG512)/synth
RG512_SYNTH_NETLIST := $(RG512_SYNTH)/$(DESIGN).v
RG512_MACROS := fakeram_256x64 fakeregfile_128x64
RG512_RTL_FILES = $(addprefix $(RG512_SRC)/,$(shell jq -r '.files[]' $(RG512_SRC)/design.json))

# PATCHED SOURCES
rg512-src: $(RG512_SRC)/.patched

$(RG512_SRC)/.patched: $(ECO_SRC)/.patched $(call content,$(RG512_PATCHES))
	rm -rf $(RG512_SRC) && mkdir -p $(RG512_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(RG512_SRC)/
	cp design.json $(RG512_SRC)/design.json
	for patch in $(RG512_PATCHES); do patch -p1 -s -d $(RG512_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	jq --arg dir $(RG512_SRC)/ '.files |= map($$dir + .) | .bench.files |= map($$dir + .)' $(RG512_SRC)/design.json > $(RG512_DESIGN)
	touch $@

# SYNTHESIS
$(KIT)/fakeregfile_128x64.lib: | $(KIT)/.folder
	cp $(PLATFORM_LIB)/fakeregfile_128x64.lib $@

rg512-synth: $(RG512_SYNTH_NETLIST)

$(RG512_SYNTH_NETLIST): $(RG512_SRC)/.patched $(call content,tools/synth.tcl $(SDC_FILES)) $(KIT)/fakeregfile_128x64.lib | kit
	rm -rf $(RG512_SYNTH) && mkdir -p $(RG512_SYNTH)
	SYNTH_MACROS="$(RG512_MACROS)" gatesyn tools/synth.tcl $(KIT) $(RG512_SYNTH) $(RG512_RTL_FILES) \
	    > $(RG512_SYNTH)/synth.log 2>&1 || { tail -20 $(RG512_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|^(cells|registers|area|worst slack)' $(RG512_SYNTH)/synth.log

.PHONY: rg512-src rg512-synth
