# FIRM DATAPATH PROOF
# The threshold unit's firm totals, their saturation and clip, the compare against the firm limits
# and the register reads are held to a model in wide integers at the derivative's widths, by
# induction. The bench cannot take the fills total past 19 bits in its time, so this proof covers it.
# The bad case saturates the fills total at 19 bits, as release 1.6 did, and must fail.
RG512_PROOF := build/proofs/rg512
RG512_PROOF_TASKS := fills contracts delta trip
RG512_PROOF_FILES = proofs/firm_datapath.sby proofs/firm_datapath.sv \
    $(addprefix $(RG512_SRC)/rtl/,zuera_rg_pkg.sv threshold_unit.sv register_file.sv)
RG512_PROOF_SECONDS ?= 1800

rg512-firm-proof: $(RG512_SRC)/.patched
	@rm -rf $(RG512_PROOF)/good && mkdir -p $(RG512_PROOF)/good
	@cp $(RG512_PROOF_FILES) $(RG512_PROOF)/good/
	@cd $(RG512_PROOF)/good && timeout $(RG512_PROOF_SECONDS) sby -f -j 4 firm_datapath.sby $(RG512_PROOF_TASKS) \
	    > proof.log 2>&1; status=$$?; passed=0; \
	for task in $(RG512_PROOF_TASKS); do \
	    if grep -q "\[firm_datapath_$$task\] DONE (PASS, rc=0)" proof.log; then passed=$$((passed + 1)); \
	    echo "FIRM PROOF: $$task proved"; else echo "FIRM PROOF FAIL: $$task not proved, see $(RG512_PROOF)/good/proof.log"; fi; \
	done; \
	if [ $$status -eq 0 ] && [ $$passed -eq $(words $(RG512_PROOF_TASKS)) ]; then echo "FIRM PROOF PASS: $$passed of $(words $(RG512_PROOF_TASKS))"; \
	else echo "FIRM PROOF FAIL: $$passed of $(words $(RG512_PROOF_TASKS)) proved, exit $$status"; exit 1; fi

rg512-firm-proof-bad: $(RG512_SRC)/.patched
	@rm -rf $(RG512_PROOF)/bad && mkdir -p $(RG512_PROOF)/bad
	@cp $(RG512_PROOF_FILES) $(RG512_PROOF)/bad/
	@sed -i 's/wide_fills\[WIDE_FILLS_WIDTH-2:FIRM_FILLS_WIDTH\] != /wide_fills[WIDE_FILLS_WIDTH-2:FIRM_FILLS_WIDTH-1] != /' \
	    $(RG512_PROOF)/bad/threshold_unit.sv
	@test $$(grep -c 'wide_fills\[WIDE_FILLS_WIDTH-2:FIRM_FILLS_WIDTH-1\] != ' $(RG512_PROOF)/bad/threshold_unit.sv) -eq 1 \
	    || { echo "FIRM PROOF: the bad case could not be written"; exit 1; }
	@cd $(RG512_PROOF)/bad && timeout $(RG512_PROOF_SECONDS) sby -f firm_datapath.sby fills > proof.log 2>&1; status=$$?; \
	grep 'failed assertion' proof.log | head -3; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'failed assertion firm_datapath_proof\.fills_' proof.log; then \
	    echo "FIRM PROOF: the fills total saturated at 19 bits failed as expected"; \
	else echo "FIRM PROOF: the bad case did not fail with a counterexample on the fills total (exit $$status)"; exit 1; fi

.PHONY: rg512-firm-proof rg512-firm-proof-bad
