PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(PROJECT_ROOT)/flow/clb_fabric

export DESIGN_NAME = clb_fabric
export DESIGN_NICKNAME = clb_fabric
export PLATFORM = asap7

# design
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  clb_pkg.sv \
  clb_clock_gate.sv \
  clb_sync.sv \
  clb_reset_sync.sv \
  clb_ecc_encode.sv \
  clb_ecc_check.sv \
  clb_apb_slave.sv \
  clb_apb_cdc.sv \
  clb_registers.sv \
  clb_mode_control.sv \
  clb_stream_rx.sv \
  clb_stream_tx.sv \
  clb_frame_engine.sv \
  clb_scrubber.sv \
  clb_frame_bus.sv \
  clb_top_frames.sv \
  clb_switch.sv \
  clb_fabric.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/clb_fabric_func.sdc
# for the hooks after the clock tree, where the flow has unset SDC_FILE
export FLOW_SDC = $(SDC_FILE)
# The flow leaves scan_en free (the constraints read this), so that the shift
# paths of the chains get hold repair in the same run. Sign-off holds them in each mode.
export CLB_SCAN_FREE = 1

# hardened tile, from the tile's abstract and the timing views that sign-off reads
export TILE_LEF ?= $(PROJECT_ROOT)/build/views/clb_tile.lef
export TILE_SLOW_LIB ?= $(PROJECT_ROOT)/build/views/clb_tile_slow.lib
export TILE_FAST_LIB ?= $(PROJECT_ROOT)/build/views/clb_tile_fast.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)
export ADDITIONAL_GDS ?= $(PROJECT_ROOT)/build/tile/results/asap7/clb_tile/base/6_final.gds

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_CANONICALIZE_TCL = $(TOP_SCRIPTS)/synth_keep.tcl

# floorplan, sized from the tile abstract
export DIE_AREA := $(shell tclsh $(TOP_SCRIPTS)/geometry.tcl die $(TILE_LEF))
export CORE_AREA := $(shell tclsh $(TOP_SCRIPTS)/geometry.tcl core $(TILE_LEF))
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export POST_TAPCELL_TCL = $(TOP_SCRIPTS)/switches.tcl
# rows stop 1.08 um short of a tile, not the platform's 2 um, since a channel is under 8 um
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/tile_bands.tcl

# placement
export PLACE_DENSITY = 0.55
# Placement estimates read the slew of the top's routed nets 1.5 to 2 times short (probe
# slew_cal_35), and run 35's scan enable buffers, repaired to the bare limit, drove 70 to 120
# loads each at up to 418 ps routed. Design repair works to 60% of the limit, as in the tile.
# With the calibrated wire, run 35's global route predicts 1,057 pins over the limit and run 36's
# 104 (probe slew_pred_36).
export SLEW_MARGIN = 40
# The calibrated signal wire, the one that the ECO's design repair uses (flow/top.mk,
# TOP_ECO_WIRE_RC): M2's wire with its resistance 1.3 times and its capacitance 1.1 times,
# which read the routed slew of run 35's pins that missed at sign-off 1.18 times short at the
# median against 1.54 times for the platform's wire (probe slew_cal_35). The stages estimate
# with the platform's wire; after the global-route stage's own repair, the nets that miss a
# limit with this wire are repaired (post_grt.tcl). Top run 37 gave every stage this wire
# (through LAYER_PARASITICS_FILE; the SET_RC_TCL that was given before was never read):
# placement's repair took 2,265 buffers against 854, the global route left 480 overflow in
# the channel between the tile columns, and detailed routing did not converge (top_route_37d).
export FLOW_SIGNAL_WIRE_RC = 0.0601 0.203
export CAP_MARGIN = 40
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/scan_top.tcl
# Port buffers are named, since the smallest buffer that the libraries offer is the HB delay
# cell freed for hold repair: top run 27 buffered 472 of its 526 ports with HB1xp67 and HB3xp67.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
# test_mode's case analysis lifted for the placement's design repair (resize.tcl)
export PRE_RESIZE_TCL = $(TOP_SCRIPTS)/resize.tcl
# repair buffers that land in the tx region join its group (adopt.tcl, tx_region.tcl)
export PRE_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/adopt.tcl
# The placement improver moved a switch register onto the edge tap of a row beside a tile
# (DPL-0033), so the legal placement is kept as it is.
export ENABLE_DPO = 0

# clock tree
# fab_clk's trunk, leaves and gate copies are built ahead of the tree builder, which then
# builds pclk's tree alone (clock_trunk.tcl). Timing repair waits for the constraints to be
# read again after the tree and the leaves to be balanced (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_SCRIPTS)/clock_trunk.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/post_grt.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/pre_final.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl
# Run 35's stream skid paths met hold by 5 ps at global route and missed by 13.9 ps at FF
# after detailed routing (clb_fabric_6).
export HOLD_SLACK_MARGIN = 15
# hold repair after the tree (repair.tcl)
export TOP_REPAIR_HOLD ?= 1
export SETUP_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_SCRIPTS)/fastroute.tcl
# Repair with the global routes' parasitics runs in the global-route stage. The trunk loses
# some of its balance on the global routes, and this repair took top run 27 from -101.4 ps
# of setup and -92.7 ps of hold to +7.0 and +4.0 ps, with 53 overflow left against 43
# (top_route_27r). It had been skipped since top run 12, whose incremental route ran for
# more than 30 minutes on the overflow that the first pass left.
export SKIP_INCREMENTAL_REPAIR = 0
# The kit has no antenna rules and no diode cell. Antenna repair on the congested routes left
# the design without global routes, and the parasitic estimate after it stopped (EST-0005,
# top run 14).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Global routing keeps the overflow that its iterations leave (top_route_fix_2: 34,222, most
# of it in the west strip and over the tiles beside the tx box). Detailed routing is bounded,
# so that every stage after it runs and any violation left is counted. Its first pass left
# 41,932 violations and each pass took 12 to 14 minutes at ten threads (top run 15), so it
# stopped after five. From a global route with tens of overflow (top run 31: 58) it may run
# twenty passes; the tile, routed from none, needed twelve (tile_route_8).
# The first route has 30 congestion iterations: with 10, top run 39's left 19 overflow, and
# its database 30 after the stage's repair (single tracks over capacity on M4 to M7 in the
# channel between the tile columns and at the tiles' edges beside it). A full route with more
# iterations after the stage's balance and repair moved the clock routes (grt_probe_37), so
# the iterations go to the first route, on which the balance and repair are then built.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 20
