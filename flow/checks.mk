CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(abspath $(dir $(CHECKS_MK))/..)
CHECKS_WORK := $(CHECKS_ROOT)/build/checks
CHECKS_TILE_RESULTS := $(CHECKS_ROOT)/build/tile/results/asap7/clb_tile/base
CHECKS_TOP_RESULTS := $(CHECKS_ROOT)/build/top/results/asap7/clb_fabric/base

.PHONY: check-fourstate check-scan-tile check-scan-top check-vt check-equiv-tile metastability

# four-state reset, on the synthesised top with every tile inside
# FOURSTATE_TILE may also list the tile RTL, package first.
FOURSTATE_TOP ?= $(CHECKS_TOP_RESULTS)/1_2_yosys.v
FOURSTATE_TILE ?= $(CHECKS_TILE_RESULTS)/1_2_yosys.v

check-fourstate:
	$(CHECKS_ROOT)/scripts/fourstate/run.sh $(CHECKS_WORK)/fourstate $(FOURSTATE_TOP) $(FOURSTATE_TILE)

# scan shift through every chain, on the placed netlists or the databases that hold them
SCAN_TILE ?= $(CHECKS_TILE_RESULTS)/3_place.odb
SCAN_TOP ?= $(CHECKS_TOP_RESULTS)/3_place.odb

check-scan-tile:
	$(CHECKS_ROOT)/scripts/scan_shift/run.sh $(CHECKS_WORK)/scan_shift/tile clb_tile $(SCAN_TILE)

check-scan-top:
	$(CHECKS_ROOT)/scripts/scan_shift/run.sh $(CHECKS_WORK)/scan_shift/top clb_fabric $(SCAN_TOP) $(SCAN_TILE)

# slvt share of the fabric, the top's own cells and eight tiles
VT_TILE_DB ?= $(CHECKS_TILE_RESULTS)/6_final.odb
VT_TOP_DB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
VT_SLVT_LIMIT := 32

check-vt:
	VT_TILE_DB=$(VT_TILE_DB) VT_TOP_DB=$(VT_TOP_DB) VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) \
	  openroad -exit -no_splash -threads 2 $(CHECKS_ROOT)/scripts/vt_share.tcl

# routed tile against its synthesised netlist, with the loops cut at the breakpoints
EQUIV_SYNTH ?= $(CHECKS_TILE_RESULTS)/1_2_yosys.v
EQUIV_FINAL ?= $(CHECKS_TILE_RESULTS)/6_final.v

check-equiv-tile:
	$(CHECKS_ROOT)/scripts/loop_equiv/run.sh $(CHECKS_WORK)/loop_equiv $(EQUIV_SYNTH) $(EQUIV_FINAL)

# clock insertion delay and skew of both levels at the slow and fast corners, from the routed
# databases and the flow's extracted parasitics
.PHONY: check-clocks
check-clocks:
	for corner in slow fast; do \
	  CLOCK_DB=$(CHECKS_TILE_RESULTS)/6_final.odb CLOCK_SPEF=$(CHECKS_TILE_RESULTS)/6_final.spef \
	  CLOCK_SDC=$(CHECKS_ROOT)/constraints/clb_tile_func.sdc CLOCK_CORNER=$$corner \
	  openroad -no_splash -threads 4 -exit $(CHECKS_ROOT)/scripts/clock_report.tcl || exit 1; \
	  CLOCK_DB=$(CHECKS_TOP_RESULTS)/6_final.odb CLOCK_SPEF=$(CHECKS_TOP_RESULTS)/6_final.spef \
	  CLOCK_SDC=$(CHECKS_ROOT)/constraints/clb_fabric_func.sdc CLOCK_CORNER=$$corner \
	  CLOCK_LIBS=$(CHECKS_ROOT)/build/views/clb_tile_$$corner.lib \
	  openroad -no_splash -threads 4 -exit $(CHECKS_ROOT)/scripts/clock_report.tcl || exit 1; \
	done

# resolution time constant of the synchroniser flop at SS, for the clocking section's MTBF
METASTABILITY_JOBS ?= 6

metastability:
	python3 $(CHECKS_ROOT)/scripts/metastability/characterise.py --out build/metastability --jobs $(METASTABILITY_JOBS)
