# ============================================================================
# scan_sim.mk : simulator command of the scan shift run
# ============================================================================

SIM_TOOL         ?= poppy
SCAN_SIM_THREADS ?= 3

# $(call SIM_NETLIST_RUN,FILE_LIST,TOP,PLUSARGS,LOG) compiles the files named
# in FILE_LIST, one a line, and runs TOP once in four states with the cells'
# specify blocks off. The output goes to LOG, and the status is the
# simulator's own.
SIM_NETLIST_RUN = $(SIM_TOOL) sim -nospecify --threads $(SCAN_SIM_THREADS) --timescale 1ns/1ps \
                  -f $(1) --top $(2) $(3) > $(4) 2>&1
