# RELEASE 1.6 BENCH ON THE 1.5 RTL
# The model and bench patches are applied without the RTL patch, and the reserved run must then fail
# at its first reject-trip step. A crash, a time-out or a run that ends in any other way fails the
# target.

ECO_BENCH_BAD := $(ECO)/bench_bad
ECO_BENCH_PATCHES := $(filter-out $(ECO_RTL_PATCHES),$(ECO_PATCHES))
ECO_BENCH_BAD_EXPECT := [reject trip, underlying above 255 on lane 0] no trip, expected the first cancel beat 5 cycles after the take
ECO_BENCH_TIMEOUT ?= 300

eco-bench-bad: $(CHECKS)/models.f
	rm -rf $(ECO_BENCH_BAD) && mkdir -p $(ECO_BENCH_BAD)/src
	cp -r rtl tb $(ECO_BENCH_BAD)/src/
	for patch in $(ECO_BENCH_PATCHES); do patch -p1 -s -d $(ECO_BENCH_BAD)/src --no-backup-if-mismatch < $$patch || exit 1; done
	{ cat $(CHECKS)/models.f; printf '%s\n' $(addprefix $(ECO_BENCH_BAD)/src/,$(RTL_FILES)); \
	    printf '%s\n' $(addprefix $(ECO_BENCH_BAD)/src/,$(BENCH_FILES)); } > $(ECO_BENCH_BAD)/files.f
	@log=$(ECO_BENCH_BAD)/sim.log; \
	timeout $(ECO_BENCH_TIMEOUT) poppy sim -f $(ECO_BENCH_BAD)/files.f --top zuera_rg_tb --timescale 1ns/1ps \
	    --threads 1 --build-threads 4 --seed 1 +test=reserved +seed=1 > $$log 2>&1; status=$$?; \
	grep -E '^(ERROR|bench:|BENCH)' $$log | head -5; \
	if [ $$status -ne 0 ]; then echo "eco-bench-bad: the simulator stopped with status $$status, see $$log"; exit 1; fi; \
	if ! grep -q '^bench: test reserved, ' $$log || ! grep -qx 'BENCH FAIL' $$log || grep -qx 'BENCH PASS' $$log; then \
	    echo "eco-bench-bad: the reserved run did not end in BENCH FAIL, see $$log"; exit 1; fi; \
	if ! grep -qF '$(ECO_BENCH_BAD_EXPECT)' $$log; then \
	    echo "eco-bench-bad: the expected failure ($(ECO_BENCH_BAD_EXPECT)) did not show, see $$log"; exit 1; fi; \
	echo "eco-bench-bad: the reserved run failed on the 1.5 RTL as expected ($(ECO_BENCH_BAD_EXPECT))"

.PHONY: eco-bench-bad
