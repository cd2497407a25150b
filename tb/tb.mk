# Testbench of fabric_ingress, built with Verilator

FLOW_HOME ?= /opt/orfs/flow
TB_BUILD ?= build/tb
TB_THREADS ?= 3
TB_PERIOD_NS ?= 0.941
TB_SEED ?= 1

# Start state of flops and memories: 2 random, 0 zero
TB_INIT ?= 2
TB_RUNS ?= workload mix latency config resets errors credit backpressure cells stress merges refill burst fetch aborts

TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv)) $(TB_CELLS) \
              tb/fabric_ingress_tb.sv
TB_BINARY := $(TB_BUILD)/obj/Vfabric_ingress_tb
TB_CASES := $(addprefix tests/cases/,$(addsuffix .memh,$(TB_RUNS)))

.PHONY: bench bench-build cases

# $(call verilate,BUILD FOLDER,THREADS,SOURCES,OPTIONS)
define verilate
	verilator --binary --timing -j $(2) --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN $(4) \
	  --top-module fabric_ingress_tb -Mdir $(1)/obj $(3) \
	  > $(1)/verilator.log 2>&1 || (tail -n 40 $(1)/verilator.log; exit 1)
endef

# One run: binary, run name, log. Prints the run's time, verdict and figures.
define bench_run
start=$$(date +%s.%N); \
$(1) +verilator+rand+reset+$(TB_INIT) +verilator+seed+$(TB_SEED) +test=$(2) \
  +period_ns=$(TB_PERIOD_NS) > $(3) 2>&1; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
verdict=$$(sed -n '/^- .*Verilog \$$finish/q;/^- S i m u l a t i o n/q;p' $(3) | tail -n 1); \
figures=$$(grep '^FIGURE' $(3) | tr '\n' ' '); \
printf '%-13s %6.2f s  %s  %s\n' $(2) $$seconds "$$verdict" "$$figures"
endef

bench: bench-build $(TB_CASES)
	@status=0; \
	for run in $(TB_RUNS); do \
	  $(call bench_run,$(TB_BINARY),$$run,$(TB_BUILD)/$$run.log); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_SOURCES) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	$(call verilate,$(TB_BUILD),$(TB_THREADS),$(TB_SOURCES))

# The bench at QUEUES = 96. The bench may not override a parameter of dut, so this build
# takes a copy of the RTL whose top default is 96 and sets the bench's own QUEUES to match.
TB_Q96_BUILD ?= build/tb_queues96
TB_Q96_BINARY := $(TB_Q96_BUILD)/obj/Vfabric_ingress_tb
TB_Q96_SOURCES = $(patsubst rtl/%,$(TB_Q96_BUILD)/rtl/%,$(sort $(wildcard rtl/*.sv))) \
                 $(sort $(wildcard tb/models/*.sv)) $(TB_CELLS) tb/fabric_ingress_tb.sv

# $(call queues96_default,FILE): the top's QUEUES default set to 96, exactly once
define queues96_default
	sed -i 's/^\(\s*parameter int QUEUES = \)48,/\196,/' $(1)
	@test "$$(grep -c '^\s*parameter int QUEUES = 96,' $(1))" = 1 \
	  || { echo "$(1): no single QUEUES default of 48 to change"; exit 1; }
endef

.PHONY: bench-queues96

bench-queues96: $(TB_Q96_BINARY) tests/cases/queues96.memh
	@$(call bench_run,$(TB_Q96_BINARY),queues96,$(TB_Q96_BUILD)/queues96.log); \
	[ "$$verdict" = "BENCH PASS" ]

$(TB_Q96_BINARY): $(wildcard rtl/*.sv) $(sort $(wildcard tb/models/*.sv)) tb/fabric_ingress_tb.sv tb/tb.mk
	@rm -rf $(TB_Q96_BUILD)/rtl
	@mkdir -p $(TB_Q96_BUILD)
	cp -r rtl $(TB_Q96_BUILD)/rtl
	$(call queues96_default,$(TB_Q96_BUILD)/rtl/fabric_ingress.sv)
	$(call verilate,$(TB_Q96_BUILD),$(TB_THREADS),$(TB_Q96_SOURCES),-GQUEUES=96)

# Run files from the reference model
cases:
	python3 model/reference/generate_cases.py --out tests/cases

# The aligned burst at both steppings, against its rows in signoff/pending
.PHONY: burst-check burst-check-test

burst-check:
	bash scripts/burst_check.sh

burst-check-test:
	bash tests/cases/burst_check/run.sh

# Burst share of the aligned burst from 60 to 300 bytes at both steppings, two runs at a
# time. Not part of CI, it takes about six minutes.
.PHONY: burst-sweep

burst-sweep:
	python3 scripts/burst_sweep.py

# The fetch run at both steppings, against its rows in signoff/pending
.PHONY: fetch-check fetch-check-test

fetch-check:
	bash scripts/fetch_check.sh

fetch-check-test:
	bash tests/cases/fetch_check/run.sh

# The aborts run at both steppings, against its rows in signoff/pending
.PHONY: abort-check abort-check-test

abort-check:
	bash scripts/abort_check.sh

abort-check-test:
	bash tests/cases/abort_check/run.sh
