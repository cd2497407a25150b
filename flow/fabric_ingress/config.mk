# fabric_ingress on ASAP7, with the eight hardened link slices as blocks
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(REPO)/flow/fabric_ingress
SLICE_VIEWS := $(REPO)/build/flow/link_slice/views
export FLOW_LIB = $(REPO)/flow/lib

export PLATFORM = asap7
export DESIGN_NAME = fabric_ingress
export DESIGN_NICKNAME = fabric_ingress

# design
# The slice is read as its Liberty view, so its own RTL stays out.
SLICE_RTL = $(addprefix $(REPO)/rtl/,link_slice.sv bank_ram.sv link_ram.sv) $(wildcard $(REPO)/rtl/slice_*.sv)
export VERILOG_FILES ?= $(filter-out $(SLICE_RTL),$(sort $(wildcard $(REPO)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
# The slices' QUEUES is fixed in their own build, which takes this level's
# value, so the Liberty cell has no parameter for the instances to set.
export SYNTH_SLANG_ARGS = -Wno-undefined-param-override
export SDC_FILE = $(REPO)/constraints/fabric_ingress.func.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_TEST_PORTS_FREE = 1

# blocks: the slice's abstract, and the SRAM views that its SDC names
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(SLICE_VIEWS)/link_slice.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_VIEWS)/link_slice_slow.lib

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/link_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/link_slice_fast.lib

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -noshare
export SYNTH_HIERARCHICAL = 0

# floorplan
# Across: west column 40.176, four slices with three channels of 10.368,
# and an east strip of 10.368 for the first pass-through stage. Up: two
# slices around a spine of 120.96, with 8.64 at either edge for the adapter
# ports' buffers. The die follows the size in the slice's abstract, so the
# top always fits the slice database that its views came from. Before any
# views exist it follows the slice's own outline setting (151.2 x 302.4
# gives 686.448 x 743.04).
SLICE_SIZE := $(or $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_VIEWS)/link_slice.lef 2>/dev/null),\
  $(shell awk '$$2 == "DIE_AREA" {print $$6, $$7}' $(REPO)/flow/link_slice/config.mk))
DIE_WIDTH := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f", 40.176 + 4 * $$1 + 4 * 10.368}')
DIE_HEIGHT := $(shell echo $(SLICE_SIZE) | awk '{printf "%.2f", 2 * 8.64 + 2 * $$2 + 120.96}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0.27 $(DIE_WIDTH) $(shell echo $(DIE_HEIGHT) | awk '{printf "%.2f", $$1 - 0.27}')
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
# M5 straps of the core grid, a VDD and VSS pair each: width, spacing,
# pitch and offset in um. At an offset of 0.3 the first pair's M2 to M5
# vias stood beside the west pins' M4, and 705 of top-route-3's 711
# router violations were shorts and spacing between VSS and the edge
# pins, so the grid starts 2 um in, and pins.tcl moves the north and south
# pins off the straps.
export TOP_M5_STRAPS = 0.12 0.072 5.4 2.0
# Timing repair before placement only sees wire loads, so the floorplan
# drops synthesis buffers instead and leaves repair to the placed netlist.
export REMOVE_ABC_BUFFERS = 1
# Reports come from the flow's own summary after placement.
export SKIP_REPORT_METRICS = 1

# placement
# Global placement is neither timing- nor routability-driven. With the doors
# and both pass-through stages fixed before it, the plain placer keeps the
# top's long paths short, and the timing-driven mode took 76 minutes.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/stitch.tcl

# placement repair
export PRE_RESIZE_TCL = $(LEVEL_DIR)/test_enables.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(REPO)/flow/lib/place_repair.tcl
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
# Setup repair of the top's 1,248 failing endpoints took under three
# minutes, so the top's limit is above the slice's.
export PLACE_REPAIR_ENDPOINTS = 2000
# Spares for the metal-only stepping, clustered at the configuration unit
# and spread over the spine and the west column.
export SPARE_AREA_PCT = 3.2
export SPARE_CLUSTERS = u_config_unit.*

# clock tree
# The trunk runs from the clk port to the middle of the spine and forks
# there and again between each two slice pairs, with a repeater at least
# every CLOCK_TRUNK_SPACING um. Each slice pair has a tap on it, and each
# clock gate and each group of the top's registers on clk has a tap with a
# chain of delay buffers that puts it level with the slices' registers.
# The tree builder grows only the trees below the groups and the gates.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 5
export CLOCK_LAYERS = M5-M7
export CLOCK_ESTIMATE_LAYERS = M5 M6 M7
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 90
export CLOCK_GROUP_BUFFER = BUFx12_ASAP7_75t_SL
# Delay buffers, tree buffers and gates are SLVT, whose delay grows least
# from FF to SS (about 1.5, against 1.38 for the slice's insertion), so
# that the groups can stay near the slices at both corners.
export CLOCK_DELAY_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_SL
export CLOCK_BALANCE_CORNERS = slow fast
# Leaves that start more than this many ps before the top's latest
# register at SS get a buffer ahead of them. At 55 ps a spread of 47.5 ps
# at SS went untrimmed (top-cts-5, attempt e), and its earliest leaves, the
# framer stages of pipe 3, lost 39 ps of setup on their port paths. At 35
# ps the trim cost 1,136 buffers and moved the top's registers 28 ps past
# the slices' middle (attempt g), so it is back at 55.
export CLOCK_SKEW_TARGET = 55
# Scan chains are stitched again after the tree, leaf by leaf, in bins of
# this many ps of clock arrival at FF. The top's registers lie within about
# 40 ps at FF, so a chain is one snake over its own flops. With the
# slice's 6 ps every chain crossed its fan of the die three to five times,
# and 1,271 endpoints failed setup, most of them on SI.
export SCAN_ARRIVAL_BIN = 40
# Wires longer than this get repeaters after the restitch.
export LONG_WIRE_SPACING = 120
# An input's budget counts from the mean clock arrival, and the timer gives
# a path from it no credit for the common clock path, so its hold check at
# FF carries the 5% derates of the whole insertion at both ends, about 60 ps
# beyond the uncertainty. Hold repair covered that with about six BUFx2 on
# every bit (top-cts-4). The platform's HB delay cells, which its *xp*
# pattern bars, are freed for hold repair alone, and it picks the HB4 of
# the least leaky threshold, about 35 ps at FF and 69 ps at SS.
export HOLD_REPAIR_CELLS = */HB*xp67_ASAP7_75t_*
# Hold repair keeps the 10 ps of setup slack of setup repair. Keeping 40 ps
# (attempt g) left 660 endpoints failing hold at FF against 4 (attempt e).
export HOLD_REPAIR_MODES = func shift
export HOLD_REPAIR_ROUNDS = 3
# Before that repair, every register behind a data input port gets its
# hold delay at its own pin, picked by its cost at SS (flow/lib/port_hold.tcl).
# The LVT HB cells lose the least at SS for what they give at FF (1.8 to 1.9
# times, against 2.0 to 2.1 for RVT).
export PORT_HOLD_PORTS = pipe_* adapter_credit_* adapter_xoff_* pass_in_*
export PORT_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# Tree shape after the builder (clock_taps.tcl): leaves wider than
# CLOCK_LEAF_SPAN um are shared among copies of their buffer, tap wires get
# a repeater every CLOCK_WIRE_SPACING um, and a net with more than
# CLOCK_LEVEL_FANOUT buffer loads gets a level of its own. Together they aim
# at CLOCK_MAX_SLEW at SS on global-route parasitics, which reads up to
# twice the placement figure on these nets (top-grt-5).
export CLOCK_LEAF_SPAN = 40
export CLOCK_WIRE_SPACING = 50
export CLOCK_LEVEL_FANOUT = 4
# The shift mode's own SDC, for its figures after the tree and at global route
export SHIFT_SDC = $(REPO)/constraints/fabric_ingress.shift.sdc

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The stock repair at global route times the test ports free, so it spent
# itself on scan enable paths (-3.3 ns into the slices' scan_en) that
# sign-off times only in shift at 10 ns. It is left out, and grt_report.tcl
# repairs by mode instead.
export SKIP_INCREMENTAL_REPAIR = 1
# Long nets on paths with little setup slack are routed on M5 to M7, the
# worst SPINE_NET_COUNT of them. On global-route parasitics the stage then
# repairs slew, setup in func mode and hold in both modes, and reads the
# tree and timing.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_report.tcl
export SPINE_NET_LENGTH = 60
export SPINE_NET_SLACK = 150
export SPINE_NET_COUNT = 700
export CLOCK_MAX_SLEW = 60
# Setup repair at global route runs in rounds until the worst slack stalls
# (flow/lib/report.tcl), at most 30 rounds of 50 iterations. The tool counts
# its own passes over the endpoints beyond those 50, so a round of top-grt-6
# took up to 588 s.
export GRT_SETUP_ITERATIONS = 1500
# With no limit set the router gained only a few tens of violations a pass
# after its fifth (top-route-2), so it stops after ten passes, as in the
# slice.
export DETAILED_ROUTE_END_ITERATION = 10

# route eco
# After the detailed route, flow/lib/route_eco.tcl repairs what fails on
# extracted parasitics in one round and routes its edits. Setup repair
# stops at a third of the global route's iterations, since it only meets
# the few paths that extraction reads worse.
export ECO_SETUP_ITERATIONS = 500
# Setup repair only sizes and buffers. Pin swaps and clones change nets
# that the repair can then only estimate from placement, and on gcd the
# full set of moves left setup 1.0 ps worse once routed, where sizing and
# buffering left it 0.4 ps better.
export ECO_SETUP_MOVES = sizeup,buffer
# The port delay cells keep the size that the tree stage gave them, as in
# the global-route passes (top-grt-8).
export ECO_DONT_TOUCH = hold_port*

# final
export ADDITIONAL_GDS = $(REPO)/build/flow/link_slice/results/asap7/link_slice/base/6_final.gds
export POST_FINAL_REPORT_TCL = $(REPO)/flow/lib/final_timing.tcl
