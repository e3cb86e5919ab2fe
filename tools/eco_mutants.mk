# RELEASE 1.6 MUTANTS
# Each patch in eco/mutants makes one fault of the new logic in its own copy of the patched sources
# under build/eco/mutants, and the bench must then fail in at least one of its twelve runs. A mutant
# that no run fails, or one that gives no verdict, fails the target.

ECO_MUTANTS := $(ECO)/mutants
ECO_MUTANT_PATCHES := $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_JOBS ?= 4
ECO_MUTANT_RUN = ECO_MUTANT_JOBS=$(ECO_MUTANT_JOBS) tools/eco_mutants.sh

eco-mutants: $(ECO_SRC)/.patched $(CHECKS)/models.f
	@$(ECO_MUTANT_RUN) $(ECO_MUTANTS) $(ECO_SRC) $(CHECKS)/models.f $(ECO_MUTANT_PATCHES)

# BAD CASES
# A comment-only mutant must survive, and a mutant with a compile error or one made on the 1.5
# sources must end as an error. Each must fail the run.
define eco_mutant_case
$(ECO_MUTANT_RUN) $(ECO_MUTANTS)/bad $(ECO_SRC) $(CHECKS)/models.f tests/cases/mutant_$(1).patch \
    > $(ECO_MUTANTS)/bad/mutant_$(1).log 2>&1; run_status=$$?; \
grep '^MUTANT' $(ECO_MUTANTS)/bad/mutant_$(1).log; \
if [ $$run_status -ne 0 ] && grep -q '^MUTANT mutant_$(1) $(2)' $(ECO_MUTANTS)/bad/mutant_$(1).log; then \
    echo 'eco-mutants-bad: mutant_$(1) failed the run as expected ($(2))'; \
else \
    echo "eco-mutants-bad: mutant_$(1) did not end in $(2) with a failed run (status $$run_status)"; status=1; \
fi
endef

eco-mutants-bad: $(ECO_SRC)/.patched $(CHECKS)/models.f
	@mkdir -p $(ECO_MUTANTS)/bad; status=0; \
	$(call eco_mutant_case,comment_only,SURVIVED); \
	$(call eco_mutant_case,compile_error,ERROR: does not compile); \
	$(call eco_mutant_case,on_release_1_5,ERROR: the patch does not apply); \
	exit $$status

.PHONY: eco-mutants eco-mutants-bad
