# Own checks: four-state reset simulation, scan shift simulation and the rest

# Scan shift runs on the flow's slice database once its chains are stitched.
SCAN_SIM_ODB ?= $(FLOW_WORK)/link_slice/results/asap7/link_slice/$(or $(SLICE_VARIANT),base)/3_3_place_gp.odb

.PHONY: xcheck xcheck-test scan-sim scan-sim-test scan-sim-top scan-sim-top-test

xcheck:
	bash scripts/xcheck.sh

xcheck-test:
	bash tests/cases/xcheck/run.sh

scan-sim:
	bash scripts/scan_sim.sh $(SCAN_SIM_ODB)

scan-sim-test:
	bash tests/cases/scan_sim/run.sh $(SCAN_SIM_ODB)

# The top's own chains and the slices' chains through its ports, with each
# slice simulated as the netlist of the slice database that the top's views
# came from
SCAN_SIM_TOP_ODB ?= $(FLOW_WORK)/fabric_ingress/results/asap7/fabric_ingress/base/3_3_place_gp.odb
SCAN_SIM_SLICE_ODB ?= $(FLOW_WORK)/link_slice/results/asap7/link_slice/base/3_place.odb

scan-sim-top:
	SCAN_SIM_WORK=$(or $(SCAN_SIM_WORK),build/scan_sim_top) \
	  bash scripts/scan_sim.sh --slice $(SCAN_SIM_SLICE_ODB) $(SCAN_SIM_TOP_ODB)

scan-sim-top-test:
	bash tests/cases/scan_sim_top/run.sh

# Targets that the signoff command does not judge, on each level's final
# database: utilization, outline, SLVT share, spares and channels.
TARGETS_ODB_link_slice ?= build/flow/link_slice/results/asap7/link_slice/base/6_final.odb
TARGETS_ODB_fabric_ingress ?= build/flow/fabric_ingress/results/asap7/fabric_ingress/base/6_final.odb

.PHONY: targets-check targets-check-link_slice targets-check-fabric_ingress targets-check-test \
  flat-timing flat-timing-test

targets-check: targets-check-link_slice targets-check-fabric_ingress

targets-check-link_slice targets-check-fabric_ingress: targets-check-%:
	STAGE=final LEVEL=$* ODB=$(TARGETS_ODB_$*) CONFIG=flow/$*/config.mk \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

targets-check-test:
	bash tests/cases/targets/run.sh $(TARGETS_ODB_link_slice) $(TARGETS_ODB_fabric_ingress)

# Flat timing of the top with every slice copy, from the final netlists and SPEF
flat-timing:
	bash scripts/flat_timing.sh

flat-timing-test:
	bash tests/cases/flat_timing/run.sh

# Flow to GDS at both levels, the signoff command, and the checks above
signoff:
	bash scripts/signoff.sh

# Static IR drop of both levels added per rail, from their sign-off runs
IR_TOTAL_REPORTS ?= build/signoff/link_slice/report.json build/signoff/fabric_ingress/report.json

.PHONY: ir-total ir-total-test

ir-total:
	python3 scripts/ir_total.py $(IR_TOTAL_REPORTS)

ir-total-test:
	bash tests/cases/ir_total/run.sh

# The slices take the top's QUEUES, which the signoff command's design check
# reads as a bench override (signoff/pending).
.PHONY: queues-check queues-check-test

queues-check:
	bash scripts/queues_check.sh

queues-check-test:
	bash tests/cases/queues_check/run.sh
