# FIRM DATAPATH PROOF
# The threshold unit's firm totals, saturation, limit compares and trip, and the register file's read
# words of the totals, are proved against a model in wide integers at the package's widths. The
# bench cannot take the firm fills total of the 512-underlying derivative past 19 bits, so this
# proof covers it. The bad case saturates the fills total one bit short and must fail with a
# counterexample.
PROOFS := build/proofs
PROOF_TIMEOUT ?= 900
PROOF_THREADS ?= 4
export PROOF_TIMEOUT PROOF_THREADS

rg512-firm-proof: $(RG512_SRC)/.patched
	proofs/firm_proof.sh $(PROOFS)/rg512 $(RG512_SRC)/rtl

rg512-firm-proof-bad: $(RG512_SRC)/.patched
	proofs/firm_proof.sh --mutant $(PROOFS)/rg512_bad $(RG512_SRC)/rtl

# The same proof at the widths of release 1.6
eco-firm-proof: $(ECO_SRC)/.patched
	proofs/firm_proof.sh $(PROOFS)/eco $(ECO_SRC)/rtl

eco-firm-proof-bad: $(ECO_SRC)/.patched
	proofs/firm_proof.sh --mutant $(PROOFS)/eco_bad $(ECO_SRC)/rtl

.PHONY: rg512-firm-proof rg512-firm-proof-bad eco-firm-proof eco-firm-proof-bad
