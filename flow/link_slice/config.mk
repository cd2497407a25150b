# link_slice on ASAP7, hardened once and placed eight times in the top
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(REPO)/flow/link_slice
export FLOW_LIB = $(REPO)/flow/lib

export PLATFORM = asap7
export DESIGN_NAME = link_slice
export DESIGN_NICKNAME = link_slice

# design
export VERILOG_FILES ?= $(sort $(addprefix $(REPO)/rtl/,link_slice.sv bank_ram.sv link_ram.sv clock_gate.sv) \
                          $(wildcard $(REPO)/rtl/slice_*.sv))
export SYNTH_HDL_FRONTEND = slang
# The slice is hardened with the top's number of queues.
QUEUES := $(shell sed -n 's/^ *parameter *int *QUEUES *= *\([0-9]*\).*/\1/p' $(REPO)/rtl/fabric_ingress.sv)
export VERILOG_TOP_PARAMS = QUEUES $(QUEUES)
export SDC_FILE = $(REPO)/constraints/link_slice.func.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_TEST_PORTS_FREE = 1

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE =
# Yosys's read-port copies of array index registers carry the array reads'
# load. synth.tcl gives each a name from its array and port, so that A0 and
# A1 pair them.
export SYNTH_SCRIPT = $(FLOW_LIB)/synth.tcl
export SYNTH_ARGS = -noabc -noshare
export SYNTH_HIERARCHICAL = 0

# floorplan
# About 17,000 um2 of cells after placement (one-port write buffers, scan
# flops in), plus 3% for spares, at 52% of the area outside the macros
# (11,587 um2), at 1:2. Both sides are multiples of 0.432 and 8.64 um, the
# top's track grid.
export DIE_AREA = 0 0 151.2 302.4
export CORE_AREA = 0 0.27 151.2 302.13
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
# M5 straps of the core grid, a VDD and VSS pair each: width, spacing,
# pitch and offset in um. pins.tcl keeps the edge pins clear of them.
export SLICE_M5_STRAPS = 0.12 0.072 5.4 0.3
# Timing repair before placement only sees wire loads, so the floorplan
# drops synthesis buffers instead and leaves repair to the placed netlist.
export REMOVE_ABC_BUFFERS = 1
# Reports come from the flow's own summary after placement.
export SKIP_REPORT_METRICS = 1

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/stitch.tcl

# placement repair
# Repair on slice-place-4 took WNS from -171 to -39 ps with about 500
# resized cells. TNS repair works on the worst 10% of the failing endpoints
# only, which bounds its run time.
export POST_DETAIL_PLACE_TCL = $(REPO)/flow/lib/place_repair.tcl
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 10
export PLACE_REPAIR_ENDPOINTS = 8000
# Spares for the metal-only stepping, clustered at the decision loop and the
# status registers, where both A1 changes land.
export SPARE_AREA_PCT = 3.2
export SPARE_CLUSTERS = u_decision.* u_selector.* u_registers.*
# The A1 length rule adds gates inside the credit loop, so loop groups with
# stronger cells stand at the candidate's queued bytes, halfway between them
# and the credit, where the loop's compare and fire logic is placed, at the
# read scheduler's bytes left and at the decision's cell registers.
export SPARE_LOOP_CLUSTERS = u_decision.cand_queued*=10 u_decision.credit*|u_decision.cand_queued*=10 \
                             u_read_scheduler.bytes_left*=4 u_decision.cell_*=4

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
# Each clock gate is cloned beside every group of this many registers, so
# that a clone drives one leaf. Up to four clones of one gate share a
# buffer on the enable and one on the test enable.
export CLOCK_GATE_SINKS = 32
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_L
export CLOCK_GATE_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
export CLOCK_GATE_ENABLE_FANOUT = 4
# A tree buffer that drives more than this many buffers is split by
# location after the tree is built. The 64 branch nets above the leaves
# average 12.
export CLOCK_BRANCH_SINKS = 16
# Leaves that start more than this many ps before the latest register at
# SS get a buffer ahead of them. It lies 5 ps inside the 60 ps that the
# slice aims at, to cover the legalization that follows.
export CLOCK_SKEW_TARGET = 55
export CLOCK_SKEW_BUFFER = BUFx6f_ASAP7_75t_L
# SRAM clock pins are clocked between these many ps (lowest, highest)
# before the registers that drive them, at both corners, so that the SRAMs'
# 50 ps hold is met by skew and not by delay buffers. Each pin has a buffer
# of its own on a tap of the register tree.
export SRAM_CLOCK_ADVANCE = 20 50
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
# Scan chains are stitched again after the tree, leaf by leaf, in bins of
# this many ps of clock arrival at FF.
export SCAN_ARRIVAL_BIN = 6
# Paths among the decision unit's registers (the candidate, the credit and
# the cell registers that mirror the candidate) are repaired to this many
# ps of setup slack beyond the SDC, since the A1 length rule adds gates
# inside that loop. The read scheduler's end offset and bytes left are
# loaded from the credit register in the same cycle, and the A1 length rule
# adds its select in front of them as well: on the placement of
# slice-place-13 the A1 script left 21.4 ps on the credit register's path
# into end_offset[8], which lay outside this set (slice-eco-a1-7). The
# selector's queue, the configuration registers of the credit and the
# credit count start the loop's worst routed paths, +25.6 ps into the
# credit register and -7.6 ps into cand_queued on slice-final-1, since only
# paths within the set are held (review row 54). Since the caps stop at
# the pages whose links are known, the link fill's queue and page and the
# table's registered update reach cand_cap and cand_queued as well: placed
# with an ideal clock they started paths at -6.4, +11.8 and +41.6 ps, and
# the credit's valid one at +63.8 ps into the credit (slice-place-18).
export LOOP_REGISTERS = ^u_decision\.|^u_read_scheduler\.(end_offset|bytes_left)|^u_selector\.select_queue\[|^u_registers\.(credit_max|command_data)\[|^credit_count\[|^credit_valid|^u_allocator\.fill_(queue|page)\[|^u_queue_table\.update_queued\[
export LOOP_MARGIN = 100
# Hold is repaired 5 ps beyond the SDC's 8 ps uncertainty, to cover the few
# ps by which a slice's hold reads worse in flat timing of the top.
export HOLD_SLACK_MARGIN = 5
# The tree stage starts from about 8,300 failing endpoints (slice-cts-3),
# most of them by a few ps, so its threshold lies above placement's.
export CTS_REPAIR_ENDPOINTS = 10000

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLOCK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
# The stock repair at global route would time setup with the test ports
# free. Our own repair reads the tree and the timing on global-route
# parasitics and repairs slew, setup in func mode, and hold, keeping the
# loop margin.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(REPO)/flow/lib/grt_repair.tcl
# In slice-grt-7 the setup repair at global route reached its worst slack
# within 600 iterations and then ran 75 minutes on one thread for TNS alone.
export GRT_SETUP_ITERATIONS = 1500
# No repair margins at global route. With 40 ps of setup, 10 ps of hold
# and 20% of slew margin the repair added 791 hold buffers, and the
# detailed route of that slice still had 4,709 violations after three
# hours (slice-grt-18, slice-route-6), where the same slice without them
# routed clean in 86 minutes (slice-route-5). What extraction reads worse
# is left to the route ECO.
# Late clock groups move to earlier taps on the first global route's
# parasitics, within the tree stage's target.
export GRT_SKEW_TARGET = $(CLOCK_SKEW_TARGET)
# The first pass of the detailed router took 80 minutes at four threads
# and 38 GB, so it stops after ten passes and leaves what remains to the
# DRC report.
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
# The router takes the whole block again after the repair (see
# route_eco_route.tcl): 78 minutes against two incremental runs of 45
# that both stopped with DRT-1231 (slice-eco-2).
export ROUTE_ECO_REROUTE_ALL = 1

# final
export POST_FINAL_REPORT_TCL = $(REPO)/flow/lib/final_timing.tcl
