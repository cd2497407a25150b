# Own checks: four-state reset simulation and scan shift simulation

# Scan shift runs on the flow's slice database once its chains are stitched.
SCAN_SIM_ODB ?= $(FLOW_WORK)/link_slice/results/asap7/link_slice/$(or $(SLICE_VARIANT),base)/3_3_place_gp.odb

.PHONY: xcheck xcheck-test scan-sim scan-sim-test

xcheck:
	bash scripts/xcheck.sh

xcheck-test:
	bash tests/cases/xcheck/run.sh

scan-sim:
	bash scripts/scan_sim.sh $(SCAN_SIM_ODB)

scan-sim-test:
	bash tests/cases/scan_sim/run.sh $(SCAN_SIM_ODB)
