# LOAD-RATE COUNTERS
# The counters of scripts/power_counts.sv, bound into ECO 2's copy (revision B1's RTL and bench, unchanged), are built
# with the options of tb/run_bench.sh and run on one case with the plusargs that it gives. They print from final
# blocks, after the bench's verdict, which that script would then fail. The verdict is therefore judged here without
# their lines, and the lines go to build/power_counts/counts.txt.
POWER_COUNTS_HOME := build/power_counts
POWER_COUNTS_SOURCE := scripts/power_counts.sv
# The run folder, in the copy or by its absolute path.
POWER_COUNTS_RUN ?= tests/cases/workload
POWER_COUNTS_PERIOD ?= 0.8889
POWER_COUNTS_LOG = $(POWER_COUNTS_HOME)/$(notdir $(POWER_COUNTS_RUN)).log

.PHONY: power-counts
power-counts: $(ECO2_STAMP) $(POWER_COUNTS_SOURCE)
	@rm -rf $(POWER_COUNTS_HOME) && mkdir -p $(POWER_COUNTS_HOME)
	cd $(ECO2_SRC) && verilator --binary --timing --top-module tb_dpd_tile --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -j $(or $(BENCH_JOBS),8) -Mdir $(CURDIR)/$(POWER_COUNTS_HOME)/obj -o tb_dpd_tile \
	    $$(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$') tb/macros/*.v tb/tb_ahb_monitor.sv tb/tb_dpd_tile.sv \
	    $(CURDIR)/$(POWER_COUNTS_SOURCE) > $(CURDIR)/$(POWER_COUNTS_HOME)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(CURDIR)/$(POWER_COUNTS_HOME)/build.log; exit 1; }
	cd $(ECO2_SRC) && folder=$(POWER_COUNTS_RUN); arguments="+case=$$folder"; \
	test -f $$folder/stim.hex || { echo "power counts: no run folder $$folder"; exit 1; }; \
	if grep -Eq '^[[:space:]]*random_init[[:space:]]+1' $$folder/run.txt 2>/dev/null; then \
	    arguments="$$arguments +verilator+rand+reset+2 +verilator+seed+5"; fi; \
	$(CURDIR)/$(POWER_COUNTS_HOME)/obj/tb_dpd_tile $$arguments +period_ns=$(POWER_COUNTS_PERIOD) \
	    > $(CURDIR)/$(POWER_COUNTS_LOG) 2>&1 || { echo "power counts: the bench ended with $$?"; exit 1; }
	@last=$$(grep -v '^POWER_COUNT ' $(POWER_COUNTS_LOG) | grep -v '^[[:space:]]*$$' | grep -v '^- ' | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ] || grep -Eq 'BENCH FAIL|%Error|Assertion failed|\$$error' $(POWER_COUNTS_LOG); then \
	    echo "power counts: the run of $(POWER_COUNTS_RUN) did not pass, see $(POWER_COUNTS_LOG)"; exit 1; fi
	@grep '^POWER_COUNT ' $(POWER_COUNTS_LOG) > $(POWER_COUNTS_HOME)/counts.txt || \
	    { echo "power counts: no POWER_COUNT line in $(POWER_COUNTS_LOG)"; exit 1; }
	@awk 'NF != 6 || $$4 !~ /^[0-9]+$$/ || $$5 !~ /^[0-9]+$$/ || $$6 !~ /^[0-9]+$$/ { print "power counts: unread line " NR ": " $$0; bad = 1 } \
	    END { exit bad }' $(POWER_COUNTS_HOME)/counts.txt
	@grep -E '^BENCH (run|PASS)' $(POWER_COUNTS_LOG)
	@echo "power counts: $$(wc -l < $(POWER_COUNTS_HOME)/counts.txt) counters in $(POWER_COUNTS_HOME)/counts.txt"
