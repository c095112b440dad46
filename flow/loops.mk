LOOPS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
LOOPS_ROOT := $(abspath $(dir $(LOOPS_MK))/..)
LOOPS_WORK ?= $(LOOPS_ROOT)/build/loops/check
LOOPS_RESULTS ?= $(LOOPS_ROOT)/build/tile/results/asap7/clb_tile/base

.PHONY: check-loops

# routed tile timed with every breakpoint opened, held on the arcs where the timer cuts loops
LOOPS_NETLIST ?= $(LOOPS_RESULTS)/6_final.v
LOOPS_SPEF ?= $(LOOPS_RESULTS)/6_final.spef
LOOPS_CONSTRAINTS ?= $(LOOPS_ROOT)/constraints
LOOPS_BREAKPOINTS ?= 120

check-loops:
	$(LOOPS_ROOT)/scripts/loop_timing/run.sh $(LOOPS_WORK) $(LOOPS_NETLIST) $(LOOPS_SPEF) $(LOOPS_CONSTRAINTS) $(LOOPS_BREAKPOINTS)

# delay of each breakpoint hop, for the configuration tool
HOPS_WORK ?= $(LOOPS_ROOT)/build/loops/hops

.PHONY: loop-hops
loop-hops:
	$(LOOPS_ROOT)/scripts/loop_timing/hops.sh $(HOPS_WORK) $(LOOPS_NETLIST) $(LOOPS_SPEF) $(LOOPS_CONSTRAINTS) $(LOOPS_BREAKPOINTS)
