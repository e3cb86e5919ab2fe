# HAND-OFF VIEWS
# Abstract, timing views, parasitics, netlists, constraints, power intent and GDS of the final layout,
# for chip integration. laypnr writes them, one session per corner, from the final database that the
# final DEF was written with. openroad, sta, KLayout and tclsh read each of them back.

VIEWS := build/views
VIEW_NAME := $(DESIGN)
# Names that no view may hold: the flow's top module, once the views take a name of their own
VIEW_OLD_NAMES = $(filter-out $(VIEW_NAME),$(DESIGN))
VIEW_OUTLINE := L
VIEW_EXE := /usr/local/bin/laypnr
VIEW_THREADS := 4
VIEW_PYTHON := $(or $(PYTHON_EXE),python3)

# The views come from the L's final layout, which the layout include rebuilds where the content of
# one of its inputs has changed. The final database is written in the same step as the final DEF. A
# derivative sets these from its own layout, and names its views VIEW_NAME, while the flow's top
# module stays DESIGN.
VIEW_DEF := $(FLOW_OUT)/final.def
VIEW_GDS_SOURCE := $(FLOW_OUT)/final.gds
VIEW_ODB := $(FLOW_RESULTS)/6_final.odb
VIEW_RTL_UPF := upf/$(DESIGN).upf
VIEW_SCRIPT := $(call content,flow/views.tcl)

$(VIEW_ODB): $(VIEW_DEF) ;

VIEW_KIT := $(FLOW_HOME)/platforms/asap7
VIEW_TECH_LEF := $(VIEW_KIT)/lef/asap7_tech_1x_201209.lef
# The kit's SRAM macros that the layout places; a derivative with other memories names its own.
VIEW_MACROS := fakeram_256x64 fakeregfile_64x64
VIEW_MACRO_LEFS := $(foreach macro,$(VIEW_MACROS),$(VIEW_KIT)/lef/$(macro).lef)
VIEW_MACRO_ARGS := $(foreach lef,$(VIEW_MACRO_LEFS),--macro $(basename $(notdir $(lef))))
VIEW_LEFS := $(VIEW_TECH_LEF) $(foreach vt,L R SL,$(VIEW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(VIEW_MACRO_LEFS)

# CORNERS AND MODES
# The macros have typical views only, which serve every corner.
VIEW_CORNERS := slow fast typical
VIEW_CORNER_slow := SS
VIEW_CORNER_fast := FF
VIEW_CORNER_typical := TT
VIEW_MODES := func func_sw_off scan_shift
view_libs = $(foreach vt,LVT RVT SLVT,$(foreach lib,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(VIEW_KIT)/lib/NLDM/asap7sc7p5t_$(lib))) \
    $(foreach macro,$(VIEW_MACROS),$(VIEW_KIT)/lib/NLDM/$(macro).lib)

VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(mode)_$(corner).sdc))
VIEW_SCAN_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_scan_shift_$(corner).lib)
VIEW_FILES := $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME)_physical.v \
    $(VIEWS)/$(VIEW_NAME).upf $(VIEWS)/$(VIEW_NAME)_netlist.upf \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib $(VIEWS)/$(VIEW_NAME)_$(corner).spef) $(VIEW_SCAN_LIBS) \
    $(VIEW_SDCS)

# READ BACK
# Each view is read by the tool that would use it, and any error or unexpected warning fails. The
# kit's own Liberty warns of timing groups on output pins (STA-1212), and a session without Liberty
# warns of every cell (ORD-2011). The functional and the scan shift models are read in sessions of
# their own, because the timer takes libraries of one cell as corners of each other and warns of
# every arc that the first one lacks (1111). Only the scan shift model has the clock-to-output arc
# of a scan output, which the functional mode holds low.
VIEW_RUN = /usr/bin/time -f 'Elapsed time: %E'
view_log_clean = ! grep -E '^(\[(ERROR|WARNING) |Error|Warning)' $(1) \
    | grep -v 'STA-1212\] $(VIEW_KIT)/\|^Warning 1212: $(VIEW_KIT)/$(if $(2),\|$(2))'

VIEW_TIMING_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/check_timing_$(corner).log)

# The reserved record bits are read, so each has a receiver on its lane's supply.
RESERVED_PORTS := $(foreach lane,0 1 2 3 4 5 6 7,$(foreach bit,32 33 34 35 36 37 38 39 40 41 42 43 44 45 46,'lane$(lane)_data[$(bit)]'))

views: view-set wide-views rg512-views

# BLOCKED LAYERS
# The L's abstract blocks these over its outline: the wells, active, gate and threshold implants that
# fill the rows, and M1 to M9. Over a rectangle the abstract writer blocks only the layers that hold
# a shape of the layout, and leaves the first four open, so a derivative in a rectangle passes them
# as VIEW_BLOCKED_LAYERS. Release 1.7's abstract was written without them and stays so.
ABSTRACT_BLOCKED_LAYERS := nwell pwell Gate Active LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9
VIEW_BLOCKED_LAYERS :=

# ONE SET OF VIEWS
view-set: $(VIEW_FILES) $(VIEW_TIMING_CHECKS)
	python3 scripts/check_abstract.py --lef $(VIEWS)/$(VIEW_NAME).lef --def $(VIEW_DEF) --outline $(VIEW_OUTLINE) \
	    $(if $(VIEW_BLOCKED_LAYERS),--blocked-layers $(VIEW_BLOCKED_LAYERS))
	VIEW_STEP=check_lef DESIGN=$(VIEW_NAME) TECH_LEFS="$(VIEW_TECH_LEF)" VIEW_LEF=$(VIEWS)/$(VIEW_NAME).lef FINAL_DEF=$(VIEW_DEF) \
	    openroad -no_init -threads $(VIEW_THREADS) -exit flow/views.tcl > $(VIEWS)/check_lef.log 2>&1 \
	    || { tail -20 $(VIEWS)/check_lef.log; exit 1; }
	grep '^check ' $(VIEWS)/check_lef.log
	$(call view_log_clean,$(VIEWS)/check_lef.log)
	VIEW_STEP=check_netlist DESIGN=$(VIEW_NAME) TECH_LEFS="$(VIEW_LEFS)" VIEW_PHYSICAL_NETLIST=$(VIEWS)/$(VIEW_NAME)_physical.v \
	    LAYOUT_INSTANCES=$$(sed -n 's/^COMPONENTS \([0-9]*\) ;/\1/p' $(VIEW_DEF)) UPF_SUBSET=$(VIEWS)/upf/openroad.upf \
	    $(VIEW_RUN) openroad -no_init -threads $(VIEW_THREADS) -exit flow/views.tcl > $(VIEWS)/check_netlist.log 2>&1 \
	    || { tail -20 $(VIEWS)/check_netlist.log; exit 1; }
	grep -E '^check |Elapsed' $(VIEWS)/check_netlist.log
	$(call view_log_clean,$(VIEWS)/check_netlist.log,ORD-2011\] LEF master .* has no liberty cell)
	! grep -nE '\b(FILLER|DECAP|TAPCELL)[a-z0-9]*_ASAP7' $(VIEWS)/$(VIEW_NAME).v
	tclsh scripts/check_upf.tcl $(VIEWS)/$(VIEW_NAME)_netlist.upf $(VIEWS)/upf/netlist_openroad.upf
	$(call check_power_intent,$(VIEWS)/$(VIEW_NAME),$(VIEWS)/$(VIEW_NAME)_netlist.upf,$(VIEWS)/upf/netlist_openroad.upf) \
	    > $(VIEWS)/check_power_intent.log 2>&1 || { tail -20 $(VIEWS)/check_power_intent.log; exit 1; }
	grep -E '^(check |POWER INTENT)|Elapsed' $(VIEWS)/check_power_intent.log
	$(call view_log_clean,$(VIEWS)/check_power_intent.log,ORD-2011\] LEF master .* has no liberty cell)
	python3 scripts/check_receivers.py --netlist $(VIEWS)/$(VIEW_NAME)_physical.v --upf $(VIEWS)/$(VIEW_NAME)_netlist.upf \
	    --ports $(RESERVED_PORTS) --switched '^lane[4-7]_'
	VIEW_STEP=check_models DESIGN=$(VIEW_NAME) VIEW_LIBS="$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib)" \
	    sta -no_init -exit flow/views.tcl > $(VIEWS)/check_models.log 2>&1 || { tail -20 $(VIEWS)/check_models.log; exit 1; }
	grep '^check ' $(VIEWS)/check_models.log
	$(call view_log_clean,$(VIEWS)/check_models.log)
	python3 scripts/check_models.py $(foreach corner,fast typical slow,$(VIEWS)/$(VIEW_NAME)_$(corner).lib)
	VIEW_STEP=check_models DESIGN=$(VIEW_NAME) VIEW_LIBS="$(VIEW_SCAN_LIBS)" \
	    sta -no_init -exit flow/views.tcl > $(VIEWS)/check_models_scan_shift.log 2>&1 \
	    || { tail -20 $(VIEWS)/check_models_scan_shift.log; exit 1; }
	grep '^check ' $(VIEWS)/check_models_scan_shift.log
	$(call view_log_clean,$(VIEWS)/check_models_scan_shift.log)
	python3 scripts/check_models.py --pin 'scan_out[1]' $(foreach corner,fast typical slow,$(VIEWS)/$(VIEW_NAME)_scan_shift_$(corner).lib)
	grep -hE '^check |^worst slack|unannotated|Elapsed' $(VIEW_TIMING_CHECKS)
	grep -h '^worst slack\|^constraints' $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(mode)_$(corner).log)) /dev/null
	$(VIEW_PYTHON) scripts/check_gds.py --gds $(VIEWS)/$(VIEW_NAME).gds --top $(VIEW_NAME) --def $(VIEW_DEF) $(VIEW_MACRO_ARGS)
	$(VIEW_PYTHON) scripts/check_view_names.py --name $(VIEW_NAME) $(foreach name,$(VIEW_OLD_NAMES),--old-name $(name)) $(VIEW_FILES)
	$(if $(filter L,$(VIEW_OUTLINE)),$(MAKE) --no-print-directory check-abstract-release)
	ls -l $(VIEW_FILES)

# WIDE DERIVATIVE
# The release 1.7 derivative's views come from its own final layout, which the layout include
# rebuilds where an input has changed, and name the cell zuera_rg_wide. Its LEF is new, so only
# the L's views are held to the release 1.3 abstract.
WIDE_VIEWS := $(WIDE)/views
WIDE_VIEW_NAME := zuera_rg_wide
WIDE_VIEW_SET = VIEWS=$(WIDE_VIEWS) VIEW_NAME=$(WIDE_VIEW_NAME) VIEW_OUTLINE=rectangle \
    VIEW_DEF=$(WIDE_OUT)/final.def VIEW_GDS_SOURCE=$(WIDE_OUT)/final.gds VIEW_ODB=$(WIDE_RESULTS)/6_final.odb \
    VIEW_RTL_UPF=$(WIDE_VIEWS)/$(WIDE_VIEW_NAME).upf

wide-views: $(ECO_SYNTH_NETLIST) $(SYNTH)/$(DESIGN).sdc
	$(MAKE) --no-print-directory view-set $(WIDE_FLOW) $(WIDE_VIEW_SET)

# 512-UNDERLYING DERIVATIVE
# The release 1.8 derivative's views come from its own final layout, with its own macros, and name
# the cell zuera_rg_512. No view may name zuera_rg or zuera_rg_wide, so that one library can hold
# all three products. Its abstract is written with the blocked-layer list and checked against it.
RG512_VIEWS := $(RG512)/views
RG512_VIEW_NAME := zuera_rg_512
RG512_VIEW_SET = VIEWS=$(RG512_VIEWS) VIEW_NAME=$(RG512_VIEW_NAME) VIEW_OUTLINE=rectangle \
    VIEW_OLD_NAMES='$(DESIGN) $(WIDE_VIEW_NAME)' VIEW_MACROS='$(RG512_MACROS)' VIEW_BLOCKED_LAYERS='$(ABSTRACT_BLOCKED_LAYERS)' \
    VIEW_DEF=$(RG512_OUT)/final.def VIEW_GDS_SOURCE=$(RG512_OUT)/final.gds VIEW_ODB=$(RG512_RESULTS)/6_final.odb \
    VIEW_RTL_UPF=$(RG512_VIEWS)/$(RG512_VIEW_NAME).upf

rg512-views: $(RG512_SYNTH_NETLIST) $(RG512_SDC)
	$(MAKE) --no-print-directory view-set $(RG512_FLOW) $(RG512_VIEW_SET)

# RELEASED ABSTRACT
# The LEF must equal release 1.3's, whose committed copy differs only in its first line.
ABSTRACT_RELEASE := signoff/zuera_rg_release_1_3.lef
ABSTRACT_LEF ?= $(VIEWS)/$(VIEW_NAME).lef
check-abstract-release:
	tail -n +2 $(ABSTRACT_RELEASE) > $(VIEWS)/release_abstract.lef
	tail -n +2 $(ABSTRACT_LEF) | cmp - $(VIEWS)/release_abstract.lef
	@echo "ABSTRACT RELEASE PASS: $(ABSTRACT_LEF) equals the release 1.3 abstract"

# TIMING CONSTRAINTS OF THE MODELS
# The timing views are written from the functional constraints without their set_driving_cell lines.
$(VIEWS)/sdc/func.sdc: $(call content,$(wildcard constraints/*.sdc))
	rm -rf $(VIEWS)/sdc && mkdir -p $(VIEWS)/sdc
	for file in constraints/*.sdc; do \
	    { echo "# Generated by tools/views.mk from $$file without its set_driving_cell lines"; \
	      sed '/^[[:space:]]*set_driving_cell/d' $$file; } > $(VIEWS)/sdc/$$(basename $$file); \
	done

# TIMING VIEW AND PARASITICS OF EACH CORNER
$(VIEWS)/$(VIEW_NAME)_%.lib $(VIEWS)/$(VIEW_NAME)_%.spef: $(VIEW_ODB) $(VIEW_SCRIPT) $(VIEWS)/sdc/func.sdc
	VIEW_STEP=corner DESIGN=$(DESIGN) VIEW_NAME=$(VIEW_NAME) CORNER=$* LIBS="$(call view_libs,$(VIEW_CORNER_$*))" \
	    FINAL_ODB=$(VIEW_ODB) RCX_RULES=$(VIEW_KIT)/rcx_patterns.rules VIEW_SDC=$(VIEWS)/sdc/func.sdc \
	    VIEW_SPEF=$(VIEWS)/$(VIEW_NAME)_$*.spef VIEW_LIB=$(VIEWS)/$(VIEW_NAME)_$*.lib \
	    $(VIEW_RUN) $(VIEW_EXE) -threads $(VIEW_THREADS) -exit flow/views.tcl \
	    > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

# SCAN SHIFT TIMING VIEW OF EACH CORNER
# The top level times scan shift through the block, so each corner also gets a model of that mode,
# in a session of its own, on the parasitics that the functional view's session extracted.
$(VIEW_SCAN_LIBS): $(VIEWS)/$(VIEW_NAME)_scan_shift_%.lib: $(VIEWS)/$(VIEW_NAME)_%.spef $(VIEW_ODB) $(VIEW_SCRIPT) $(VIEWS)/sdc/func.sdc
	VIEW_STEP=corner DESIGN=$(DESIGN) VIEW_NAME=$(VIEW_NAME) CORNER=$* LIBS="$(call view_libs,$(VIEW_CORNER_$*))" \
	    FINAL_ODB=$(VIEW_ODB) VIEW_SDC=$(VIEWS)/sdc/scan_shift.sdc VIEW_SPEF=$(VIEWS)/$(VIEW_NAME)_$*.spef VIEW_LIB=$@ \
	    $(VIEW_RUN) $(VIEW_EXE) -threads $(VIEW_THREADS) -exit flow/views.tcl \
	    > $(VIEWS)/scan_shift_model_$*.log 2>&1 || { tail -20 $(VIEWS)/scan_shift_model_$*.log; exit 1; }

# HAND-OFF CONSTRAINTS OF EACH MODE AND CORNER
define view_constraints
$(VIEWS)/$(VIEW_NAME)_$(1)_$(2).sdc: $(VIEWS)/$(VIEW_NAME)_$(2).spef $(VIEW_ODB) $(VIEW_SCRIPT) $(call content,$(wildcard constraints/*.sdc))
	VIEW_STEP=constraints DESIGN=$(DESIGN) VIEW_NAME=$(VIEW_NAME) MODE=$(1) CORNER=$(2) LIBS="$$(call view_libs,$$(VIEW_CORNER_$(2)))" \
	    FINAL_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEWS)/$(VIEW_NAME)_$(2).spef MODE_SDC=constraints/$(1).sdc HANDOFF_SDC=$$@ \
	    $(VIEW_RUN) $(VIEW_EXE) -threads $(VIEW_THREADS) -exit flow/views.tcl \
	    > $(VIEWS)/$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

# Each hand-off file must stand alone: it neither sources nor names the sign-off installation, and a
# plain timer reads it, at its corner and with that corner's parasitics, without a warning.
check_handoff_sdc = ! grep -nE '/opt/signoff|^[[:space:]]*source\b|at_mean_arrival|mean_clock_arrival|reference_pin' $(1)

$(VIEWS)/check_timing_%.log: $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_NAME)_$(mode)_%.sdc) $(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME)_%.spef
	$(foreach sdc,$(filter %.sdc,$^),$(call check_handoff_sdc,$(sdc)) &&) true
	VIEW_STEP=check_timing DESIGN=$(VIEW_NAME) LIBS="$(call view_libs,$(VIEW_CORNER_$*))" VIEW_NETLIST=$(VIEWS)/$(VIEW_NAME).v \
	    VIEW_SPEF=$(VIEWS)/$(VIEW_NAME)_$*.spef HANDOFF_SDCS="$(filter %.sdc,$^)" \
	    $(VIEW_RUN) sta -no_init -threads $(VIEW_THREADS) -exit flow/views.tcl > $@.part 2>&1 \
	    || { tail -20 $@.part; exit 1; }
	$(call view_log_clean,$@.part)
	mv $@.part $@

# ABSTRACT
$(VIEWS)/$(VIEW_NAME).lef: $(VIEW_DEF) $(VIEW_SCRIPT)
	mkdir -p $(@D)
	VIEW_STEP=abstract DESIGN=$(DESIGN) VIEW_NAME=$(VIEW_NAME) LEFS="$(VIEW_LEFS)" FINAL_DEF=$(VIEW_DEF) VIEW_LEF=$@ \
	    VIEW_BLOCKED_LAYERS="$(VIEW_BLOCKED_LAYERS)" $(VIEW_RUN) $(VIEW_EXE) -threads $(VIEW_THREADS) -exit flow/views.tcl \
	    > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	grep '^abstract ' $(VIEWS)/abstract.log

# NETLISTS
$(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME)_physical.v &: $(VIEW_ODB) $(VIEW_SCRIPT)
	mkdir -p $(VIEWS)
	VIEW_STEP=netlist DESIGN=$(DESIGN) VIEW_NAME=$(VIEW_NAME) FINAL_ODB=$(VIEW_ODB) VIEW_NETLIST=$(VIEWS)/$(VIEW_NAME).v \
	    VIEW_PHYSICAL_NETLIST=$(VIEWS)/$(VIEW_NAME)_physical.v \
	    $(VIEW_EXE) -threads $(VIEW_THREADS) -exit flow/views.tcl > $(VIEWS)/netlist.log 2>&1 \
	    || { tail -20 $(VIEWS)/netlist.log; exit 1; }
	grep '^netlist ' $(VIEWS)/netlist.log

# GDS
# The kit has no layout of its fake memories, so the flow streams them as empty cells. Each is filled
# with its LEF abstract (outline, pins and labels), which is all that the kit gives of it.
$(VIEWS)/$(VIEW_NAME).gds: $(VIEW_GDS_SOURCE) $(call content,scripts/gds_handoff.py)
	mkdir -p $(@D)
	$(VIEW_PYTHON) scripts/gds_handoff.py --gds $< --out $@ --top $(VIEW_NAME) --tech $(VIEW_KIT)/KLayout/asap7.lyt \
	    --layers $(VIEW_KIT)/KLayout/asap7.lyp $(foreach lef,$(VIEW_MACRO_LEFS),--lef $(lef))

# POWER INTENT
# The RTL's UPF is handed off as written, with the design top and the power state table renamed
# for a derivative. OpenROAD's reader knows only its domains and isolation, which the check writes
# out for it.
$(VIEWS)/$(VIEW_NAME).upf: $(call content,upf/$(DESIGN).upf scripts/check_upf.tcl) $(VIEW_SCRIPT)
	mkdir -p $(VIEWS)/upf
	VIEW_STEP=rtl_power_intent DESIGN=$(DESIGN) VIEW_NAME=$(VIEW_NAME) RTL_UPF=upf/$(DESIGN).upf HANDOFF_UPF=$@.part \
	    tclsh flow/views.tcl
	tclsh scripts/check_upf.tcl $@.part $(VIEWS)/upf/openroad.upf
	mv $@.part $@

# The netlists are flat, so their UPF is written from the final database with the netlist's own
# instance and net names.
$(VIEWS)/$(VIEW_NAME)_netlist.upf: $(VIEW_ODB) $(VIEW_SCRIPT) $(VIEWS)/$(VIEW_NAME).upf
	mkdir -p $(VIEWS)
	VIEW_STEP=power_intent DESIGN=$(DESIGN) VIEW_NAME=$(VIEW_NAME) FINAL_ODB=$(VIEW_ODB) RTL_UPF=$(VIEW_RTL_UPF) NETLIST_UPF=$@ \
	    $(VIEW_EXE) -threads $(VIEW_THREADS) -exit flow/views.tcl > $(VIEWS)/power_intent.log 2>&1 \
	    || { tail -20 $(VIEWS)/power_intent.log; rm -f $@; exit 1; }
	grep '^power intent ' $(VIEWS)/power_intent.log

# The netlist's UPF is read with the logical netlist, and the supply pins come from the physical one.
check_power_intent = VIEW_STEP=check_power_intent DESIGN=$(VIEW_NAME) TECH_LEFS="$(VIEW_LEFS)" VIEW_NETLIST=$(1).v \
    VIEW_PHYSICAL_NETLIST=$(1)_physical.v NETLIST_UPF=$(2) UPF_SUBSET=$(3) \
    $(VIEW_RUN) openroad -no_init -threads $(VIEW_THREADS) -exit flow/views.tcl

# BAD INPUTS
# Each read-back check must fail on a view that is wrong in the way it guards against.
check-abstract-bad:
	@if python3 scripts/check_abstract.py --lef tests/cases/abstract_notch.lef --def tests/cases/l_block.def \
	    | tee -a /dev/stderr | grep -q '^ABSTRACT FAIL: obstruction on M1 lies in the notch'; then \
	    echo "ABSTRACT: failed as expected"; else echo "ABSTRACT: the expected failure did not show"; exit 1; fi
	@if VIEW_STEP=check_lef DESIGN=$(DESIGN) TECH_LEFS="$(VIEW_TECH_LEF)" VIEW_LEF=tests/cases/abstract_notch.lef \
	    FINAL_DEF=tests/cases/l_block.def openroad -no_init -exit flow/views.tcl 2>&1 | tee -a /dev/stderr \
	    | grep -q '2 shapes of $(DESIGN) lie in the notch'; then \
	    echo "ABSTRACT READ BACK: failed as expected"; else echo "ABSTRACT READ BACK: the expected failure did not show"; exit 1; fi

check-gds-bad:
	@if $(VIEW_PYTHON) scripts/check_gds.py --gds tests/cases/gds_empty_macro.gds --top $(DESIGN) --def tests/cases/l_block.def $(VIEW_MACRO_ARGS) \
	    | tee -a /dev/stderr | grep -q '^GDS FAIL: cell fakeregfile_64x64 is empty'; then \
	    echo "GDS: failed as expected"; else echo "GDS: the expected failure did not show"; exit 1; fi

# One shape, a bottom rail that reaches 9 nm below the die, lies outside the outline.
check-gds-outline-bad:
	@if $(VIEW_PYTHON) scripts/check_gds.py --gds tests/cases/gds_south_rail.gds --top $(DESIGN) --def tests/cases/l_block.def $(VIEW_MACRO_ARGS) \
	    | tee -a /dev/stderr | grep -q '^GDS FAIL: 1 shape outside the south edge (y 0, x 0 to 200.88 um), up to 0.009 um (19/0)'; then \
	    echo "GDS OUTLINE: failed as expected"; else echo "GDS OUTLINE: the expected failure did not show"; exit 1; fi

check-handoff-sdc-bad:
	@if $(call check_handoff_sdc,tests/cases/handoff_unresolved.sdc); then \
	    echo "HAND-OFF SDC: the expected failure did not show"; exit 1; else echo "HAND-OFF SDC: failed as expected"; fi

check-upf-bad:
	@if tclsh scripts/check_upf.tcl tests/cases/upf_unclamped.upf /dev/null | tee -a /dev/stderr \
	    | grep -q '^UPF FAIL: isolation lanes_clamped has no -clamp_value'; then \
	    echo "UPF: failed as expected"; else echo "UPF: the expected failure did not show"; exit 1; fi

# A hold buffer on VDD_SW is left out of the switched domain.
check-power-intent-bad:
	@subset=$$(mktemp) && tclsh scripts/check_upf.tcl tests/cases/switched_buffer_left_out.upf $$subset > /dev/null \
	    && if $(call check_power_intent,tests/cases/switched_netlist,tests/cases/switched_buffer_left_out.upf,$$subset) 2>&1 \
	    | tee -a /dev/stderr \
	    | grep -q '^POWER INTENT FAIL: instance hold12 is tied to VDD_SW but is not in PD_SW'; then \
	    rm -f $$subset; echo "POWER INTENT: failed as expected"; else \
	    rm -f $$subset; echo "POWER INTENT: the expected failure did not show"; exit 1; fi

# The receiver of a reserved bit of lane 5 is left on VDD.
check-receivers-bad:
	@if python3 scripts/check_receivers.py --netlist tests/cases/reserved_receiver_on_vdd.v \
	    --upf tests/cases/reserved_receiver_on_vdd.upf --ports 'lane0_data[32]' 'lane5_data[40]' --switched '^lane[4-7]_' \
	    | tee -a /dev/stderr | grep -q '^RECEIVERS FAIL: lane5_data\[40\] is received by input_lane5_data40/A on VDD outside PD_SW'; then \
	    echo "RECEIVERS: failed as expected"; else echo "RECEIVERS: the expected failure did not show"; exit 1; fi

# The L's test abstract on a rectangle of the same box passes, and fails once one pin is moved 10 um.
ABSTRACT_RECTANGLE_BAD := build/checks/abstract_rectangle_bad
check-abstract-rectangle-bad:
	@mkdir -p $(ABSTRACT_RECTANGLE_BAD)
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 200880 182520 ) ;/' tests/cases/l_block.def > $(ABSTRACT_RECTANGLE_BAD)/block.def
	@sed 's/RECT  0 19.988 0.024 20.012 ;/RECT  0 29.988 0.024 30.012 ;/' tests/cases/abstract_notch.lef > $(ABSTRACT_RECTANGLE_BAD)/moved_pin.lef
	@python3 scripts/check_abstract.py --lef tests/cases/abstract_notch.lef --def $(ABSTRACT_RECTANGLE_BAD)/block.def --outline rectangle \
	    || { echo "ABSTRACT RECTANGLE: the unchanged abstract did not pass"; exit 1; }
	@if python3 scripts/check_abstract.py --lef $(ABSTRACT_RECTANGLE_BAD)/moved_pin.lef --def $(ABSTRACT_RECTANGLE_BAD)/block.def --outline rectangle \
	    | tee -a /dev/stderr | grep -q '^ABSTRACT FAIL: pin lane0_valid on M4 at 0 29.988 0.024 30.012 is no shape of the DEF'; then \
	    echo "ABSTRACT RECTANGLE: failed as expected"; else echo "ABSTRACT RECTANGLE: the expected failure did not show"; exit 1; fi

# The test block in a rectangle, written without the list, leaves the wells, active and gate open as
# release 1.7's abstract does, and passes once written with it.
ABSTRACT_LAYERS_BAD := build/checks/abstract_layers_bad
abstract_layers_case = VIEW_STEP=abstract DESIGN=$(DESIGN) LEFS="$(VIEW_LEFS)" FINAL_DEF=$(ABSTRACT_LAYERS_BAD)/block.def \
    VIEW_LEF=$(ABSTRACT_LAYERS_BAD)/$(1).lef VIEW_BLOCKED_LAYERS="$(2)" $(VIEW_EXE) -exit flow/views.tcl \
    > $(ABSTRACT_LAYERS_BAD)/$(1).log 2>&1 || { tail -20 $(ABSTRACT_LAYERS_BAD)/$(1).log; exit 1; }
check-abstract-layers-bad:
	@mkdir -p $(ABSTRACT_LAYERS_BAD)
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 200880 182520 ) ;/' tests/cases/l_block.def > $(ABSTRACT_LAYERS_BAD)/block.def
	@$(call abstract_layers_case,open,)
	@$(call abstract_layers_case,blocked,$(ABSTRACT_BLOCKED_LAYERS))
	@python3 scripts/check_abstract.py --lef $(ABSTRACT_LAYERS_BAD)/blocked.lef --def $(ABSTRACT_LAYERS_BAD)/block.def --outline rectangle \
	    --blocked-layers $(ABSTRACT_BLOCKED_LAYERS) || { echo "ABSTRACT LAYERS: the abstract written with the list did not pass"; exit 1; }
	@if python3 scripts/check_abstract.py --lef $(ABSTRACT_LAYERS_BAD)/open.lef --def $(ABSTRACT_LAYERS_BAD)/block.def --outline rectangle \
	    --blocked-layers $(ABSTRACT_BLOCKED_LAYERS) | tee -a /dev/stderr | grep -q '^ABSTRACT FAIL: no obstruction on nwell$$'; then \
	    echo "ABSTRACT LAYERS: failed as expected"; else echo "ABSTRACT LAYERS: the expected failure did not show"; exit 1; fi

# The RTL's power intent handed off unchanged for the derivative names zuera_rg as its design top.
# The copy that the derivative's views take, renamed as they write it, passes.
VIEW_NAMES_BAD := build/checks/view_names_bad
check-view-names-bad:
	@mkdir -p $(VIEW_NAMES_BAD)
	@VIEW_STEP=rtl_power_intent DESIGN=$(DESIGN) VIEW_NAME=$(WIDE_VIEW_NAME) RTL_UPF=upf/$(DESIGN).upf \
	    HANDOFF_UPF=$(VIEW_NAMES_BAD)/$(WIDE_VIEW_NAME).upf tclsh flow/views.tcl
	@python3 scripts/check_view_names.py --name $(WIDE_VIEW_NAME) --old-name $(DESIGN) $(VIEW_NAMES_BAD)/$(WIDE_VIEW_NAME).upf \
	    || { echo "VIEW NAMES: the renamed power intent did not pass"; exit 1; }
	@if python3 scripts/check_view_names.py --name $(WIDE_VIEW_NAME) --old-name $(DESIGN) upf/$(DESIGN).upf \
	    | tee -a /dev/stderr | grep -q '^NAMES FAIL: upf/$(DESIGN).upf:1: names $(DESIGN): set_design_top $(DESIGN)$$'; then \
	    echo "VIEW NAMES: failed as expected"; else echo "VIEW NAMES: the expected failure did not show"; exit 1; fi

# The derivative's views must name neither zuera_rg nor zuera_rg_wide. The power intent written for
# the wide derivative under the derivative's file name fails, as does the RTL's, each on its own
# old name. The copy renamed for zuera_rg_512 passes.
check-view-names-512-bad:
	@mkdir -p $(VIEW_NAMES_BAD)/kept_wide
	@VIEW_STEP=rtl_power_intent DESIGN=$(DESIGN) VIEW_NAME=$(RG512_VIEW_NAME) RTL_UPF=upf/$(DESIGN).upf \
	    HANDOFF_UPF=$(VIEW_NAMES_BAD)/$(RG512_VIEW_NAME).upf tclsh flow/views.tcl
	@VIEW_STEP=rtl_power_intent DESIGN=$(DESIGN) VIEW_NAME=$(WIDE_VIEW_NAME) RTL_UPF=upf/$(DESIGN).upf \
	    HANDOFF_UPF=$(VIEW_NAMES_BAD)/kept_wide/$(RG512_VIEW_NAME).upf tclsh flow/views.tcl
	@python3 scripts/check_view_names.py --name $(RG512_VIEW_NAME) --old-name $(DESIGN) --old-name $(WIDE_VIEW_NAME) \
	    $(VIEW_NAMES_BAD)/$(RG512_VIEW_NAME).upf || { echo "VIEW NAMES 512: the renamed power intent did not pass"; exit 1; }
	@if python3 scripts/check_view_names.py --name $(RG512_VIEW_NAME) --old-name $(DESIGN) --old-name $(WIDE_VIEW_NAME) \
	    $(VIEW_NAMES_BAD)/kept_wide/$(RG512_VIEW_NAME).upf upf/$(DESIGN).upf > $(VIEW_NAMES_BAD)/kept.log; then \
	    cat $(VIEW_NAMES_BAD)/kept.log; echo "VIEW NAMES 512: the views with old names passed"; exit 1; fi
	@cat $(VIEW_NAMES_BAD)/kept.log >&2
	@if grep -q '^NAMES FAIL: $(VIEW_NAMES_BAD)/kept_wide/$(RG512_VIEW_NAME).upf:1: names $(WIDE_VIEW_NAME): set_design_top $(WIDE_VIEW_NAME)$$' \
	    $(VIEW_NAMES_BAD)/kept.log && grep -q '^NAMES FAIL: upf/$(DESIGN).upf:1: names $(DESIGN): set_design_top $(DESIGN)$$' \
	    $(VIEW_NAMES_BAD)/kept.log; then \
	    echo "VIEW NAMES 512: failed as expected"; else echo "VIEW NAMES 512: the expected failure did not show"; exit 1; fi

# A LEF with the notch's obstruction differs from the released abstract.
check-abstract-release-bad:
	mkdir -p $(VIEWS)
	! $(MAKE) --no-print-directory check-abstract-release ABSTRACT_LEF=tests/cases/abstract_notch.lef

views-bad:
	@failed=""; for check in check-abstract-bad check-abstract-release-bad check-abstract-rectangle-bad check-abstract-layers-bad \
	    check-gds-bad check-gds-outline-bad check-handoff-sdc-bad check-upf-bad check-power-intent-bad check-receivers-bad \
	    check-view-names-bad check-view-names-512-bad; do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "VIEW CHECKS BAD CASES FAIL:$$failed"; exit 1; fi; \
	echo "VIEW CHECKS BAD CASES PASS: each check failed on its bad case"

# Each session is started alone, to stay within the thread count.
.NOTPARALLEL: views view-set

.PHONY: check-abstract-release check-abstract-release-bad views view-set wide-views views-bad check-abstract-bad check-abstract-rectangle-bad \
    check-abstract-layers-bad \
    check-gds-bad check-gds-outline-bad check-handoff-sdc-bad check-upf-bad check-power-intent-bad check-receivers-bad check-view-names-bad \
    rg512-views check-view-names-512-bad
