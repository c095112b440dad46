TOP_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TOP_ROOT := $(abspath $(dir $(TOP_MK))/..)
TOP_WORK ?= $(TOP_ROOT)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/clb_fabric/base
FLOW_HOME ?= /opt/orfs/flow

# the machine is shared, so the thread count is always given
TOP_THREADS ?= 4

# the platform assigns DONT_USE_CELLS outright, so it is passed on the command line
# DFFHQx4 has no scan twin, and SDFH and ICG are needed by the scan swap and the clock gates
# The weak xp cells stay out, except the HB delay cells, which hold repair after the tree needs.
include $(dir $(TOP_MK))cells.mk
TOP_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(WEAK_CELLS)) SDFL* DFFHQx4_ASAP7_75t_*

TOP_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/clb_fabric/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_PLACE_STEPS := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
TOP_PLACE_FROM ?= 3_1_place_gp_skip_io

.PHONY: top-cts top-grt top-route top-final top-eco top-eco-reroute top-gds top-back
.PHONY: top-synth top-floorplan top-place top-report top-sources top-flat-timing top-ir

# synthesis always starts afresh, since the flow does not track its hook scripts
top-synth:
	$(TOP_MAKE) clean_synth
	$(TOP_MAKE) synth
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/clb_fabric/report_synth.tcl RUN_LOG_NAME_STEM=1_report

# each stage starts from the database that the previous one saved
# The floorplan script places the tiles, so the macro placer's stage is only a copy.
# The floorplan starts from the constraints as they are now, not as synthesis copied them.
# The floorplan sets the global router's layers for the placer's routability estimate too. It
# keeps the reduction of 0.25 with which top runs 31 and 34p were placed; the global route
# stage and the ECO reduce by 0.15 (fastroute.tcl).
TOP_PLACE_ADJUSTMENT ?= 0.25

top-floorplan:
	test -f $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_ROOT)/constraints/clb_fabric_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_MAKE) do-1_synth
	TOP_GRT_ADJUSTMENT=$(TOP_PLACE_ADJUSTMENT) $(TOP_MAKE) do-2_1_floorplan
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_MAKE) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

top-place:
	test -f $(TOP_RESULTS)/2_floorplan.odb
	steps=""; run=0; \
	for step in $(TOP_PLACE_STEPS); do \
	  [ $$step = $(TOP_PLACE_FROM) ] && run=1; \
	  [ $$run = 1 ] && steps="$$steps do-$$step"; \
	done; \
	test -n "$$steps" && $(TOP_MAKE) $$steps do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory -f $(TOP_MK) top-report

TOP_PICTURE ?= $(TOP_ROOT)/runs/clb_fabric_placed.png

top-report:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/clb_fabric/report_place.tcl RUN_LOG_NAME_STEM=3_report
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(TOP_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/clb_fabric/picture.tcl

# bump feed points for sign-off, from the die that the tile abstract sets
TILE_LEF ?= $(TOP_ROOT)/build/views/clb_tile.lef

top-sources:
	tclsh $(TOP_ROOT)/scripts/bumps.tcl \
	  $$(tclsh $(TOP_ROOT)/flow/clb_fabric/geometry.tcl die $(TILE_LEF)) \
	  > $(TOP_ROOT)/signoff/clb_fabric_sources.toml

# both levels flat, at the slow and fast corners in both modes, from the placed databases
# with estimated parasitics until routed views exist
TOP_FLAT := $(TOP_WORK)/flat
TILE_PLACED ?= $(TOP_ROOT)/build/tile/results/asap7/clb_tile/base/3_place.odb

top-flat-timing:
	FLOW_HOME=$(FLOW_HOME) FLAT_DB=$(TOP_RESULTS)/3_place.odb FLAT_STEM=$(TOP_FLAT)/clb_fabric \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/clb_fabric/flat_views.tcl
	FLOW_HOME=$(FLOW_HOME) FLAT_DB=$(TILE_PLACED) FLAT_STEM=$(TOP_FLAT)/clb_tile \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/clb_fabric/flat_views.tcl
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(TOP_FLAT)/clb_fabric.v FLAT_TILE_NETLIST=$(TOP_FLAT)/clb_tile.v \
	  FLAT_TOP_SPEF=$(TOP_FLAT)/clb_fabric.spef FLAT_TILE_SPEF=$(TOP_FLAT)/clb_tile.spef FLAT_REPORT=$(TOP_FLAT)/flat_timing_$${mode}_$$corner.txt \
	  sta -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# static drop from the routed database, with the workload's activity and the tiles' power
# The fabric bench dumps the accumulate window of its workload run (run_start_ns to
# run_end_ns), each tile instance takes its power from the routed tile with its own part of
# the dump, and the top's cells take the rest. IR_TILE_DROP_PCT is the tile's own drop at
# peak from sign-off run clb_tile_9.
IR_WORK ?= $(TOP_WORK)/ir
IR_DB ?= $(TOP_RESULTS)/6_final.odb
IR_SPEF ?= $(wildcard $(basename $(IR_DB)).spef)
IR_TILE_DB ?= $(TOP_ROOT)/build/tile/results/asap7/clb_tile/base/6_final.odb
IR_TILE_SPEF ?= $(wildcard $(basename $(IR_TILE_DB)).spef)
IR_TILE_DROP_PCT ?= 0.322
IR_WORKLOAD ?= test=workload,seed=1
IR_SCOPE ?= clb_fabric_tb/dut
IR_BENCH_BUILD ?= $(IR_WORK)/bench
IR_BENCH = $(MAKE) --no-print-directory -f $(TOP_ROOT)/tb/Makefile.top TRACE=1 BUILD=$(IR_BENCH_BUILD) JOBS=$(TOP_THREADS)
IR_VCD = $(IR_WORK)/workload.vcd

top-ir:
	test -f $(IR_DB)
	test -f $(IR_TILE_DB)
	mkdir -p $(IR_WORK)
	rm -f $(IR_WORK)/workload_run.vcd $(IR_VCD) $(IR_WORK)/tile_power.txt $(IR_WORK)/ir_report.txt
	$(IR_BENCH) build
	$(IR_BENCH) run-one RUN=$(IR_WORKLOAD),vcd=$(IR_WORK)/workload_run.vcd > $(IR_WORK)/workload.log
	grep -qx "BENCH PASS" $(IR_WORK)/workload.log
	test -s $(IR_WORK)/workload_run.vcd
	end=$$(sed -n 's/^FIGURE run_end_ns \([0-9][0-9.]*\)$$/\1/p' $(IR_WORK)/workload.log); \
	test -n "$$end" || { echo "top-ir: no run_end_ns in $(IR_WORK)/workload.log"; exit 1; }; \
	awk -v end_ps="$$(echo "$$end * 1000 / 1" | bc)" ' \
	  /^\$$timescale/ && $$2 != "1ps" { print "top-ir: dump timescale is not 1ps" > "/dev/stderr"; exit 1 } \
	  /^#/ && substr($$0, 2) + 0 > end_ps { print "#" end_ps; cut = 1; exit } \
	  { print } \
	  END { if (!cut) exit 1 }' $(IR_WORK)/workload_run.vcd > $(IR_VCD)
	rm $(IR_WORK)/workload_run.vcd
	ls -l $(IR_VCD)
	FLOW_HOME=$(FLOW_HOME) TILE_POWER_DB=$(IR_TILE_DB) TILE_POWER_SPEF=$(IR_TILE_SPEF) TILE_POWER_VCD=$(IR_VCD) \
	  TILE_POWER_SCOPE=$(IR_SCOPE) TILE_POWER_OUT=$(IR_WORK)/tile_power.txt \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/scripts/tile_power.tcl
	power=$$(sed -n 's/^tile_mw //p' $(IR_WORK)/tile_power.txt); \
	test $$(echo $$power | wc -w) = 8 || { echo "top-ir: no eight tile powers in $(IR_WORK)/tile_power.txt"; exit 1; }; \
	FLOW_HOME=$(FLOW_HOME) IR_DB=$(IR_DB) IR_SPEF=$(IR_SPEF) IR_ACTIVITY=$(IR_VCD) IR_SCOPE=$(IR_SCOPE) \
	  IR_TILE_MW="$$power" IR_TILE_SOURCE="$$(sed -n 's/^# //p' $(IR_WORK)/tile_power.txt)" \
	  IR_TILE_DROP_PCT=$(IR_TILE_DROP_PCT) IR_OUT=$(IR_WORK) \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/scripts/ir_report.tcl

# clock tree, routing and the final database, each stage from the one before
top-cts:
	test -f $(TOP_RESULTS)/3_place.odb
	$(TOP_MAKE) do-4_1_cts do-4_cts

top-grt:
	test -f $(TOP_RESULTS)/4_cts.odb
	$(TOP_MAKE) do-5_1_grt

# Detailed routing starts only from a global route whose overflow, read from the database
# after the stage's repair, is within TOP_ROUTE_OVERFLOW_LIMIT (0). Top run 33 was routed from
# run 31's global route with a limit of 60 for its 58 overflow (top_route_33), before the
# layer reduction of 0.15 (fastroute.tcl) removed it (top_route_34p).
TOP_ROUTE_OVERFLOW_LIMIT ?= 0

top-route:
	test -f $(TOP_RESULTS)/5_1_grt.odb
	GRT_DB=$(TOP_RESULTS)/5_1_grt.odb GRT_OVERFLOW_LIMIT=$(TOP_ROUTE_OVERFLOW_LIMIT) \
	  openroad -python -exit -no_splash $(TOP_ROOT)/scripts/grt_overflow.py
	$(TOP_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	test -f $(TOP_RESULTS)/5_route.odb
	$(TOP_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# ECO on the routed database (flow/common/eco.tcl), then the final database and report
# from its result, in place of top-final. The stage fails without the database and
# constraints that it writes. make signoff runs it in place of top-final. Its detailed routing
# peaked at 44.2 GB with 12 threads (top_eco_35d), so nothing else large may run beside it.
# Buffer removal is left out of the setup repair: on top run 33 it stopped with a segmentation
# fault in rsz::Resizer::stitchTrees, reached from UnbufferMove, after 58 passes.
TOP_ECO_HOLD ?= 1

# Design repair in the ECO works on placement estimates, which read the long routed nets of
# the top short: with a margin of 10% it left 1,160 pins over the slew limit, 771 of them scan
# enable pins at up to 1.36 times the limit (top_eco_33). A margin of 30% left 61 pins in the
# ECO's session (top_eco_35), where the new nets had no wires yet.
# Keeping the routed parasitics for it instead stopped with RSZ-0074, since the estimator then
# builds trees from global routes that the repair's new nets do not have (top_eco_35t).
TOP_ECO_SLEW_MARGIN ?= 40

# Against run 35's routed wires, the platform's estimate read the slew of the pins that miss at
# sign-off 1.54 times too low at the median and 1.72 times at the 90th percentile; with M2's
# wire, its resistance 1.3 times and its capacitance 1.1 times, 1.18 and 1.39 times (probe
# slew_cal_35, on the parasitics of run clb_fabric_6). With that wire and a margin of 40%,
# which covers a ratio of 1.67, design repair sees most of those pins. Design repair works
# only on the nets that miss a limit with the routed wires, and the cells that it leaves alone
# stay in place (eco.tcl): on every net it took 5,138 buffers and touched 16,192 nets, and the
# incremental global route had not ended after 30 minutes (top_eco_35c).
TOP_ECO_WIRE_RC ?= 0.0601 0.203

# The detailed router's passes after the ECO, as many as the first route allows
TOP_ECO_ROUTE_ITER ?= 20

# hold margin of the ECO's repair, in ps: the router's changes move a few paths after it
TOP_ECO_HOLD_MARGIN ?= 10

# rounds that route again the nets at the violations that the ECO's routing leaves
TOP_ECO_REROUTE_ROUNDS ?= 1

top-eco:
	test -f $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco.sdc
	ECO_SOURCES="$(TOP_ROOT)/flow/clb_fabric/pre_final.tcl $(TOP_ROOT)/flow/clb_fabric/adopt.tcl" ECO_UNCASE_PORTS=test_mode=0 \
	  ECO_SETUP_ARGS=-skip_buffer_removal ECO_HOLD=$(TOP_ECO_HOLD) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	  ECO_DESIGN_WIRE_RC="$(TOP_ECO_WIRE_RC)" ECO_ROUTE_ITER=$(TOP_ECO_ROUTE_ITER) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_DESIGN_TARGETED=1 ECO_LOCK_PLACED=1 ECO_REROUTE_ROUNDS=$(TOP_ECO_REROUTE_ROUNDS) \
	  $(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(TOP_RESULTS)/5_4_eco.odb
	test -f $(TOP_RESULTS)/5_4_eco.sdc
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP_MAKE) do-6_final.sdc do-6_report

# The ECO's routing left 40 violations after 20 passes on run 35 (top_eco_35d), where new
# cells stand among locked ones. This stage routes those nets again on the ECO's database,
# with the nets of the cells within 2 um, after design repair on the nets still over a limit
# (now the tile view's input slew limit too) and after the drivers of pins still over the
# slew limit have gone one size up.
TOP_ECO_REROUTE_ITER ?= 10

top-eco-reroute:
	test -f $(TOP_RESULTS)/5_4_eco.odb
	test -f $(TOP_RESULTS)/5_4_eco.spef
	ECO_SOURCES="$(TOP_ROOT)/flow/clb_fabric/pre_final.tcl $(TOP_ROOT)/flow/clb_fabric/adopt.tcl" ECO_UNCASE_PORTS=test_mode=0 \
	  ECO_REROUTE=1 ECO_REROUTE_REPAIR=1 ECO_REROUTE_ROUNDS=1 ECO_LOCK_PLACED=1 ECO_ROUTE_ITER=$(TOP_ECO_REROUTE_ITER) \
	  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_DESIGN_WIRE_RC="$(TOP_ECO_WIRE_RC)" ECO_DESIGN_TARGETED=1 \
	  $(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_reroute
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP_MAKE) do-6_final.sdc do-6_report

top-gds:
	test -f $(TOP_RESULTS)/6_final.odb
	$(TOP_MAKE) do-gds

top-back: top-cts top-grt top-route top-final top-gds
