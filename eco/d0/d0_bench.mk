# MODEL AND RUN FOLDERS OF D0
# D0's copy carries its own model and run folders, which are checked as ECO 2's are.
# Included by the top Makefile after D0's include.

.PHONY: d0-model-test d0-vectors-check d0-fault-cases
d0-model-test: $(D0_STAMP)
	cd $(D0_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_dpd_model.py

d0-vectors-check: $(D0_STAMP)
	rm -rf $(D0_HOME)/vectors
	cd $(D0_SRC) && python3 tests/cases/generate.py --out $(CURDIR)/$(D0_HOME)/vectors
	for run in $$(ls $(D0_HOME)/vectors); do diff -rq $(D0_HOME)/vectors/$$run $(D0_SRC)/tests/cases/$$run || exit 1; done

# FAULT CASES
# D0's copy without the two RTL mends (the reset of the basis delay line, and the load target of a pending
# disable) must fail the two runs that check them. Each run's ops.txt names the word of its check and the cycle of
# that word's FIFO write, and the run's first failure must be a word read within D0_FAULT_WINDOW cycles of that
# write, the time that the generator allows a listed word to leave the FIFO. The cycle is compared and not the
# word's number, because after a reset the bench names the first word that it still waits for among those that the
# reset may lose.
D0_MENDS := eco/d0/rtl_slice_reset.patch eco/d0/rtl_top.patch
D0_FAULT_HOME := $(D0_HOME)/faults
D0_FAULT_SRC := $(D0_FAULT_HOME)/src
D0_FAULT_RUNS := resets slice_enable
D0_FAULT_WINDOW := 150

d0-fault-cases: $(C0_STAMP) $(C0_CHECKERS)
	@for mend in $(D0_MENDS); do \
	    case " $(D0_PATCHES) " in *" $$mend "*) ;; *) echo "d0 fault cases: no $$mend under eco/d0"; exit 1 ;; esac; \
	done
	rm -rf $(D0_FAULT_SRC)
	mkdir -p $(D0_FAULT_SRC)
	tar -cf - -C $(C0_SRC) --exclude=__pycache__ --exclude=./patched --exclude=./build . | tar -xf - -C $(D0_FAULT_SRC)
	for patch in $(filter-out $(D0_MENDS),$(D0_PATCHES)); do \
	    patch -d $(D0_FAULT_SRC) -p1 --no-backup-if-mismatch --forward --batch --quiet < $$patch || exit 1; \
	done
	cd $(D0_FAULT_SRC) && tb/run_bench.sh $$(for file in $$(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$') \
	    $(abspath $(C0_CHECKERS)); do printf -- '--rtl %s ' $$file; done) $(D0_FAULT_RUNS) \
	    > $(CURDIR)/$(D0_FAULT_HOME)/bench.txt 2>&1 || true
	@status=0; \
	for run in $(D0_FAULT_RUNS); do \
	    log=$(D0_FAULT_SRC)/build/bench/logs/$$run.log; \
	    mark=$$(sed -n 's/^# word \([0-9]*\) of expect.hex, written in cycle \([0-9]*\):.*/\1 \2/p' \
	        $(D0_FAULT_SRC)/tests/cases/$$run/ops.txt); \
	    first=$$(grep -m 1 'BENCH FAIL' $$log 2> /dev/null); \
	    read -r word written <<< "$$mark"; \
	    failed=$$(sed -n 's/^BENCH FAIL cycle \([0-9]*\): dac word .*/\1/p' <<< "$$first"); \
	    if [ ! -s $$log ] || [ $$(wc -w <<< "$$mark") -ne 2 ]; then \
	        echo "fault case $$run: FAIL, no log or no marked word"; status=1; \
	    elif [ -z "$$first" ]; then \
	        echo "fault case $$run: FAIL, the run passed without the mends"; status=1; \
	    elif [ -z "$$failed" ] || [ $$failed -lt $$written ] || [ $$failed -gt $$((written + $(D0_FAULT_WINDOW))) ]; then \
	        echo "fault case $$run: FAIL, not on word $$word of cycle $$written: $$first"; status=1; \
	    else \
	        echo "fault case $$run: fails on word $$word of cycle $$written as expected: $$first"; \
	    fi; \
	done; \
	[ $$status -eq 0 ] || cat $(D0_FAULT_HOME)/bench.txt; \
	exit $$status
