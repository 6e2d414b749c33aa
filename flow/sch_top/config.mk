TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/sch_top

export DESIGN_NAME = sch_top
export DESIGN_NICKNAME = sch_top
export PLATFORM = asap7

# synthesis; the tile is a black box from its own views
TOP_DESIGN_JSON = $(TOP_ROOT)/design.json
TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/tile/")))' $(TOP_DESIGN_JSON))
TILE_VIEWS ?= $(TOP_ROOT)/build/sch_tile/views
TILE_SLOW_LIB ?= $(wildcard $(TILE_VIEWS)/sch_tile_slow.lib)
TILE_FAST_LIB ?= $(wildcard $(TILE_VIEWS)/sch_tile_fast.lib)

# Without the tile's Liberty, slang needs the tile's sources for its ports
# and elaborates them as a black box.
ifeq ($(TILE_SLOW_LIB),)
TILE_SOURCES = $(sort $(wildcard $(TOP_ROOT)/rtl/tile/*.sv))
endif
export VERILOG_FILES ?= $(addprefix $(TOP_ROOT)/,$(TOP_RTL)) $(TILE_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = sch_tile
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth.tcl

# macro views
export TILE_LEF ?= $(TILE_VIEWS)/sch_tile.lef
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(TILE_LEF)
export ADDITIONAL_LIBS = $(RAM_LIB) $(TILE_SLOW_LIB)

# timing corners and parasitics
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_FAST_LIB)
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/lib/parasitics.tcl

# floorplan: outline, pins and scan flops, macros, taps and grid
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9
export PIN_SIDES = arr_*:west:M6 gnt_*:east:M6 *:south:M5
export MACRO_ORIENTATIONS = u_tile0:MX u_tile2:MX u_tile4:MX u_tile6:MX u_tile?:R0 *.u_macro:MY
export MACRO_KEEPOUT = 0.54
export CHANNEL_MAX = 12
export SIGNOFF_LIMITS = signoff/sch_top.limits.toml

# placement and scan
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
# Routability mode spreads the broadcast nets over their whole bounding box,
# which spans the outline, and did not converge; the trial global route judges
# congestion instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# global route
# The project's own stage (global_route.tcl) opens M7 over the tiles, where
# the router would otherwise give it no capacity, and keeps any overflow
# left for the detailed route to settle rather than stopping, as the flow's
# stage does after each repair (GRT-0116).
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
# Routed data slew reached 0.531 ns at SS on 483 pins after electrical
# repair on global-route parasitics against the 0.32 ns limit, so repair
# keeps a margin, as in the tile. The flow reads these in every stage.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# detailed route
# The route runs until no violation is left or to the router's last pass.
# It starts only from a global route without overflow (make top-route).
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/fill.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
export SKIP_REPORT_METRICS = 1
TILE_GDS ?= $(TOP_ROOT)/build/sch_tile/results/asap7/sch_tile/eco/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
# The counter macros have no layout in the kit.
export GDS_ALLOW_EMPTY = fakeregfile.*
