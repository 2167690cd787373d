# THE 1.2 GHZ GRADE: BENCH
# The grade's run folders are written by tests/cases/generate_grade.py from the generator of the ECO 1 copy, with the
# grade's clocks and reset length, and run on the patched RTL and bench at the grade's clk_dsp period.
GRADE_PERIOD_NS := 0.8333
GRADE_CASES ?= tests/cases/grade_$(GRADE)
GRADE_GENERATOR := tests/cases/generate_grade.py
GRADE_RUNS := workload ahb capture dac_fast dac_slow reset_random resets slice_enable swaps symbols extremes meet
GRADE_BENCH_HOME := build/grade_bench
GRADE_BENCH_SRC := $(GRADE_BENCH_HOME)/src
GRADE_BENCH_LOG := $(GRADE_BENCH_HOME)/bench.log
GRADE_FRONT_OUT ?= $(GRADE_BENCH_HOME)/front

# The targets that CI runs for the grade's bench.
GRADE_BENCH_CI := grade-lint grade-vectors-check grade-bench signoff-grade-front

# The bench script builds under its own root, so the grade runs it from a copy of the patched RTL and bench and
# never shares a build folder with eco-bench.
$(GRADE_BENCH_SRC)/copied: $(ECO_STAMP)
	rm -rf $(GRADE_BENCH_SRC)
	mkdir -p $(GRADE_BENCH_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(GRADE_BENCH_SRC)/
	@touch $@

.PHONY: grade-lint grade-vectors-check grade-bench grade-bench-self-test signoff-grade-front
grade-lint: eco-lint

grade-vectors-check: $(ECO_STAMP)
	rm -rf $(GRADE_BENCH_HOME)/vectors
	python3 $(GRADE_GENERATOR) --generator $(ECO_SRC)/tests/cases/generate.py --out $(GRADE_BENCH_HOME)/vectors
	diff -rq $(GRADE_BENCH_HOME)/vectors $(GRADE_CASES)

# Every run must pass, and the workload must give the throughput and latency of the release.
grade-bench: $(GRADE_BENCH_SRC)/copied
	set -o pipefail; BENCH_JOBS=4 $(GRADE_BENCH_SRC)/tb/run_bench.sh --cases $(abspath $(GRADE_CASES)) \
	    --period $(GRADE_PERIOD_NS) | tee $(GRADE_BENCH_LOG)
	@for run in $(GRADE_RUNS); do \
	    grep -Eq "^$$run +PASS " $(GRADE_BENCH_LOG) || { echo "grade-bench: run $$run did not pass"; exit 1; }; \
	done
	@grep -Eq '^workload +PASS .* latency_cycles 34 samples_per_cycle 2\.000 *$$' $(GRADE_BENCH_LOG) || \
	    { echo "grade-bench: the workload did not give latency 34 and 2.000 samples a cycle"; exit 1; }

grade-bench-self-test: $(GRADE_BENCH_SRC)/copied
	BENCH_JOBS=4 $(GRADE_BENCH_SRC)/tb/run_bench.sh --cases $(abspath $(GRADE_CASES)) --period $(GRADE_PERIOD_NS) \
	    --self-test

# The reports go to a folder of their own, because a run empties its folder first, and the grade's hand-off and
# release figures read the full sign-off runs under build/signoff.
signoff-grade-front: eco-source
	signoff run signoff/$(GRADE_SLICE).toml --only lock,design,bench -j 4 --out $(GRADE_FRONT_OUT)/$(GRADE_SLICE)
	signoff run signoff/$(GRADE_TILE).toml --only lock,design,bench -j 4 --out $(GRADE_FRONT_OUT)/$(GRADE_TILE)
