# Bembridge-FIN build and test entry points

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build

.PHONY: all test test-signoff test-flow test-early test-own signoff model clean-signoff

all: test

-include tb/tb.mk
-include tb/write_buffer.mk
-include tb/allocator.mk
-include eco/eco.mk
-include flow/flow.mk
-include flow/handoff.mk
-include model/model.mk
-include scripts/checks.mk

# CI entry point, see README
test:
	bash scripts/run_tests.sh
