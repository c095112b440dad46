SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_OUT := build/signoff

.PHONY: coverage coverage-selftest ci-steps help model model-broken bench bench-tile bench-top bench-top-probe function-tile function-top \
	early-tile early-top ci signoff signoff-tile signoff-tile-build signoff-top signoff-top-build signoff-scripts flat-timing-final tile-signoff tile-signoff-ci

help:
	@echo "targets: model bench tile-synth tile-floorplan tile-place top-synth top-floorplan top-place"
	@echo "         function-tile function-top early-tile early-top tile-check ci signoff"

-include flow/tile.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/loops.mk

# frame engine model check (outside CI)
model:
	$(MAKE) -C model model

model-broken:
	$(MAKE) -C model model-broken

# project benches, run directly
bench-tile:
	$(MAKE) -f tb/Makefile.tile run

bench-top:
	$(MAKE) -f tb/Makefile.top run

bench: bench-tile bench-top

# the fabric bench with the frame read latency monitor, which reaches inside the design
bench-top-probe:
	$(MAKE) -f tb/Makefile.top run BUILD=build/tb_probe DEFINES=+define+FRAME_READ_PROBE

# line and branch coverage of the rtl by every bench run
coverage:
	$(MAKE) -f tb/Makefile.coverage coverage BUILD=build/coverage JOBS=4

coverage-selftest:
	$(MAKE) -f tb/Makefile.coverage coverage-selftest BUILD=build/coverage_selftest

# sign-off checks that need only the sources
function-tile:
	signoff run signoff/clb_tile.toml --only lock,design,bench,mutants -j 8 --out $(SIGNOFF_OUT)/function_tile

function-top:
	signoff run signoff/clb_fabric.toml --only lock,design,bench,mutants -j 8 --out $(SIGNOFF_OUT)/function_top

# constraints and taps before routing
early-tile:
	test -f $(TILE_RESULTS)/3_place.odb
	signoff run signoff/clb_tile.toml --early $(TILE_RESULTS)/3_place.odb -j 8 --out $(SIGNOFF_OUT)/early_tile

early-top:
	test -f $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/clb_fabric.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 8 --out $(SIGNOFF_OUT)/early_top

# the steps of .ci/run, in order
CI_STEPS := function-tile function-top coverage-selftest coverage tile-synth tile-floorplan tile-place tile-check check-scan-tile \
	early-tile tile-views top-synth check-fourstate early-top

ci-steps:
	@echo $(CI_STEPS)

ci:
	for step in $(CI_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

# every level from a clean checkout, then the command and the project's own scripts
# Each stage runs through scripts/stage.py, which skips it while build/stamps holds a stamp of
# the same inputs and its outputs are unchanged. The outputs named are the databases and views
# that later stages read or that are handed off, so the checks name none.
signoff: signoff-tile signoff-top signoff-scripts

STAGE := python3 scripts/stage.py

# Tracked files that no build stage reads: the sign-off configurations and pending list, the
# sign-off's design files, the benches, the own checks' make file and the metastability
# characterisation. The tile's build stages read none of the top's flow files and constraints
# either. Editing these files reruns no build stage.
BUILD_IGNORE := --ignore 'signoff/*' --ignore 'designs/*' --ignore 'tb/*' --ignore flow/checks.mk \
	--ignore 'scripts/metastability/*'
TILE_IGNORE := $(BUILD_IGNORE) --ignore 'flow/clb_fabric/*' --ignore flow/top.mk --ignore 'constraints/clb_fabric_*'

# The stages of tile-back run one at a time, and its GDS is left out because tile-eco-swap
# removes it. The top's stages need the tile's views, not its sign-off, so that
# signoff-top-build and signoff-tile can run side by side once the tile is built.
signoff-tile: signoff-tile-build
	$(STAGE) tile-signoff --after tile-views -- $(MAKE) --no-print-directory tile-signoff

# The tile's detailed routing runs at 14 threads, with nothing else beside it; the thread count
# is part of the stage's command, so its result repeats.
signoff-tile-build:
	$(STAGE) tile-synth $(TILE_IGNORE) --output $(TILE_DONE)/1_2_yosys.v -- $(MAKE) --no-print-directory tile-synth
	$(STAGE) tile-floorplan $(TILE_IGNORE) --after tile-synth --output $(TILE_DONE)/2_floorplan.odb -- $(MAKE) --no-print-directory tile-floorplan
	$(STAGE) tile-place $(TILE_IGNORE) --after tile-floorplan --output $(TILE_DONE)/3_place.odb -- $(MAKE) --no-print-directory tile-place
	$(STAGE) tile-cts $(TILE_IGNORE) --after tile-place --output $(TILE_DONE)/4_cts.odb -- $(MAKE) --no-print-directory tile-cts
	$(STAGE) tile-grt $(TILE_IGNORE) --after tile-cts --output $(TILE_DONE)/5_1_grt.odb -- $(MAKE) --no-print-directory tile-grt
	$(STAGE) tile-route $(TILE_IGNORE) --after tile-grt --output $(TILE_DONE)/5_route.odb -- $(MAKE) --no-print-directory tile-route TILE_THREADS=14
	$(STAGE) tile-final $(TILE_IGNORE) --after tile-route -- $(MAKE) --no-print-directory tile-final
	$(STAGE) tile-eco-swap $(TILE_IGNORE) --after tile-final --output $(TILE_DONE)/5_4_eco.odb -- $(MAKE) --no-print-directory tile-eco-swap
	$(STAGE) tile-eco-loops $(TILE_IGNORE) --after tile-eco-swap --output $(TILE_DONE)/6_final.odb --output $(TILE_DONE)/6_final.v \
	  --output $(TILE_DONE)/6_final.spef -- $(MAKE) --no-print-directory tile-eco-loops
	$(STAGE) tile-gds $(TILE_IGNORE) --after tile-eco-loops --output $(TILE_DONE)/6_final.gds -- $(MAKE) --no-print-directory tile-gds
	$(STAGE) tile-views $(TILE_IGNORE) --after tile-gds $(foreach view,clb_tile.lef clb_tile_slow.lib clb_tile_typical.lib clb_tile_fast.lib,--output build/views/$(view)) \
	  -- $(MAKE) --no-print-directory tile-views

# the sign-off command alone, on the tile as built
tile-signoff:
	signoff run signoff/clb_tile.toml -j 8 --out $(SIGNOFF_OUT)/clb_tile

# in CI every check but record, whose figures come from the recorded run of make signoff
TILE_CI_CHECKS := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen
TILE_CI_CHECKS := $(TILE_CI_CHECKS),placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners
TILE_CI_CHECKS := $(TILE_CI_CHECKS),parasitics,slack,clocks,electrical,sdc,constrained,exceptions
TILE_CI_CHECKS := $(TILE_CI_CHECKS),rebuilt,levels,goals,faults

tile-signoff-ci:
	signoff run signoff/clb_tile.toml --only $(TILE_CI_CHECKS) -j 8 --out $(SIGNOFF_OUT)/clb_tile_ci

# The sign-off line starts with + so that make -n reports that stage as well.
signoff-top: signoff-top-build
	+$(STAGE) top-signoff --after top-gds -- signoff run signoff/clb_fabric.toml -j 8 --out $(SIGNOFF_OUT)/clb_fabric

signoff-top-build: signoff-tile-build
	$(STAGE) top-synth $(BUILD_IGNORE) --after tile-views --output $(TOP_DONE)/1_2_yosys.v -- $(MAKE) --no-print-directory top-synth TOP_THREADS=8
	$(STAGE) top-floorplan $(BUILD_IGNORE) --after top-synth --output $(TOP_DONE)/2_floorplan.odb -- $(MAKE) --no-print-directory top-floorplan TOP_THREADS=8
	$(STAGE) top-place $(BUILD_IGNORE) --after top-floorplan --output $(TOP_DONE)/3_place.odb -- $(MAKE) --no-print-directory top-place TOP_THREADS=8
	$(STAGE) top-cts $(BUILD_IGNORE) --after top-place --output $(TOP_DONE)/4_cts.odb -- $(MAKE) --no-print-directory top-cts TOP_THREADS=8
	$(STAGE) top-grt $(BUILD_IGNORE) --after top-cts --output $(TOP_DONE)/5_1_grt.odb -- $(MAKE) --no-print-directory top-grt TOP_THREADS=8
	$(STAGE) top-route $(BUILD_IGNORE) --after top-grt --output $(TOP_DONE)/5_route.odb -- $(MAKE) --no-print-directory top-route TOP_THREADS=12
	$(STAGE) top-eco $(BUILD_IGNORE) --after top-route --output $(TOP_DONE)/6_final.odb --output $(TOP_DONE)/6_final.v \
	  --output $(TOP_DONE)/6_final.spef -- $(MAKE) --no-print-directory top-eco TOP_THREADS=8
	$(STAGE) top-gds $(BUILD_IGNORE) --after top-eco --output $(TOP_DONE)/6_final.gds -- $(MAKE) --no-print-directory top-gds TOP_THREADS=12

TILE_DONE := build/tile/results/asap7/clb_tile/base
TOP_DONE := build/top/results/asap7/clb_fabric/base

signoff-scripts:
	$(STAGE) check-scan-tile --after top-signoff -- $(MAKE) --no-print-directory check-scan-tile SCAN_TILE=$(TILE_DONE)/6_final.odb
	$(STAGE) check-scan-top --after check-scan-tile -- \
	  $(MAKE) --no-print-directory check-scan-top SCAN_TILE=$(TILE_DONE)/6_final.odb SCAN_TOP=$(TOP_DONE)/6_final.odb
	$(STAGE) check-vt --after check-scan-top -- $(MAKE) --no-print-directory check-vt
	$(STAGE) check-clocks --after check-vt -- $(MAKE) --no-print-directory check-clocks
	$(STAGE) check-fourstate --after check-clocks -- $(MAKE) --no-print-directory check-fourstate
	$(STAGE) check-equiv-tile --after check-fourstate -- $(MAKE) --no-print-directory check-equiv-tile
	$(STAGE) check-loops --after check-equiv-tile -- $(MAKE) --no-print-directory check-loops
	$(STAGE) flat-timing-final --after check-loops -- $(MAKE) --no-print-directory flat-timing-final
	$(STAGE) top-ir --after flat-timing-final --output build/top/ir/ir_report.txt -- $(MAKE) --no-print-directory top-ir
	$(STAGE) views --after top-ir --output $(HANDOFF)/MANIFEST.txt -- $(MAKE) --no-print-directory views
	$(STAGE) metastability --after views --output build/metastability/sdfh_ss.json -- $(MAKE) --no-print-directory metastability

# both levels' final netlists flat, each instance with the tile's extracted parasitics
flat-timing-final:
	mkdir -p build/top/flat
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCK_TREE_BUILT=1 \
	  FLAT_TOP_NETLIST=$(TOP_DONE)/6_final.v FLAT_TOP_SPEF=$(TOP_DONE)/6_final.spef \
	  FLAT_TILE_NETLIST=$(TILE_DONE)/6_final.v FLAT_TILE_SPEF=$(TILE_DONE)/6_final.spef \
	  FLAT_REPORT=build/top/flat/flat_timing_final_$${mode}_$$corner.txt \
	  sta -no_splash -threads 8 -exit scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# hand-off views of both levels, from the final databases
# Each file is listed with its source and the run that made it (TILE_RUN and TOP_RUN name the
# runs as runs/runs.csv does), and scripts/views_manifest.py writes MANIFEST.txt from the list.
HANDOFF := build/handoff
HANDOFF_SOURCES := build/handoff.sources
TILE_FINAL := build/tile/results/asap7/clb_tile/base
TOP_FINAL := build/top/results/asap7/clb_fabric/base
TILE_RUN ?= unrecorded tile build
TOP_RUN ?= unrecorded top build
CHECKOUT_RUN = constraints of the checkout
# $(call handoff,source,file in the hand-off,run)
handoff = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\t%s\n' '$(2)' '$(1)' '$(3)' >> $(HANDOFF_SOURCES)

.PHONY: views
views:
	rm -rf $(HANDOFF) $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF)/clb_tile $(HANDOFF)/clb_fabric
	$(call handoff,$(TILE_FINAL)/6_final.gds,clb_tile/clb_tile.gds,$(TILE_RUN))
	$(call handoff,$(TILE_FINAL)/6_final.v,clb_tile/clb_tile.v,$(TILE_RUN))
	$(call handoff,$(TILE_FINAL)/6_final.spef,clb_tile/clb_tile.spef,$(TILE_RUN))
	$(foreach view,clb_tile.lef clb_tile_slow.lib clb_tile_typical.lib clb_tile_fast.lib,\
	  $(call handoff,build/views/$(view),clb_tile/$(view),$(TILE_RUN) (make tile-views)) &&) true
	$(foreach mode,func shift,$(call handoff,constraints/clb_tile_$(mode).sdc,clb_tile/clb_tile_$(mode).sdc,$(CHECKOUT_RUN)) &&) true
	$(MAKE) --no-print-directory loop-hops HOPS_WORK=$(CURDIR)/build/handoff_hops LOOPS_RESULTS=$(CURDIR)/$(TILE_FINAL)
	$(call handoff,build/handoff_hops/hops.csv,clb_tile/clb_tile_hops.csv,$(TILE_RUN) (make loop-hops))
	$(call handoff,build/handoff_hops/segments.csv,clb_tile/clb_tile_breakpoints.csv,$(TILE_RUN) (make loop-hops))
	$(call handoff,$(TOP_FINAL)/6_final.gds,clb_fabric/clb_fabric.gds,$(TOP_RUN))
	$(call handoff,$(TOP_FINAL)/6_final.v,clb_fabric/clb_fabric.v,$(TOP_RUN))
	$(call handoff,$(TOP_FINAL)/6_final.spef,clb_fabric/clb_fabric.spef,$(TOP_RUN))
	$(foreach mode,func shift,$(call handoff,constraints/clb_fabric_$(mode).sdc,clb_fabric/clb_fabric_$(mode).sdc,$(CHECKOUT_RUN)) &&) true
	$(call handoff,signoff/clb_fabric_sources.toml,clb_fabric/clb_fabric_sources.toml,$(CHECKOUT_RUN))
	$(call handoff,build/top/ir/ir_report.txt,clb_fabric/ir_report.txt,$(TOP_RUN) (make top-ir))
	GRID_DB=$(TOP_FINAL)/6_final.odb openroad -no_splash -exit scripts/grid_report.tcl \
	  > $(HANDOFF)/clb_fabric/grid.txt
	printf '%s\t%s\t%s\n' clb_fabric/grid.txt '$(TOP_FINAL)/6_final.odb (scripts/grid_report.tcl)' '$(TOP_RUN)' >> $(HANDOFF_SOURCES)
	GRID_DB=$(TILE_FINAL)/6_final.odb openroad -no_splash -exit scripts/grid_report.tcl \
	  > $(HANDOFF)/clb_tile/grid.txt
	printf '%s\t%s\t%s\n' clb_tile/grid.txt '$(TILE_FINAL)/6_final.odb (scripts/grid_report.tcl)' '$(TILE_RUN)' >> $(HANDOFF_SOURCES)
	python3 scripts/views_manifest.py $(HANDOFF) $(HANDOFF_SOURCES)
