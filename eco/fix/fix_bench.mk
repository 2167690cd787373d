# MODELS, RUN FOLDERS AND BENCHES OF RELEASES 1.2.1 TO 1.5.1
# Included by the top Makefile after eco/fix/fix.mk, whose copies the rules below take as prerequisites.

FIX_RUNS := workload swaps slice_enable symbols dac_fast dac_slow capture ahb resets reset_random extremes meet
FIX_BENCH_JOBS := 4

# $(1) run folders written, $(2) committed run folders: the same twelve runs, file for file
fix_same_runs = diff <(LC_ALL=C ls $(1)) <(printf '%s\n' $(FIX_RUNS) | LC_ALL=C sort) && \
    for run in $(FIX_RUNS); do diff -rq $(1)/$$run $(2)/$$run || exit 1; done && \
    echo "$@: the $(words $(FIX_RUNS)) run folders are as committed"

# $(1) bench log
fix_runs_passed = for run in $(FIX_RUNS); do \
    grep -Eq "^$$run +PASS " $(1) || { echo "$@: run $$run did not pass"; exit 1; }; \
done; echo "$@: the $(words $(FIX_RUNS)) runs passed"

# $(1) further RTL files. Run from the copy's root.
fix_rtl_options = $$(for file in $$(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$') $(1); do \
    printf -- '--rtl %s ' $$file; done)

# MODELS
# C0's copy takes ECO 2's model and generator, and both take D0's bench and model patches, so the model test of
# ECO 2's copy stands for C0's too. The two model folders and generators are compared first, so that the test fails
# once they part. C0's run folders are checked by fix-c0-vectors-check.
.PHONY: fix-eco1-model-test fix-eco2-model-test
fix-eco1-model-test: $(FIX_eco1_STAMP)
	cd $(FIX_eco1_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_dpd_model.py

fix-eco2-model-test: $(FIX_eco2_STAMP) $(FIX_c0_STAMP)
	diff -r --exclude=__pycache__ $(FIX_eco2_SRC)/model $(FIX_c0_SRC)/model
	cmp $(FIX_eco2_SRC)/tests/cases/generate.py $(FIX_c0_SRC)/tests/cases/generate.py
	cd $(FIX_eco2_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_dpd_model.py

# RUN FOLDERS
.PHONY: fix-eco1-vectors-check fix-eco2-vectors-check fix-c0-vectors-check
fix-eco1-vectors-check fix-eco2-vectors-check fix-c0-vectors-check: fix-%-vectors-check: $(FIX_HOME)/%/src/patched
	rm -rf $(FIX_HOME)/$*/vectors
	python3 $(FIX_HOME)/$*/src/tests/cases/generate.py --out $(FIX_HOME)/$*/vectors
	$(call fix_same_runs,$(FIX_HOME)/$*/vectors,$(FIX_HOME)/$*/src/tests/cases)

# BENCHES
# Every one of the twelve runs must pass. C0's copy runs with C0's gate checkers bound in, as c0-bench does.
.PHONY: fix-eco1-bench fix-eco2-bench fix-c0-bench
fix-eco1-bench fix-eco2-bench: fix-%-bench: $(FIX_HOME)/%/src/patched
	set -o pipefail; BENCH_JOBS=$(FIX_BENCH_JOBS) $(FIX_HOME)/$*/src/tb/run_bench.sh | tee $(FIX_HOME)/$*/bench.log
	@$(call fix_runs_passed,$(FIX_HOME)/$*/bench.log)

fix-c0-bench: $(FIX_c0_STAMP) $(C0_CHECKERS)
	set -o pipefail; cd $(FIX_c0_SRC) && BENCH_JOBS=$(FIX_BENCH_JOBS) tb/run_bench.sh \
	    $(call fix_rtl_options,$(abspath $(C0_CHECKERS))) | tee $(CURDIR)/$(FIX_HOME)/c0/bench.log
	@$(call fix_runs_passed,$(FIX_HOME)/c0/bench.log)

# THE 1.2 GHZ GRADE OF RELEASE 1.3.1
# The grade's run folders are written from the generator of ECO 1's fixed copy, as those of the 1.2 GHz grade are
# from ECO 1's copy, and committed:
#     python3 tests/cases/generate_grade.py --generator build/fix/eco1/src/tests/cases/generate.py \
#         --out tests/cases/grade_131
# The bench runs from a copy of the fixed RTL and bench, so that it shares no build folder with fix-eco1-bench.
FIX_GRADE_CASES := tests/cases/grade_131
FIX_GRADE_HOME := $(FIX_HOME)/grade
FIX_GRADE_BENCH_SRC := $(FIX_GRADE_HOME)/src

$(FIX_GRADE_BENCH_SRC)/copied: $(FIX_eco1_STAMP)
	rm -rf $(FIX_GRADE_BENCH_SRC)
	mkdir -p $(FIX_GRADE_BENCH_SRC)
	cp -r $(FIX_eco1_SRC)/rtl $(FIX_eco1_SRC)/tb $(FIX_GRADE_BENCH_SRC)/
	@touch $@

.PHONY: fix-grade-vectors-check fix-grade-bench
fix-grade-vectors-check: $(FIX_eco1_STAMP)
	rm -rf $(FIX_GRADE_HOME)/vectors
	python3 $(GRADE_GENERATOR) --generator $(FIX_eco1_SRC)/tests/cases/generate.py --out $(FIX_GRADE_HOME)/vectors
	diff -rq $(FIX_GRADE_HOME)/vectors $(FIX_GRADE_CASES)

fix-grade-bench: $(FIX_GRADE_BENCH_SRC)/copied
	set -o pipefail; BENCH_JOBS=$(FIX_BENCH_JOBS) $(FIX_GRADE_BENCH_SRC)/tb/run_bench.sh \
	    --cases $(abspath $(FIX_GRADE_CASES)) --period $(GRADE_PERIOD_NS) | tee $(FIX_GRADE_HOME)/bench.log
	@$(call fix_runs_passed,$(FIX_GRADE_HOME)/bench.log)
	@grep -Eq '^workload +PASS .* latency_cycles 34 samples_per_cycle 2\.000 *$$' $(FIX_GRADE_HOME)/bench.log || \
	    { echo "$@: the workload did not give latency 34 and 2.000 samples a cycle"; exit 1; }

# FAULT CASES
# Each copy is made again without the two RTL fixes, with its own bench and model patches, and must fail the runs
# resets and slice_enable as in d0-fault-cases: the first failure of a run is a word read within D0_FAULT_WINDOW
# cycles of the FIFO write of the word that its ops.txt marks. The grade's case runs the folders of release 1.3.1 at
# the grade's period on ECO 1's copy without the fixes.
FIX_FAULT_HOME := $(FIX_HOME)/faults
FIX_FAULT_RUNS := resets slice_enable
FIX_FAULT_CASES := eco1 eco2 c0 grade

# $(1) case, $(2) base copy's folder, $(3) copy whose bench and model patches are applied
define fix_fault_copy
@test -n "$(FIX_RTL_PATCHES)" || { echo "fault case $(1): no RTL fix to leave out"; exit 1; }
rm -rf $(FIX_FAULT_HOME)/$(1)
mkdir -p $(FIX_FAULT_HOME)/$(1)/src
tar -cf - -C $(2) --exclude=__pycache__ --exclude=./patched --exclude=./build . | tar -xf - -C $(FIX_FAULT_HOME)/$(1)/src
for patch in $(filter-out $(FIX_RTL_PATCHES),$(FIX_$(3)_PATCHES)); do \
    patch -d $(FIX_FAULT_HOME)/$(1)/src -p1 --no-backup-if-mismatch --forward --batch --quiet < $$patch || exit 1; \
done
endef

# $(1) case, $(2) further arguments of the bench
define fix_fault_bench
cd $(FIX_FAULT_HOME)/$(1)/src && BENCH_JOBS=$(FIX_BENCH_JOBS) tb/run_bench.sh $(2) $(FIX_FAULT_RUNS) \
    > $(CURDIR)/$(FIX_FAULT_HOME)/$(1)/bench.txt 2>&1 || true
endef

# $(1) case, $(2) run folders
define fix_fault_check
@status=0; \
for run in $(FIX_FAULT_RUNS); do \
    log=$(FIX_FAULT_HOME)/$(1)/src/build/bench/logs/$$run.log; \
    mark=$$(sed -n 's/^# word \([0-9]*\) of expect.hex, written in cycle \([0-9]*\):.*/\1 \2/p' $(2)/$$run/ops.txt); \
    first=$$(grep -m 1 'BENCH FAIL' $$log 2> /dev/null); \
    read -r word written <<< "$$mark"; \
    failed=$$(sed -n 's/^BENCH FAIL cycle \([0-9]*\): dac word .*/\1/p' <<< "$$first"); \
    if [ ! -s $$log ] || [ $$(wc -w <<< "$$mark") -ne 2 ]; then \
        echo "fault case $(1) $$run: FAIL, no log or no marked word"; status=1; \
    elif [ -z "$$first" ]; then \
        echo "fault case $(1) $$run: FAIL, the run passed without the fixes"; status=1; \
    elif [ -z "$$failed" ] || [ $$failed -lt $$written ] || [ $$failed -gt $$((written + $(D0_FAULT_WINDOW))) ]; then \
        echo "fault case $(1) $$run: FAIL, not on word $$word of cycle $$written: $$first"; status=1; \
    else \
        echo "fault case $(1) $$run: fails on word $$word of cycle $$written as expected: $$first"; \
    fi; \
done; \
[ $$status -eq 0 ] || cat $(FIX_FAULT_HOME)/$(1)/bench.txt; \
exit $$status
endef

.PHONY: fix-fault-cases $(addprefix fix-fault-,$(FIX_FAULT_CASES))
fix-fault-cases:
	status=0; for case in $(FIX_FAULT_CASES); do $(MAKE) --no-print-directory fix-fault-$$case || status=1; done; \
	exit $$status

fix-fault-eco1: $(ECO_STAMP)
	$(call fix_fault_copy,eco1,$(ECO_SRC),eco1)
	$(call fix_fault_bench,eco1)
	$(call fix_fault_check,eco1,$(FIX_FAULT_HOME)/eco1/src/tests/cases)

fix-fault-eco2: $(ECO2_STAMP)
	$(call fix_fault_copy,eco2,$(ECO2_SRC),eco2)
	$(call fix_fault_bench,eco2)
	$(call fix_fault_check,eco2,$(FIX_FAULT_HOME)/eco2/src/tests/cases)

fix-fault-c0: $(C0_STAMP) $(C0_CHECKERS)
	$(call fix_fault_copy,c0,$(C0_SRC),c0)
	$(call fix_fault_bench,c0,$(call fix_rtl_options,$(abspath $(C0_CHECKERS))))
	$(call fix_fault_check,c0,$(FIX_FAULT_HOME)/c0/src/tests/cases)

fix-fault-grade: $(ECO_STAMP)
	$(call fix_fault_copy,grade,$(ECO_SRC),eco1)
	$(call fix_fault_bench,grade,--cases $(abspath $(FIX_GRADE_CASES)) --period $(GRADE_PERIOD_NS))
	$(call fix_fault_check,grade,$(FIX_GRADE_CASES))
