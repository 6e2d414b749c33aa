export PLATFORM = asap7
export DESIGN_NAME = sch_tile
export DESIGN_NICKNAME = sch_tile

# synthesis
export VERILOG_FILES ?= rtl/common/clk_gate.sv $(sort $(wildcard rtl/tile/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/sch_tile/flow.sdc
# The clock tree stage reads the SDC again, when SDC_FILE is no longer set.
export TILE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# timing corners and parasitics
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = flow/lib/parasitics.tcl

# floorplan
# The outline holds the first synthesis of the complete RTL at the
# specification's 58%. Its 5,100 um2 of cells, 379 um2 more for the scan
# versions of its 5,197 flops and 50 um2 of taps need a core of 9,532 um2,
# which is 184.842 x 51.570 um (191 rows) at the plan's aspect ratio of 3.6.
export TILE_WIDTH = 185.922
export TILE_HEIGHT = 53.190
export TILE_MARGIN = 0.540
export TILE_PIN_MARGIN = 1.080
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(TILE_MARGIN) $(TILE_PIN_MARGIN) \
	$(shell python3 -c 'print(round($(TILE_WIDTH) - $(TILE_MARGIN), 3), round($(TILE_HEIGHT) - $(TILE_MARGIN), 3))')
export UTILIZATION_TARGET = 58
export UTILIZATION_TOLERANCE = 2
export UTILIZATION_PLACED_MAX = 70
export TILE_SLICES = 32
export PIN_LAYER = M5
export PIN_SIDE = south
export PIN_SIDES = *:$(PIN_SIDE):$(PIN_LAYER)
export FOOTPRINT_TCL = flow/sch_tile/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export CHANNEL_MAX = 12
export MACRO_ORIENTATIONS =
export SIGNOFF_LIMITS = signoff/sch_tile.limits.toml

# power grid
export PDN_TCL = flow/sch_tile/pdn.tcl
export POST_PDN_TCL = flow/lib/grid_check.tcl
export SUPPLY_PIN_LAYER = M6
export TILE_M5_STRAP_WIDTH = 0.120
export TILE_M5_STRAP_PITCH = 1.800
export TILE_M6_STRAP_WIDTH = 0.288
export TILE_M6_STRAP_PITCH = 5.400

# placement and scan
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 4
export SCAN_IN_PATTERN = scan_in[%d]
export SCAN_OUT_PATTERN = scan_out[%d]
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = flow/sch_tile/place.tcl
export POST_RESIZE_TCL = flow/sch_tile/place_repair.tcl

# clock tree
# The tree is gated at its leaves (flow/sch_tile/cts_pre.tcl). Each leaf
# drives at most TILE_CLOCK_GROUP_SIZE registers within TILE_CLOCK_GROUP_SPAN
# um, which the LVT ICGx5 does with under 50 ps of clock slew at TT on the
# global route. Groups of free registers get a BUFx4, whose delay is within
# 5 ps of the gate's. A tree of BUFx16f above the leaves is about 13 ps
# shorter than one of the stock BUFx24 (runs, sch_tile clock tree).
export TILE_CLOCK_GROUP_SIZE = 24
export TILE_CLOCK_GROUP_SPAN = 24
export TILE_CLOCK_GATE = ICGx5_ASAP7_75t_L
export TILE_CLOCK_GROUP_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = flow/sch_tile/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/sch_tile/cts.tcl
# The hold margin covers the difference between the tile alone and the
# tile read flat in the top, about 6 ps on ASAP7.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0

# global route
# Routed wires come out longer than the global route's estimate, and the
# first final database had 273 pins over the slow corner's 320 ps slew
# limit, so repair before routing aims 20% below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# detailed route
# Fill and decap cells go in ahead of the router, so that it sees their M1
# shapes and routes the pins beside them clean.
export PRE_DETAIL_ROUTE_TCL = flow/sch_tile/fill.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# final
export SKIP_REPORT_METRICS = 1
