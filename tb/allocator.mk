# Unit testbench of the page allocator, built with Verilator

ALLOCATOR_BUILD ?= build/allocator_tb
ALLOCATOR_THREADS ?= 2
ALLOCATOR_SEEDS ?= 1 2 3 4 5 6

ALLOCATOR_SOURCES := rtl/slice_allocator.sv rtl/link_ram.sv tb/models/fakeram7_256x32.sv \
  tb/allocator_tb.sv
ALLOCATOR_BINARY := $(ALLOCATOR_BUILD)/obj/Vallocator_tb

.PHONY: allocator-test allocator-build

# A seed passes with ALLOCATOR PASS, exit 0 and no simulator error. A crash or a run
# that stops early fails.
allocator-test: allocator-build
	@status=0; \
	for seed in $(ALLOCATOR_SEEDS); do \
	  log=$(ALLOCATOR_BUILD)/seed_$$seed.log; \
	  $(ALLOCATOR_BINARY) +verilator+rand+reset+2 +seed=$$seed > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^ALLOCATOR PASS$$' $$log && ! grep -q '%Error' $$log; then \
	    echo "allocator seed $$seed: PASS"; \
	  else \
	    echo "allocator seed $$seed: FAIL (exit $$code), see $$log"; \
	    grep -m 3 -E '^ALLOCATOR ERROR|%Error' $$log | sed 's/^/    /'; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

allocator-build: $(ALLOCATOR_BINARY)

# The runs take about a second, so the C++ is compiled without optimization.
$(ALLOCATOR_BINARY): $(ALLOCATOR_SOURCES) tb/allocator.mk
	@mkdir -p $(ALLOCATOR_BUILD)
	verilator --binary --timing -j $(ALLOCATOR_THREADS) --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module allocator_tb -Mdir $(ALLOCATOR_BUILD)/obj $(ALLOCATOR_SOURCES) \
	  > $(ALLOCATOR_BUILD)/verilator.log 2>&1 || (tail -n 40 $(ALLOCATOR_BUILD)/verilator.log; exit 1)
