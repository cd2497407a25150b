# Murphi models of the link slice protocol (make model)

MODEL_BUILD := build/model
MODEL_NAMES := link_messages slice_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300
PYTHON ?= python3
MODEL_RUNS := $(addprefix model-,$(MODEL_NAMES))
MODEL_SOURCES := $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_NAMES)))
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .verifier,$(MODEL_NAMES)))

.PHONY: model model-checker model-write-buffer model-link-port $(MODEL_RUNS)

model: $(MODEL_RUNS) model-write-buffer model-link-port

# The bank write buffers hold 8 entries (rtl/link_slice.sv). A search at a
# depth of 7 must find the overflow, which shows that the search can fail at
# all, and so must a search in which a merge behind a merge of its own row
# waits for its write, which shows that the search meets such pairs. A crash
# is no such failure.
model-write-buffer:
	$(PYTHON) model/write_buffer/search.py --depth 8
	@for options in "--depth 7" "--depth 8 --row-wait"; do \
	  out=$$($(PYTHON) model/write_buffer/search.py $$options); \
	  echo "$$out" | head -n 1; \
	  if ! echo "$$out" | grep -q "^write buffer search: FAIL, the buffer can overflow$$"; then \
	    echo "write buffer search: $$options did not find the overflow it must find"; exit 1; \
	  fi; \
	  echo "write buffer search: $$options overflows as expected"; \
	done

# The link write queue holds 8 entries and the free-page cache 16 (rtl/slice_allocator.sv).
# Each of the other rules must fail, and for its own reason: one entry less, list writes
# that wait in the cycle after a refill as they did with the list taken at its head, every
# aborted packet spliced through the queue, released pages that fill the cache to 16, and
# an urgent refill below 2 pages. A crash is no such failure.
LINK_PORT_FAILS := "--depth 7:the link write queue can overflow" \
  "--depth 8 --list-wait:the link write queue can overflow" \
  "--depth 8 --splice-all:the link write queue can overflow" \
  "--depth 8 --stage-below 16:the free-page cache can overflow" \
  "--depth 8 --urgent-below 2:an allocation finds the cache empty"

model-link-port:
	$(PYTHON) model/link_port/search.py --depth 8
	@for pair in $(LINK_PORT_FAILS); do \
	  options=$${pair%%:*}; reason=$${pair#*:}; \
	  out=$$($(PYTHON) model/link_port/search.py $$options); \
	  echo "$$out" | head -n 1; \
	  if ! echo "$$out" | grep -qx "link port search: FAIL, $$reason"; then \
	    echo "link port search: $$options did not find that $$reason"; exit 1; \
	  fi; \
	  echo "link port search: $$options fails as expected"; \
	done

model-checker:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_BUILD)

$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: model/murphi/%.m | model-checker
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -pthread -o $@ $<

# A run passes only when the verifier exits 0 within the limit and reports
# no error. A timeout, a crash or any error fails it.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: running, limit $(MODEL_SECONDS) s"
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v -e '^[[:space:]]*thread' -e 'further liveness' $(MODEL_BUILD)/$*.log \
	  | sed -n '/^Status:/,$$p'; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, did not finish in $(MODEL_SECONDS) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q '^[[:space:]]*No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL, exit $$status, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS"
