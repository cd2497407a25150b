# A1 stepping: eco/a1.patch on a copy of the frozen RTL, and its bench runs

ECO_A1_BUILD := build/eco/a1
ECO_A1_PATCH := eco/a1.patch
ECO_A1_THREADS ?= 2
ECO_A1_RUNS ?= cells credit workload latency sticky burst fetch aborts

ECO_A1_BINARY := $(ECO_A1_BUILD)/obj/Vfabric_ingress_tb
ECO_A1_CASES := $(addprefix tests/cases/a1/,$(addsuffix .memh,$(ECO_A1_RUNS) sticky_a0))
ECO_A1_SOURCES = $(patsubst rtl/%,$(ECO_A1_BUILD)/rtl/%,$(sort $(wildcard rtl/*.sv))) \
                 $(sort $(wildcard tb/models/*.sv)) $(TB_CELLS) tb/fabric_ingress_tb.sv

.PHONY: eco-a1-rtl eco-a1-build eco-a1-bench eco-a1-sticky-a0 eco-a1-bench-a0 eco-a1-cases eco-a1-rule

# A fresh copy every time, so that the patch never lands on rtl/ or on an old copy
eco-a1-rtl:
	@rm -rf $(ECO_A1_BUILD)/rtl
	@mkdir -p $(ECO_A1_BUILD)
	cp -r rtl $(ECO_A1_BUILD)/rtl
	patch -p1 --no-backup-if-mismatch -d $(ECO_A1_BUILD) < $(ECO_A1_PATCH)

eco-a1-build: $(ECO_A1_BINARY)

$(ECO_A1_BINARY): $(wildcard rtl/*.sv) $(ECO_A1_PATCH) tb/fabric_ingress_tb.sv tb/models/*.sv eco/eco.mk
	$(MAKE) --no-print-directory eco-a1-rtl
	verilator --binary --timing -j $(ECO_A1_THREADS) --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
	  --top-module fabric_ingress_tb -Mdir $(ECO_A1_BUILD)/obj $(ECO_A1_SOURCES) \
	  > $(ECO_A1_BUILD)/verilator.log 2>&1 || (tail -n 40 $(ECO_A1_BUILD)/verilator.log; exit 1)

# One bench run: binary, run name, log. Prints the run's time, verdict and figures.
define eco_run
start=$$(date +%s.%N); \
$(1) +verilator+rand+reset+$(TB_INIT) +verilator+seed+$(TB_SEED) +test=a1/$(2) \
  +period_ns=$(TB_PERIOD_NS) > $(3) 2>&1; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
verdict=$$(sed -n '/^- .*Verilog \$$finish/q;/^- S i m u l a t i o n/q;p' $(3) | tail -n 1); \
figures=$$(grep '^FIGURE' $(3) | tr '\n' ' '); \
printf '%-13s %6.2f s  %s  %s\n' $(2) $$seconds "$$verdict" "$$figures"
endef

# A1 runs on the patched RTL, and the flag run judged as A0 on the frozen RTL
eco-a1-bench: $(ECO_A1_BINARY) $(TB_BINARY) $(ECO_A1_CASES)
	@status=0; \
	for run in $(ECO_A1_RUNS); do \
	  $(call eco_run,$(ECO_A1_BINARY),$$run,$(ECO_A1_BUILD)/$$run.log); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	$(call eco_run,$(TB_BINARY),sticky_a0,$(ECO_A1_BUILD)/sticky_a0.log); \
	[ "$$verdict" = "BENCH PASS" ] || status=1; \
	exit $$status

# The flag run judged as A0 alone, for the landing tests, which judge the A1
# runs through the signoff command and its pending rows
eco-a1-sticky-a0: $(TB_BINARY) $(ECO_A1_CASES)
	@mkdir -p $(ECO_A1_BUILD)
	@$(call eco_run,$(TB_BINARY),sticky_a0,$(ECO_A1_BUILD)/sticky_a0.log); \
	[ "$$verdict" = "BENCH PASS" ]

# The A1 runs on the frozen A0 RTL. Each must end in the bench's own failure, so a
# crash or a missing file does not count as the expected result.
eco-a1-bench-a0: $(TB_BINARY) $(ECO_A1_CASES)
	@mkdir -p $(ECO_A1_BUILD)/on_a0
	@status=0; \
	for run in $(ECO_A1_RUNS); do \
	  $(call eco_run,$(TB_BINARY),$$run,$(ECO_A1_BUILD)/on_a0/$$run.log); \
	  grep -m 3 '^BENCH ERROR' $(ECO_A1_BUILD)/on_a0/$$run.log | sed 's/^/    /'; \
	  case "$$verdict" in \
	    "BENCH FAIL"*) grep -q '^BENCH ERROR' $(ECO_A1_BUILD)/on_a0/$$run.log || status=1 ;; \
	    *) echo "    $$run: expected a bench failure on the A0 RTL"; status=1 ;; \
	  esac; \
	done; \
	exit $$status

# The A1 stepping at QUEUES = 96, as bench-queues96 does for A0
ECO_A1_Q96_BUILD := build/eco/a1_queues96
ECO_A1_Q96_BINARY := $(ECO_A1_Q96_BUILD)/obj/Vfabric_ingress_tb
ECO_A1_Q96_SOURCES = $(patsubst rtl/%,$(ECO_A1_Q96_BUILD)/rtl/%,$(sort $(wildcard rtl/*.sv))) \
                     $(sort $(wildcard tb/models/*.sv)) $(TB_CELLS) tb/fabric_ingress_tb.sv

.PHONY: eco-a1-bench-queues96

eco-a1-bench-queues96: $(ECO_A1_Q96_BINARY) tests/cases/a1/queues96.memh
	@$(call eco_run,$(ECO_A1_Q96_BINARY),queues96,$(ECO_A1_Q96_BUILD)/queues96.log); \
	[ "$$verdict" = "BENCH PASS" ]

$(ECO_A1_Q96_BINARY): $(wildcard rtl/*.sv) $(ECO_A1_PATCH) tb/fabric_ingress_tb.sv tb/models/*.sv eco/eco.mk tb/tb.mk
	@rm -rf $(ECO_A1_Q96_BUILD)/rtl
	@mkdir -p $(ECO_A1_Q96_BUILD)
	cp -r rtl $(ECO_A1_Q96_BUILD)/rtl
	patch -p1 --no-backup-if-mismatch -d $(ECO_A1_Q96_BUILD) < $(ECO_A1_PATCH)
	$(call queues96_default,$(ECO_A1_Q96_BUILD)/rtl/fabric_ingress.sv)
	$(call verilate,$(ECO_A1_Q96_BUILD),$(ECO_A1_THREADS),$(ECO_A1_Q96_SOURCES),-GQUEUES=96)

eco-a1-cases:
	python3 model/reference/generate_cases.py --stepping A1 --out tests/cases/a1

# The ceil(Q/32) cap against the A1 rule as worded, for every Q and C
eco-a1-rule:
	python3 eco/a1_rule.py

# A1 on the A0 slice database
# The ECO reads the routed A0 database, finds the A0 nets by simulation
# against the A0 RTL, reconnects spare cells, and routes the touched nets as a
# FLOW_VARIANT of its own. ECO_A1_START can point at another database of the
# same netlist, such as the clock tree stage or the placed slice, to run
# everything up to the routing, and ECO_A1_SLICE keeps such a run's files
# apart. A placed database is timed by make slice-loop SLICE_LOOP_IDEAL=1.

ECO_A1_SLICE ?= build/eco/a1_slice
# The flow's own paths are set later, in flow/flow.mk, and a prerequisite
# needs them at once.
ECO_A1_BASE := build/flow/link_slice/results/asap7/link_slice/base
ECO_A1_RESULTS := build/flow/link_slice/results/asap7/link_slice/a1
ECO_A1_START ?= $(ECO_A1_BASE)/6_final.odb
ECO_A1_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*
ECO_A1_DRT_ITERATIONS ?= 10
SLICE_A1 = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=a1
# so that make slice-loop SLICE_VARIANT=a1 times the A1 database
VARIANT_a1 = FLOW_VARIANT=a1

# Yosys's fine-grained netlist of the slice with every named wire kept.
# Like the flow's synthesis it keeps Yosys's read-port copies of array index
# registers and names them after their array and port, so that every flop of
# a flow netlist has a reference flop of the same name. A copy left unnamed
# would get a random value of its own in the checks below.
# $(call eco_reference,RTL FOLDER,JSON)
define eco_reference
	REFERENCE_RTL="$(addprefix $(1)/,$(notdir $(SLICE_RTL)))" REFERENCE_JSON=$(2) \
	  REFERENCE_LIBERTY="$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram7_256x32.lib asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib)" \
	  yosys -q -l $(2:.json=.log) -c eco/reference.tcl
	@grep '^reference:' $(2:.json=.log)
endef

.PHONY: slice-a1-base slice-a1-nets slice-a1-eco slice-a1-spares slice-a1-check slice-a1 slice-a1-synth

# The routed A0 database that the ECO starts from. ECO_A1_FROM names the
# results folder of a slice routed elsewhere, which is copied in first. The
# spare cells' supply pins are then connected on the copy, since databases
# made before the flow did this have them open.
ECO_A1_BASE_FILES := 6_final.odb 6_final.sdc 6_final.gds 6_final.spef 6_final.v 6_final.def 1_2_yosys.v 4_cts.sdc
ECO_A1_TIME = /usr/bin/time -f '%C: %e s elapsed, %M KB peak'

slice-a1-base:
	@mkdir -p $(ECO_A1_BASE) $(ECO_A1_SLICE)
	$(if $(ECO_A1_FROM),cp $(addprefix $(ECO_A1_FROM)/,$(ECO_A1_BASE_FILES)) $(ECO_A1_BASE)/)
	SUPPLY_ODB=$(ECO_A1_BASE)/6_final.odb $(ECO_A1_TIME) openroad -threads $(ECO_A1_THREADS) -exit eco/spare_supplies.tcl \
	  > $(ECO_A1_SLICE)/spare_supplies.log 2>&1 || (tail -n 5 $(ECO_A1_SLICE)/spare_supplies.log; exit 1)
	@grep '^spare_supplies' $(ECO_A1_SLICE)/spare_supplies.log

$(ECO_A1_SLICE)/a0.v: $(ECO_A1_START)
	@mkdir -p $(ECO_A1_SLICE)
	echo 'read_db $(ECO_A1_START); write_verilog $@' > $(ECO_A1_SLICE)/write_netlist.tcl
	openroad -threads $(ECO_A1_THREADS) -exit $(ECO_A1_SLICE)/write_netlist.tcl > $(ECO_A1_SLICE)/write_netlist.log 2>&1

$(ECO_A1_SLICE)/a0.json: $(SLICE_RTL) eco/eco.mk eco/reference.tcl flow/lib/read_port_names.tcl
	@mkdir -p $(ECO_A1_SLICE)
	$(call eco_reference,rtl,$@)

$(ECO_A1_SLICE)/a1.json: $(SLICE_RTL) $(ECO_A1_PATCH) eco/eco.mk eco/reference.tcl flow/lib/read_port_names.tcl
	@mkdir -p $(ECO_A1_SLICE)
	$(MAKE) --no-print-directory eco-a1-rtl
	$(call eco_reference,$(ECO_A1_BUILD)/rtl,$@)

$(ECO_A1_SLICE)/a0_nets.tcl: $(ECO_A1_SLICE)/a0.v $(ECO_A1_SLICE)/a0.json eco/a1_nets.py
	python3 eco/a1_nets.py match --netlist $(ECO_A1_SLICE)/a0.v --reference $(ECO_A1_SLICE)/a0.json \
	  --liberty '$(ECO_A1_LIBERTY)' --signals 'u_decision.*' 'u_registers.*' 'u_read_scheduler.*' --tcl $@

slice-a1-nets: $(ECO_A1_SLICE)/a0_nets.tcl

# The script alone, without routing: the ECO database and netlist in build/eco
slice-a1-eco: $(ECO_A1_SLICE)/a0_nets.tcl
	ECO_IN_ODB=$(ECO_A1_START) ECO_NETS=$(ECO_A1_SLICE)/a0_nets.tcl ECO_OUT_ODB=$(ECO_A1_SLICE)/a1.odb \
	  ECO_VERILOG=$(ECO_A1_SLICE)/a1.v $(ECO_A1_TIME) openroad -threads $(ECO_A1_THREADS) -exit eco/a1_eco.tcl \
	  > $(ECO_A1_SLICE)/a1_eco.log 2>&1 || (tail -n 20 $(ECO_A1_SLICE)/a1_eco.log; exit 1)
	@grep '^a1_eco\|^type\|^[A-Z][A-Z0-9]*x[0-9]' $(ECO_A1_SLICE)/a1_eco.log

# The spare groups of a placed database (ECO_A1_START) placed again with the
# level's spare settings, into ECO_A1_SLICE, so that a change of those
# settings can be tried with the script before the flow runs again. Pass
# ECO_A1_START=$(ECO_A1_SLICE)/spares.odb to the targets above for that.
slice-a1-spares:
	@mkdir -p $(ECO_A1_SLICE)
	$(ECO_A1_TIME) $(SLICE) NUM_CORES=$(ECO_A1_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/spares_again.tcl \
	  RUN_LOG_NAME_STEM=spares_again SPARES_IN_ODB=$(abspath $(ECO_A1_START)) \
	  SPARES_OUT_ODB=$(abspath $(ECO_A1_SLICE))/spares.odb > $(ECO_A1_SLICE)/spares.log 2>&1 \
	  || (tail -n 20 $(ECO_A1_SLICE)/spares.log; exit 1)
	@grep 'FLW-09[17]' $(ECO_A1_SLICE)/spares.log

# Next state of every register of the ECO netlist against the A1 RTL, by
# random simulation, three seeds. A difference that the A0 netlist already
# shows against the A0 RTL in the same bit and vector is left out. In the
# vectors that let a cell start, cand_cap holds the cap of cand_queued by
# each stepping's own rule.
ECO_A1_SEEDS ?= 1 2 3
ECO_A1_NETLIST ?= $(ECO_A1_SLICE)/a1.v
slice-a1-check: $(ECO_A1_SLICE)/a0.v $(ECO_A1_SLICE)/a0.json $(ECO_A1_SLICE)/a1.json
	@flag=$$(sed -n 's/^a1_eco: overflow flag in //p' $(ECO_A1_SLICE)/a1_eco.log); \
	[ -n "$$flag" ] || { echo "slice-a1-check: no overflow flag in $(ECO_A1_SLICE)/a1_eco.log"; exit 1; }; \
	status=0; \
	for seed in $(ECO_A1_SEEDS); do \
	  python3 eco/a1_nets.py check --seed $$seed --netlist $(ECO_A1_NETLIST) --reference $(ECO_A1_SLICE)/a1.json \
	    --baseline-netlist $(ECO_A1_SLICE)/a0.v --baseline-reference $(ECO_A1_SLICE)/a0.json \
	    --liberty '$(ECO_A1_LIBERTY)' --flop "$$flag=u_registers.overflow_flag" \
	    > $(ECO_A1_SLICE)/check_$$seed.log 2>&1 || status=1; \
	  echo "seed $$seed: $$(tail -n 1 $(ECO_A1_SLICE)/check_$$seed.log)"; \
	  grep '^  ' $(ECO_A1_SLICE)/check_$$seed.log | head -n 10; \
	done; \
	exit $$status

# The A1 variant: the script on a copy of the routed A0 database with
# incremental global routing of the touched nets, their detailed route, then
# the flow's final reports and GDS. ECO_A1_DETAILED=0 leaves the touched nets
# on their global routes, so the GDS has them open and sign-off's routing
# and LVS checks fail.
ECO_A1_DETAILED ?= 1
ECO_A1_LOGS = $(SLICE_WORK)/logs/asap7/link_slice/a1
ECO_A1_REPORTS = $(SLICE_WORK)/reports/asap7/link_slice/a1
ECO_A1_ROUTE_NETS = $(ECO_A1_SLICE)/route_nets.txt
ECO_A1_ROUTE_MARGIN ?= 2

.PHONY: slice-a1-route slice-a1-final

slice-a1: $(ECO_A1_SLICE)/a0_nets.tcl
	@mkdir -p $(ECO_A1_RESULTS) $(ECO_A1_LOGS) $(ECO_A1_REPORTS)
	cp $(ECO_A1_BASE)/6_final.odb $(ECO_A1_RESULTS)/6_final_a0.odb
	cp $(ECO_A1_BASE)/6_final.sdc $(ECO_A1_RESULTS)/6_1_fill.sdc
	cp $(ECO_A1_BASE)/6_final.sdc $(ECO_A1_RESULTS)/6_final.sdc
	ECO_IN_ODB=$(ECO_A1_RESULTS)/6_final_a0.odb ECO_NETS=$(ECO_A1_SLICE)/a0_nets.tcl \
	  ECO_OUT_ODB=$(ECO_A1_RESULTS)/5_eco_grt.odb ECO_VERILOG=$(ECO_A1_SLICE)/a1.v ECO_ROUTE=1 \
	  ECO_DEF=$(ECO_A1_RESULTS)/5_eco_grt.def ECO_ROUTE_NETS=$(ECO_A1_ROUTE_NETS) \
	  ECO_GUIDES=$(ECO_A1_RESULTS)/5_eco_grt.guide \
	  ECO_REPORTS=$(ECO_A1_REPORTS) ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M6 \
	  $(ECO_A1_TIME) openroad -threads $(ECO_A1_THREADS) -exit eco/a1_eco.tcl \
	  > $(ECO_A1_LOGS)/5_eco_a1.log 2>&1 || (tail -n 20 $(ECO_A1_LOGS)/5_eco_a1.log; exit 1)
	cp $(ECO_A1_LOGS)/5_eco_a1.log $(ECO_A1_SLICE)/a1_eco.log
ifeq ($(ECO_A1_DETAILED),1)
	$(MAKE) --no-print-directory slice-a1-route
else
	@echo "slice-a1: detailed route left out, the touched nets keep their global routes only"
	cp $(ECO_A1_RESULTS)/5_eco_grt.odb $(ECO_A1_RESULTS)/6_1_fill.odb
endif
	$(MAKE) --no-print-directory slice-a1-final

# The flow's final reports and GDS of the variant, from 6_1_fill.odb
slice-a1-final:
	$(SLICE_A1) NUM_CORES=$(ECO_A1_THREADS) do-6_report do-gds

# Detailed route of the touched nets alone. A route of the whole edited
# database took more than 18 GB (slice-eco-a1-2), and the router's memory
# grows with the area that its first pass visits, about 0.35 GB for each
# percent of the slice at four threads, whatever the nets. So the touched
# nets are routed in batches, each on a scratch DEF whose die is a window of
# at most ECO_A1_ROUTE_AREA um2 around the batch's guides. In it every other
# net is special wiring, cut to the shapes within ECO_A1_ROUTE_MARGIN um of
# the guides. Each batch's wiring is spliced into the full DEF, so that the
# next batch holds it too, and 6_1_fill.odb is read from the last DEF.
# Each pass of the router still visits the whole window, 1 to 6 minutes a
# batch at four threads, so ECO_A1_DRT_ITERATIONS sets the time.
ECO_A1_ROUTE_AREA ?= 11000
ECO_A1_ROUTE = $(ECO_A1_SLICE)/route
# ECO_A1_ROUTE_FROM=N goes on from batch N with the batches and DEFs of the
# run before.
ECO_A1_ROUTE_FROM ?= 1

slice-a1-route:
	@test -f $(ECO_A1_RESULTS)/5_eco_grt.def || { echo "slice-a1-route: no $(ECO_A1_RESULTS)/5_eco_grt.def, run make slice-a1"; exit 1; }
	@if [ $(ECO_A1_ROUTE_FROM) = 1 ]; then \
	  rm -rf $(ECO_A1_ROUTE) && mkdir -p $(ECO_A1_ROUTE) && \
	  python3 eco/def_splice.py batches --nets $(ECO_A1_ROUTE_NETS) --guides $(ECO_A1_RESULTS)/5_eco_grt.guide \
	    --margin $(ECO_A1_ROUTE_MARGIN) --area $(ECO_A1_ROUTE_AREA) --out $(ECO_A1_ROUTE)/batch && \
	  cp $(ECO_A1_RESULTS)/5_eco_grt.def $(ECO_A1_ROUTE)/full_0.def || exit 1; \
	fi
	@count=$$(ls $(ECO_A1_ROUTE)/batch*.nets | wc -l); \
	for batch in $$(seq $(ECO_A1_ROUTE_FROM) $$count); do \
	  before=$(ECO_A1_ROUTE)/full_$$((batch - 1)).def; \
	  python3 eco/def_splice.py hold --def $$before --nets $(ECO_A1_ROUTE)/batch$$batch.nets \
	    --guides $(ECO_A1_RESULTS)/5_eco_grt.guide --margin $(ECO_A1_ROUTE_MARGIN) \
	    --window $$(cat $(ECO_A1_ROUTE)/batch$$batch.window) --out $(ECO_A1_ROUTE)/scratch_$$batch.def || exit 1; \
	  $(ECO_A1_TIME) $(SLICE_A1) NUM_CORES=$(ECO_A1_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/a1_route.tcl \
	    RUN_LOG_NAME_STEM=5_route_a1_$$batch ROUTE_SCRATCH_DEF=$(CURDIR)/$(ECO_A1_ROUTE)/scratch_$$batch.def \
	    ROUTE_GUIDES=$(CURDIR)/$(ECO_A1_ROUTE)/scratch_$$batch.def.guide \
	    ROUTE_OUT_DEF=$(CURDIR)/$(ECO_A1_ROUTE)/routed_$$batch.def ECO_REPORTS=$(ECO_A1_REPORTS) \
	    ECO_DRT_ITERATIONS=$(ECO_A1_DRT_ITERATIONS) > $(ECO_A1_ROUTE)/route_$$batch.log 2>&1 \
	    || { tail -n 20 $(ECO_A1_ROUTE)/route_$$batch.log; exit 1; }; \
	  grep '^a1_route\|DRT-0199\|elapsed,' $(ECO_A1_ROUTE)/route_$$batch.log | tail -n 3; \
	  python3 eco/def_splice.py splice --def $$before --nets $(ECO_A1_ROUTE)/batch$$batch.nets \
	    --routed $(ECO_A1_ROUTE)/routed_$$batch.def --out $(ECO_A1_ROUTE)/full_$$batch.def || exit 1; \
	done; \
	cp $(ECO_A1_ROUTE)/full_$$count.def $(ECO_A1_RESULTS)/5_route_a1.def
	$(ECO_A1_TIME) $(SLICE_A1) NUM_CORES=$(ECO_A1_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/a1_splice.tcl \
	  RUN_LOG_NAME_STEM=5_splice_a1 SPLICE_DEF=$(CURDIR)/$(ECO_A1_RESULTS)/5_route_a1.def \
	  SPLICE_ODB=$(CURDIR)/$(ECO_A1_RESULTS)/6_1_fill.odb > $(ECO_A1_SLICE)/splice.log 2>&1 \
	  || (tail -n 20 $(ECO_A1_SLICE)/splice.log; exit 1)
	@grep '^a1_splice\|elapsed,' $(ECO_A1_SLICE)/splice.log

# Views of the routed A1 slice at each corner, for the A1 top's sign-off,
# written as the flow writes those of the A0 slice
SLICE_VIEWS_A1 = $(SLICE_WORK)/views_a1

.PHONY: slice-views-a1
slice-views-a1:
	@test -f $(ECO_A1_RESULTS)/6_final.spef || { echo "slice-views-a1: no parasitics $(ECO_A1_RESULTS)/6_final.spef"; exit 1; }
	$(call write_slice_views,slice-views-a1,$(abspath $(ECO_A1_RESULTS))/6_final.odb,$(SLICE_VIEWS_A1),\
	  VIEW_TREE_BUILT=1 VIEW_SPEF=$(abspath $(ECO_A1_RESULTS))/6_final.spef)

# The A1 RTL as the flow synthesizes it, the reference of sign-off's
# equivalence check for the variant
slice-a1-synth:
	$(MAKE) --no-print-directory eco-a1-rtl
	$(SLICE_A1) NUM_CORES=$(ECO_A1_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_A1_BUILD)/rtl/,$(notdir $(SLICE_RTL)))" \
	  do-yosys-canonicalize do-yosys

# Layer XOR below M1 between the A0 and A1 GDS of each level. The A1 top is
# the A0 top merged with the A1 slice (make handoff builds it).
XOR_A0_link_slice ?= $(ECO_A1_BASE)/6_final.gds
XOR_A1_link_slice ?= $(ECO_A1_RESULTS)/6_final.gds
XOR_A0_fabric_ingress ?= build/flow/fabric_ingress/results/asap7/fabric_ingress/base/6_final.gds
XOR_A1_fabric_ingress ?= build/flow/fabric_ingress/results/asap7/fabric_ingress/a1/6_final.gds
XOR_LOGS := build/eco/layer_xor

.PHONY: eco-xor eco-xor-link_slice eco-xor-fabric_ingress eco-xor-test

eco-xor: eco-xor-link_slice eco-xor-fabric_ingress

eco-xor-link_slice eco-xor-fabric_ingress: eco-xor-%:
	@mkdir -p $(XOR_LOGS)
	@test -n "$(PYTHON_EXE)" || { echo "$@: PYTHON_EXE is not set"; exit 1; }
	@status=0; \
	$(PYTHON_EXE) eco/layer_xor.py $(XOR_A0_$*) $(XOR_A1_$*) $* > $(XOR_LOGS)/$*.log 2>&1 || status=$$?; \
	cat $(XOR_LOGS)/$*.log; \
	exit $$status

eco-xor-test:
	PYTHON_EXE=$(PYTHON_EXE) bash tests/cases/layer_xor/run.sh
