TILE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TILE_ROOT := $(abspath $(dir $(TILE_MK))/..)
TILE_WORK := $(TILE_ROOT)/build/tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/clb_tile/base
FLOW_HOME ?= /opt/orfs/flow
# the machine is shared, so the thread count is always given
TILE_THREADS ?= 8

# the platform assigns DONT_USE_CELLS outright, so it is passed on the command line
# DFFHQx4 has no scan twin, and SDFH and ICG are needed by the scan swap and the clock gates
# The weak xp cells stay out, except the HB delay cells: the hold repair of the scan hops took
# 2,358 buffers with them barred (tile_route_5), and one HB cell does the work of several.
include $(dir $(TILE_MK))cells.mk
TILE_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(WEAK_CELLS)) SDFL* DFFHQx4_ASAP7_75t_*

TILE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_ROOT)/flow/clb_tile/config.mk \
  WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(TILE_THREADS) \
  DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_FLOORPLAN_STEPS := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
TILE_FLOORPLAN_FROM ?= 2_1_floorplan
TILE_PLACE_STEPS := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
TILE_PLACE_FROM ?= 3_1_place_gp_skip_io

.PHONY: tile-cts tile-grt tile-route tile-final tile-eco tile-eco-swap tile-gds tile-back
.PHONY: tile-synth tile-floorplan tile-place tile-report tile-abstract tile-check tile-image tile-congestion tile-views

tile-synth:
	$(TILE_MAKE) synth
	$(TILE_MAKE) run RUN_SCRIPT=$(TILE_ROOT)/flow/clb_tile/report_synth.tcl RUN_LOG_NAME_STEM=1_report

# each stage starts from the database that the previous one saved
# The floorplan starts from the constraints as they are now, not as synthesis copied them.
tile-floorplan:
	test -f $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_ROOT)/constraints/clb_tile_func.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_MAKE) do-1_synth
	steps=""; run=0; \
	for step in $(TILE_FLOORPLAN_STEPS); do \
	  [ $$step = $(TILE_FLOORPLAN_FROM) ] && run=1; \
	  [ $$run = 1 ] && steps="$$steps do-$$step"; \
	done; \
	test -n "$$steps" && $(TILE_MAKE) $$steps do-2_floorplan do-2_floorplan.sdc

tile-place:
	test -f $(TILE_RESULTS)/2_floorplan.odb
	steps=""; run=0; \
	for step in $(TILE_PLACE_STEPS); do \
	  [ $$step = $(TILE_PLACE_FROM) ] && run=1; \
	  [ $$run = 1 ] && steps="$$steps do-$$step"; \
	done; \
	test -n "$$steps" && $(TILE_MAKE) $$steps do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory -f $(TILE_MK) tile-report tile-abstract

tile-report:
	$(TILE_MAKE) run RUN_SCRIPT=$(TILE_ROOT)/flow/clb_tile/report_place.tcl RUN_LOG_NAME_STEM=3_report

tile-abstract:
	$(TILE_MAKE) run RUN_SCRIPT=$(TILE_ROOT)/flow/clb_tile/abstract.tcl RUN_LOG_NAME_STEM=3_abstract

tile-check:
	CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_CONFIG=$(TILE_ROOT)/flow/clb_tile/config.mk \
	  openroad -exit -no_splash -threads 8 $(TILE_ROOT)/scripts/check_floorplan.tcl

# the gui needs a display, which xvfb provides on a build machine
tile-image:
	TILE_IMAGE=$(TILE_ROOT)/runs/clb_tile_placed.png xvfb-run -a \
	  $(TILE_MAKE) run RUN_SCRIPT=$(TILE_ROOT)/flow/clb_tile/image.tcl RUN_LOG_NAME_STEM=3_image OR_ARGS=-gui
	convert $(TILE_ROOT)/runs/clb_tile_placed.png -colors 32 -strip PNG8:$(TILE_ROOT)/runs/clb_tile_placed.png

tile-congestion:
	$(TILE_MAKE) run RUN_SCRIPT=$(TILE_ROOT)/flow/clb_tile/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

# timing views and abstract for the top, from the routed tile once it exists
TILE_VIEW_DB ?= $(if $(wildcard $(TILE_RESULTS)/6_final.odb),$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/3_place.odb)
TILE_VIEW_SPEF ?= $(if $(findstring 6_final,$(TILE_VIEW_DB)),$(TILE_RESULTS)/6_final.spef)
TILE_VIEWS := $(TILE_ROOT)/build/views

tile-views:
	test -f $(TILE_VIEW_DB)
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(TILE_VIEW_DB) VIEW_SPEF=$(TILE_VIEW_SPEF) VIEW_DIR=$(TILE_VIEWS) \
	  VIEW_SDC=$(TILE_ROOT)/constraints/clb_tile_func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_splash -threads 8 $(TILE_ROOT)/flow/clb_tile/views.tcl \
	    > $(TILE_VIEWS)/clb_tile_$$corner.log 2>&1 || exit 1; \
	  test -s $(TILE_VIEWS)/clb_tile_$$corner.lib || exit 1; \
	done
	$(if $(findstring 6_final,$(TILE_VIEW_DB)),$(TILE_MAKE) run RUN_SCRIPT=$(TILE_ROOT)/flow/clb_tile/abstract.tcl RUN_LOG_NAME_STEM=6_abstract ABSTRACT_DB=6_final.odb,true)
	cp $(TILE_WORK)/abstract/clb_tile.lef $(TILE_VIEWS)/clb_tile.lef

# clock tree, routing and the final database, each stage from the one before
tile-cts:
	test -f $(TILE_RESULTS)/3_place.odb
	$(TILE_MAKE) do-4_1_cts do-4_cts

tile-grt:
	test -f $(TILE_RESULTS)/4_cts.odb
	$(TILE_MAKE) do-5_1_grt

tile-route:
	test -f $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

tile-final:
	test -f $(TILE_RESULTS)/5_route.odb
	$(TILE_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# ECO on the routed database (flow/common/eco.tcl): setup, slew and capacitance repair with
# extracted parasitics, and hold within a small margin so that the repair does not undo hold,
# then the final database and report from its result, in place of tile-final.
TILE_ECO_HOLD_MARGIN ?= 2
tile-eco:
	test -f $(TILE_RESULTS)/5_route.odb
	rm -f $(TILE_RESULTS)/5_4_eco.odb $(TILE_RESULTS)/5_4_eco.sdc
	ECO_SOURCES=$(TILE_ROOT)/flow/clb_tile/adopt.tcl ECO_UNCASE_PORTS=test_mode=0 ECO_HOLD=1 ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) \
	  $(TILE_MAKE) run RUN_SCRIPT=$(TILE_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(TILE_RESULTS)/5_4_eco.odb
	test -f $(TILE_RESULTS)/5_4_eco.sdc
	cp $(TILE_RESULTS)/5_4_eco.odb $(TILE_RESULTS)/6_1_fill.odb
	cp $(TILE_RESULTS)/5_4_eco.sdc $(TILE_RESULTS)/6_1_fill.sdc
	$(TILE_MAKE) do-6_final.sdc do-6_report
	rm -f $(TILE_RESULTS)/6_1_merged.gds $(TILE_RESULTS)/6_final.gds

# The same stage with threshold-voltage swaps alone for setup: no cell moves and no wire is
# touched, so routing is skipped. The slew and hold repairs need the full stage.
tile-eco-swap:
	test -f $(TILE_RESULTS)/5_route.odb
	rm -f $(TILE_RESULTS)/5_4_eco.odb $(TILE_RESULTS)/5_4_eco.sdc
	rm -f $(TILE_RESULTS)/5_4_eco_swaps.txt
	ECO_SOURCES=$(TILE_ROOT)/flow/clb_tile/adopt.tcl ECO_SWAP_ONLY=1 \
	  $(TILE_MAKE) run RUN_SCRIPT=$(TILE_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(TILE_RESULTS)/5_4_eco_swaps.txt
	ECO_SWAPS=$(TILE_RESULTS)/5_4_eco_swaps.txt ECO_IN=$(TILE_RESULTS)/5_route.odb ECO_OUT=$(TILE_RESULTS)/5_4_eco.odb \
	  openroad -exit -no_splash -threads $(TILE_THREADS) $(TILE_ROOT)/flow/common/eco_swap_apply.tcl \
	  > $(TILE_WORK)/logs/asap7/clb_tile/base/5_4_eco_apply.log 2>&1 || exit 1
	cp $(TILE_RESULTS)/5_route.sdc $(TILE_RESULTS)/5_4_eco.sdc
	test -f $(TILE_RESULTS)/5_4_eco.odb
	cp $(TILE_RESULTS)/5_4_eco.odb $(TILE_RESULTS)/6_1_fill.odb
	cp $(TILE_RESULTS)/5_4_eco.sdc $(TILE_RESULTS)/6_1_fill.sdc
	$(TILE_MAKE) do-6_final.sdc do-6_report
	rm -f $(TILE_RESULTS)/6_1_merged.gds $(TILE_RESULTS)/6_final.gds

# Swaps for the paths through the configurable loops, which the stage above times with the
# timer's own loop cuts and never sees. They are chosen on the final database and its
# extracted parasitics with every breakpoint opened (flow/clb_tile/loop_swaps.tcl), made as
# above, and the final database and report are written again. With no swap chosen, the final
# database is kept.
.PHONY: tile-eco-loops
tile-eco-loops:
	test -f $(TILE_RESULTS)/6_final.odb
	test -f $(TILE_RESULTS)/6_final.spef
	rm -f $(TILE_RESULTS)/5_5_eco_loops.odb $(TILE_RESULTS)/5_5_eco_loops_swaps.txt
	$(TILE_MAKE) run RUN_SCRIPT=$(TILE_ROOT)/flow/clb_tile/loop_swaps.tcl RUN_LOG_NAME_STEM=5_5_eco_loops
	test -f $(TILE_RESULTS)/5_5_eco_loops_swaps.txt
	if [ ! -s $(TILE_RESULTS)/5_5_eco_loops_swaps.txt ]; then \
	  echo "tile-eco-loops: no swaps chosen, 6_final.odb kept"; \
	else \
	  ECO_SWAPS=$(TILE_RESULTS)/5_5_eco_loops_swaps.txt ECO_IN=$(TILE_RESULTS)/6_final.odb ECO_OUT=$(TILE_RESULTS)/5_5_eco_loops.odb \
	    openroad -exit -no_splash -threads $(TILE_THREADS) $(TILE_ROOT)/flow/common/eco_swap_apply.tcl \
	    > $(TILE_WORK)/logs/asap7/clb_tile/base/5_5_eco_loops_apply.log 2>&1 || exit 1; \
	  test -f $(TILE_RESULTS)/5_5_eco_loops.odb || exit 1; \
	  cp $(TILE_RESULTS)/5_5_eco_loops.odb $(TILE_RESULTS)/6_1_fill.odb; \
	  $(TILE_MAKE) do-6_final.sdc do-6_report || exit 1; \
	  rm -f $(TILE_RESULTS)/6_1_merged.gds $(TILE_RESULTS)/6_final.gds; \
	fi

# The GDS is written again after an ECO: the flow judged the earlier one up to date, and
# sign-off found 38 swapped cells missing from it (run clb_tile_7).
tile-gds:
	test -f $(TILE_RESULTS)/6_final.odb
	$(TILE_MAKE) do-gds

tile-back: tile-cts tile-grt tile-route tile-final tile-gds
