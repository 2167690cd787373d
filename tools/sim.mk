# SIMULATOR
# Included at the end of tools/tools.mk. sim_run compiles and runs one bench in four states and writes the
# log and the exit status (124 for a time-out) for the check that reads them. Netlists run with the kit's cell
# models and without their timing, from unknown values.

SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM_TIMEOUT ?= 120
# The simulator's compiler, which takes Verilator's options and C++ harnesses.
SIM_VERILATE := poppy verilate
SIM_CELL_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))

# $(1) top, $(2) sources, $(3) defines, $(4) plusargs, $(5) log; the status goes beside the log
sim_run = { timeout -k 10 $(SIM_TIMEOUT) poppy sim --timescale 1ns/1ps --top $(1) $(addprefix -D,$(3)) $(2) $(4) \
    > $(5) 2>&1; echo $$? > $(5:.log=.status); }
sim_run_gates = { timeout -k 10 $(SIM_TIMEOUT) poppy sim --timescale 1ns/1ps -nospecify --top $(1) \
    $(addprefix -D,$(3)) $(2) $(SIM_CELL_MODELS) $(4) > $(5) 2>&1; echo $$? > $(5:.log=.status); }
