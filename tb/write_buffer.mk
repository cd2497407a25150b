# Unit testbench of the bank write buffer, built with Verilator

FLOW_HOME ?= /opt/orfs/flow
WRITE_BUFFER_BUILD ?= build/write_buffer_tb
WRITE_BUFFER_THREADS ?= 2
WRITE_BUFFER_SEEDS ?= 1 2 3 4 5 6
WRITE_BUFFER_CYCLES ?= 20000

WRITE_BUFFER_SOURCES := rtl/slice_write_buffer.sv rtl/clock_gate.sv rtl/bank_ram.sv \
  tb/models/fakeram_256x128.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tb/write_buffer_tb.sv
WRITE_BUFFER_BINARY := $(WRITE_BUFFER_BUILD)/obj/Vwrite_buffer_tb
WRITE_BUFFER_RUNS := full_push full_push_merge abort_row row_rule fill_plans abort_stream \
  $(addprefix random_,$(WRITE_BUFFER_SEEDS))

.PHONY: write-buffer-test write-buffer-build

# Each run passes, or shows only the open fault of its row in signoff/pending.
write-buffer-test: write-buffer-build
	bash scripts/write_buffer_check.sh $(WRITE_BUFFER_BINARY) $(WRITE_BUFFER_BUILD) $(WRITE_BUFFER_CYCLES) \
	  $(WRITE_BUFFER_RUNS)

write-buffer-build: $(WRITE_BUFFER_BINARY)

# The runs take seconds, so the C++ is compiled without optimization, which cuts the build
# from about 45 s to 17 s.
$(WRITE_BUFFER_BINARY): $(WRITE_BUFFER_SOURCES) tb/write_buffer.mk
	@mkdir -p $(WRITE_BUFFER_BUILD)
	verilator --binary --timing -j $(WRITE_BUFFER_THREADS) --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module write_buffer_tb -Mdir $(WRITE_BUFFER_BUILD)/obj $(WRITE_BUFFER_SOURCES) \
	  > $(WRITE_BUFFER_BUILD)/verilator.log 2>&1 || (tail -n 40 $(WRITE_BUFFER_BUILD)/verilator.log; exit 1)
