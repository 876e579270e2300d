# The project simulator's command line for unit benches, included by the top Makefile.
# Poppy compiles and runs at once, in four states, and exits 1 on $error or a failed assertion.

SIM_THREADS ?= 4

# $(call SIMULATE,FILE LIST,TOP,ARGUMENTS)
SIMULATE = poppy sim --timescale 1ns/1ps -f $(1) --top $(2) --threads $(SIM_THREADS) $(3)

# $(call SIMULATE_NETLIST,FILE LIST,TOP,ARGUMENTS): a flat netlist with the cells' functions only
# and no specify blocks, NETLIST defined for the bench
SIMULATE_NETLIST = $(call SIMULATE,$(1),$(2),+define+NETLIST -nospecify $(3))

# The project simulator's mode of tools/run_bench.sh, which also starts the name of each run's log
BENCH_SIMULATOR := poppy
