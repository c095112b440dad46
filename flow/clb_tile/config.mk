PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TILE_SCRIPTS := $(PROJECT_ROOT)/flow/clb_tile

export DESIGN_NAME = clb_tile
export DESIGN_NICKNAME = clb_tile
export PLATFORM = asap7

# design
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  clb_pkg.sv \
  clb_clock_gate.sv \
  clb_timing_break.sv \
  clb_xbar_mux.sv \
  clb_module.sv \
  clb_slot_frames.sv \
  clb_cluster.sv \
  clb_frame_port.sv \
  clb_tile.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/clb_tile_func.sdc
# for the hook after the clock tree, where the flow has unset SDC_FILE
export FLOW_SDC = $(SDC_FILE)
# The flow leaves scan_en free (the constraints read this), so that the shift
# paths of the chains get hold repair in the same run. Sign-off holds them in each mode.
export CLB_SCAN_FREE = 1

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Hierarchy is kept so that the floorplan finds each slot's cells by name. The buffers that the
# flow puts on every pass-through port would add one cell per frame data bit, so nets are
# joined by assign instead.
export SYNTH_INSBUF = 0

# floorplan
# The floorplan's own repair is replaced by the removal of synthesis buffers. Repair before
# placement only ground on the bypass enable paths, which no sizing can close.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(TILE_SCRIPTS)/pins.tcl
export PRE_FLOORPLAN_TCL = $(TILE_SCRIPTS)/netlist.tcl
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/floorplan.tcl
export PDN_TCL = $(TILE_SCRIPTS)/pdn.tcl
# 52% of the placed cells, with scan, taps and repair buffers, on a square of whole rows
export DIE_AREA = 0 0 85.32 85.32
export CORE_AREA = 1.08 1.08 84.24 84.24

# placement
export PLACE_DENSITY = 0.62
# The timing-driven placer's buffering pass took about 0.15 s a pin on this netlist, an hour
# for the tile, so placement is driven by wire length and the slot regions alone.
export GPL_TIMING_DRIVEN = 0
# A shared LUT input drives 32 select pins, and ABC leaves it on an x1 gate. The slew limit
# alone let it reach 320 ps, three times the plan's stage, so repair works to 60% of the limit.
export SLEW_MARGIN = 40
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/stitch.tcl
# Port buffers are named, since the smallest buffer that the libraries offer is the HB1xp67
# delay cell, freed for hold repair: it buffered 135 of the 170 outputs of tile_route_7, and the
# top placed with that tile's views read -71.3 ps on a tile output (top_place_28).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
# test_mode, held by case analysis, is buffered by the resize step's design repair
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/uncase_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/regions.tcl

# clock tree
# Timing repair waits for the constraints to be read again after the tree (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_SCRIPTS)/adopt.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/adopt.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone, so the tile keeps 8.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
