# Physical flow on ORFS, one work area per level under build/flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6
FLOW_WORK := $(CURDIR)/build/flow

# The platform bars ICG* and SDF* and leaves DFFHQx4, which has no scan
# twin. Its list can only be replaced on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# Synthesis maps to LVT alone; timing repair may take SLVT where it needs it.
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# Each level hashes its own RTL; the top reads the slice as a view, whose
# stamp follows the slice's RTL.
SLICE_RTL = $(sort rtl/link_slice.sv rtl/bank_ram.sv rtl/link_ram.sv rtl/clock_gate.sv $(wildcard rtl/slice_*.sv))
TOP_RTL = $(filter-out $(SLICE_RTL),$(sort $(wildcard rtl/*.sv))) rtl/clock_gate.sv

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS)

# A stage runs again only when the content of its inputs changes, or when
# its result is missing. The inputs are what a shell command prints and the
# stage's command without its thread and job counts, and each stage's stamp
# is an input of the next. ORFS runs with -j1, because its stage targets on
# one command line must run in order when the levels run side by side.
# $(call run_stage,NAME,COMMAND THAT PRINTS THE INPUTS,RESULT,COMMAND)
define run_stage
	@mkdir -p $(FLOW_WORK)/stamps
	@sum=$$( { echo '$(4)' | sed 's/NUM_CORES=[0-9]*//g; s/ -j1 / /g'; $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_WORK)/stamps/$(1) 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_WORK)/stamps/$(1) && $(4) && echo "$$sum" > $(FLOW_WORK)/stamps/$(1); \
	fi
endef

# A stage hashes only the settings that it reads: synthesis those above a
# level's floorplan section, the floorplan those above the placement
# section, and each placement stage its own section.
# $(call settings_above,FILE,HEADING) and $(call settings_between,FILE,HEADING,NEXT HEADING)
settings_above = sed '/^\# $(2)$$/,$$d' $(1)
settings_between = sed -n '/^\# $(2)$$/,/^\# $(3)$$/p' $(1)
# The global route reads the routing section without the route ECO's,
# which sits below it, so that ECO settings leave its stamp as it is.
routing_settings = $(call settings_between,$(1),routing,final) | sed '/^\# route eco$$/,/^\# final$$/{/^\# final$$/!d}'
synthesis_settings = $(call settings_above,$(1),floorplan)

# OpenSTA's warnings for a name that matches nothing
SDC_NOT_FOUND = STA-(0349|0351|0353|0354|0361|0363|0366|0471)

# Gate check of one mode: check_setup clean, no SDC name that matches
# nothing, and with CHECK_LAYOUT the macros and supplies too.
# $(call gate_check,ORFS COMMAND,ODB,SDC,LOG STEM,LOG DIR,EXTRA VARIABLES)
define gate_check
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/gate_checks.tcl RUN_LOG_NAME_STEM=$(strip $(4)) \
	  CHECK_ODB=$(strip $(2)) CHECK_SDC=$(CURDIR)/$(strip $(3)) FLOW_TEST_PORTS_FREE=0 $(6) >/dev/null
	@log=$(strip $(5))/$(strip $(4)).log; grep -E "GATE FAIL|$(SDC_NOT_FOUND)" $$log; \
	  if grep -qE "$(SDC_NOT_FOUND)" $$log || ! grep -q "^gate checks: 0 failed" $$log; then \
	    echo "$(strip $(4)): failed, see $$log"; exit 1; \
	  fi
	@echo "$(strip $(4)): passed"
endef

# ---------------------------------------------------------------------------
# link_slice

# The variant ci is what CI places within its time: the area script of ABC,
# which maps in half the time, and global placement that is neither timing-
# nor routability-driven. Its checks do not depend on either setting.
SLICE_VARIANT ?= base
VARIANT_base =
VARIANT_ci = FLOW_VARIANT=ci ABC_AREA=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

SLICE_WORK = $(FLOW_WORK)/link_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/link_slice/$(SLICE_VARIANT)
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/link_slice/$(SLICE_VARIANT)
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/link_slice/$(SLICE_VARIANT)
SLICE_STAMP = $(FLOW_WORK)/stamps/slice-$(SLICE_VARIANT)
SLICE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/link_slice/config.mk WORK_HOME=$(SLICE_WORK) $(VARIANT_$(SLICE_VARIANT))
SLICE_SCRIPTS = flow/link_slice/config.mk constraints/link_slice.func.sdc \
  flow/lib/floorplan.tcl flow/lib/scan.tcl $(wildcard flow/link_slice/*.tcl)
SLICE_CONFIG = flow/link_slice/config.mk
SLICE_FLOORPLAN_SCRIPTS = constraints/link_slice.func.sdc flow/lib/floorplan.tcl flow/lib/scan.tcl \
  $(addprefix flow/link_slice/,pins.tcl scan.tcl floorplan.tcl pdn.tcl)
PLACE_REPAIR_SCRIPTS = flow/lib/place_repair.tcl flow/lib/report.tcl flow/lib/spares.tcl flow/lib/floorplan.tcl

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-picture slice-ci floorplan-check-test

slice-synth:
	$(call run_stage,slice-$(SLICE_VARIANT)-synth,sha256sum $(SLICE_RTL) flow/lib/synth.tcl flow/lib/read_port_names.tcl; \
	  $(call synthesis_settings,flow/link_slice/config.mk),$(SLICE_RESULTS)/1_synth.odb,\
	  $(SLICE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth)

# Every stage reads the committed SDC, not the copy that synthesis took.
slice-floorplan: slice-synth
	$(call run_stage,slice-$(SLICE_VARIANT)-floorplan,cat $(SLICE_STAMP)-synth; \
	  $(call settings_above,$(SLICE_CONFIG),placement); sha256sum $(SLICE_FLOORPLAN_SCRIPTS),\
	  $(SLICE_RESULTS)/2_floorplan.odb,\
	  cp constraints/link_slice.func.sdc $(SLICE_RESULTS)/1_synth.sdc && \
	  $(SLICE) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan)

slice-global-place: slice-floorplan
	$(call run_stage,slice-$(SLICE_VARIANT)-global-place,cat $(SLICE_STAMP)-floorplan; \
	  $(call settings_between,$(SLICE_CONFIG),placement,placement repair); \
	  sha256sum flow/link_slice/stitch.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl,\
	  $(SLICE_RESULTS)/3_3_place_gp.odb,\
	  $(SLICE) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

slice-place: slice-global-place
	$(call run_stage,slice-$(SLICE_VARIANT)-place,cat $(SLICE_STAMP)-global-place; \
	  $(call settings_between,$(SLICE_CONFIG),placement repair,clock tree); sha256sum $(PLACE_REPAIR_SCRIPTS),\
	  $(SLICE_RESULTS)/3_place.odb,\
	  $(SLICE) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@head -14 $(SLICE_REPORTS)/3_placed_summary.txt

slice-picture: slice-place
	ODB=$(SLICE_RESULTS)/3_place.odb OUTLINE=$(SLICE_REPORTS)/3_place_outline.txt FLOW_LIB=flow/lib \
	  openroad -exit -no_init flow/lib/picture.tcl >$(SLICE_LOGS)/picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py $(SLICE_REPORTS)/3_place_outline.txt $(FLOW_WORK)/link_slice_placed.png 300

# What CI runs: the ci variant from synthesis through global placement in
# one session, the gate checks of both modes, then the floorplan and scan
# targets.
SLICE_CI_RESULTS = $(SLICE_WORK)/results/asap7/link_slice/ci
slice-ci:
	$(MAKE) --no-print-directory slice-synth SLICE_VARIANT=ci
	$(MAKE) --no-print-directory slice-ci-place SLICE_VARIANT=ci
	$(MAKE) --no-print-directory slice-gate-checks SLICE_VARIANT=ci

.PHONY: slice-ci-place
slice-ci-place:
	$(call run_stage,slice-ci-place,cat $(SLICE_STAMP)-synth; sha256sum $(SLICE_SCRIPTS) flow/lib/ci_place.tcl,\
	  $(SLICE_RESULTS)/3_3_place_gp.odb,\
	  rm -f $(SLICE_RESULTS)/3_3_place_gp.odb && \
	  cp constraints/link_slice.func.sdc $(SLICE_RESULTS)/1_synth.sdc && \
	  $(SLICE) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/ci_place.tcl \
	    RUN_LOG_NAME_STEM=ci_place >/dev/null && \
	  test -f $(SLICE_RESULTS)/3_3_place_gp.odb)

.PHONY: slice-gate-checks
slice-gate-checks:
	$(call gate_check,$(SLICE),$(SLICE_RESULTS)/3_3_place_gp.odb,constraints/link_slice.func.sdc,\
	  gate_checks_func,$(SLICE_LOGS),CHECK_LAYOUT=1)
	$(call gate_check,$(SLICE),$(SLICE_RESULTS)/3_3_place_gp.odb,constraints/link_slice.shift.sdc,\
	  gate_checks_shift,$(SLICE_LOGS),)
	LEVEL=link_slice ODB=$(SLICE_RESULTS)/3_3_place_gp.odb CONFIG=flow/link_slice/config.mk \
	  openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

floorplan-check-test:
	$(MAKE) --no-print-directory slice-synth slice-ci-place SLICE_VARIANT=ci
	bash tests/cases/floorplan/run.sh $(SLICE_CI_RESULTS)/3_3_place_gp.odb

# Clock tree, routing and the final database of the slice. A placed
# database copied in from another work area has no stamps here: with
# SLICE_TAKE_PLACE=1 on the command line the tree starts from it as it is,
# hashed by content, without running the stages before it.
SLICE_TAKE_PLACE ?= 0
SLICE_CTS_AFTER = $(if $(filter 1,$(SLICE_TAKE_PLACE)),,slice-place)
SLICE_PLACE_INPUT = $(if $(filter 1,$(SLICE_TAKE_PLACE)),sha256sum $(SLICE_RESULTS)/3_place.odb,cat $(SLICE_STAMP)-place)
SLICE_CTS_SCRIPTS = flow/link_slice/cts_setup.tcl flow/link_slice/cts.tcl flow/lib/cts_repair.tcl flow/lib/macros.tcl \
  flow/lib/clock_report.tcl flow/lib/timing_summary.tcl flow/lib/report.tcl flow/lib/floorplan.tcl \
  flow/lib/scan.tcl flow/lib/scan_order.tcl
SLICE_FINAL_SCRIPTS = flow/lib/final_timing.tcl flow/lib/clock_report.tcl flow/lib/timing_summary.tcl \
  flow/lib/report.tcl
settings_below = sed -n '/^\# $(2)$$/,$$p' $(1)

.PHONY: slice-cts slice-global-route slice-route slice-final

slice-cts: $(SLICE_CTS_AFTER)
	@test -f $(SLICE_RESULTS)/3_place.odb || { echo "slice-cts: no placed database"; exit 1; }
	$(call run_stage,slice-$(SLICE_VARIANT)-cts,$(SLICE_PLACE_INPUT); \
	  $(call settings_between,$(SLICE_CONFIG),clock tree,routing); sha256sum $(SLICE_CTS_SCRIPTS),\
	  $(SLICE_RESULTS)/4_cts.odb,\
	  rm -f $(SLICE_RESULTS)/4_cts.odb && \
	  $(SLICE) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-4_1_cts do-4_cts)
	@cat $(SLICE_REPORTS)/4_clock_tree.txt $(SLICE_REPORTS)/4_sram_clocks.txt
	@head -9 $(SLICE_REPORTS)/4_cts_timing.txt

SLICE_GRT_SCRIPTS = flow/link_slice/global_route.tcl flow/lib/grt_repair.tcl flow/lib/grt_passes.tcl flow/lib/skew_trim.tcl flow/lib/clock_report.tcl flow/lib/sram_retap.tcl \
  flow/lib/timing_summary.tcl flow/lib/report.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/macros.tcl

slice-global-route: slice-cts
	$(call run_stage,slice-$(SLICE_VARIANT)-global-route,cat $(SLICE_STAMP)-cts; \
	  $(call routing_settings,$(SLICE_CONFIG)); sha256sum $(SLICE_GRT_SCRIPTS),\
	  $(SLICE_RESULTS)/5_1_grt.odb,\
	  rm -f $(SLICE_RESULTS)/5_1_grt.odb && \
	  $(SLICE) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_1_grt)
	@cat $(SLICE_REPORTS)/5_clock_tree.txt $(SLICE_REPORTS)/5_sram_clocks.txt
	@head -12 $(SLICE_REPORTS)/5_grt_timing.txt

slice-route: slice-global-route
	$(call run_stage,slice-$(SLICE_VARIANT)-route,cat $(SLICE_STAMP)-global-route,\
	  $(SLICE_RESULTS)/5_route.odb,\
	  rm -f $(SLICE_RESULTS)/5_route.odb && \
	  $(SLICE) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair on extracted parasitics after the detailed route. The stage
# starts from the router's own 5_2_route.odb every time and writes
# 5_route.odb, which the final stage reads. It runs five sessions in turn:
# extraction of the routed database, repair and incremental global route
# (5_4_eco_grt.odb), detailed route and fill with nothing but the database
# loaded, extraction of 5_route.odb, and the report on it. Extraction has
# sessions of its own, since the router breaks nets after an extraction in
# its session, and the router has one because beside the timer and the
# parasitics it went past the machine's memory on the slice (slice-eco-1).
ROUTE_ECO_SCRIPTS = flow/lib/route_eco.tcl flow/lib/route_eco_route.tcl flow/lib/route_eco_report.tcl \
  flow/lib/route_eco_timing.tcl flow/lib/route_eco_record.tcl flow/lib/extract_routed.tcl \
  flow/lib/timing_summary.tcl flow/lib/report.tcl flow/lib/grt_passes.tcl

# $(call route_eco_sessions,ORFS COMMAND,RESULTS,REPORTS,LOGS)
route_eco_sessions = rm -f $(3)/5_eco_timing.txt $(2)/5_eco_before.spef $(2)/5_eco_after.spef \
	  $(2)/5_4_eco_grt.odb $(2)/5_4_eco_edits.txt $(4)/5_4_eco_report.log && \
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract_routed.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  EXTRACT_ODB=$(2)/5_2_route.odb EXTRACT_SPEF=$(2)/5_eco_before.spef >/dev/null && \
	$(1) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_route_eco >/dev/null && \
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route >/dev/null && \
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract_routed.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_after \
	  EXTRACT_ODB=$(2)/5_route.odb EXTRACT_SPEF=$(2)/5_eco_after.spef >/dev/null && \
	$(1) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco_report.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_report >/dev/null && \
	grep -q "FLW-0984" $(4)/5_4_eco_report.log

.PHONY: slice-route-eco top-route-eco

slice-route-eco: slice-route
	$(call run_stage,slice-$(SLICE_VARIANT)-route-eco,cat $(SLICE_STAMP)-route; \
	  $(call settings_above,$(SLICE_CONFIG),final); sha256sum $(ROUTE_ECO_SCRIPTS),\
	  $(SLICE_REPORTS)/5_eco_timing.txt,\
	  $(call route_eco_sessions,$(SLICE),$(SLICE_RESULTS),$(SLICE_REPORTS),$(SLICE_LOGS)))
	@head -17 $(SLICE_REPORTS)/5_eco_timing.txt

# The GDS is merged by the platform's klayout script, with the SRAMs as
# empty cells, since the kit has no layout for them.
# SLICE_ROUTE_ECO=0 takes the router's database to the final stage as it
# is, without the route ECO.
SLICE_ROUTE_ECO ?= 1
SLICE_FINAL_AFTER = $(if $(filter 1,$(SLICE_ROUTE_ECO)),slice-route-eco,slice-route)
SLICE_FINAL_FROM = $(if $(filter 1,$(SLICE_ROUTE_ECO)),true,cp $(SLICE_RESULTS)/5_3_fillcell.odb $(SLICE_RESULTS)/5_route.odb)

slice-final: $(SLICE_FINAL_AFTER)
	$(call run_stage,slice-$(SLICE_VARIANT)-final,cat $(SLICE_STAMP)-$(SLICE_FINAL_AFTER:slice-%=%); \
	  $(call settings_below,$(SLICE_CONFIG),final); sha256sum $(SLICE_FINAL_SCRIPTS),\
	  $(SLICE_RESULTS)/6_final.gds,\
	  rm -f $(SLICE_RESULTS)/6_final.gds && $(SLICE_FINAL_FROM) && \
	  $(SLICE) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(SLICE) do-gds)
	@head -12 $(SLICE_REPORTS)/6_final_timing.txt

# Setup slack of the length and credit loop at SS, on any slice database,
# judged against the level's LOOP_MARGIN (the specification's 100 ps) at
# each of its four ends. SLICE_LOOP_IDEAL=1 keeps the clock ideal, for a
# database without a tree, and SLICE_LOOP_MARGIN judges against another
# margin.
SLICE_LOOP_ODB ?= $(SLICE_RESULTS)/6_final.odb
SLICE_LOOP_IDEAL ?= 0
SLICE_LOOP_REPORT ?= $(SLICE_REPORTS)/loop_slack.txt

.PHONY: slice-loop slice-loop-test
slice-loop:
	@test -f $(SLICE_LOOP_ODB) || { echo "slice-loop: no slice database $(SLICE_LOOP_ODB)"; exit 1; }
	@mkdir -p $(dir $(SLICE_LOOP_REPORT))
	@rm -f $(SLICE_LOOP_REPORT)
	$(SLICE) run RUN_SCRIPT=$(CURDIR)/flow/lib/loop_slack.tcl RUN_LOG_NAME_STEM=loop_slack \
	  LOOP_ODB=$(SLICE_LOOP_ODB) LOOP_SDC=$(CURDIR)/constraints/link_slice.func.sdc \
	  LOOP_SPEF=$(basename $(SLICE_LOOP_ODB)).spef LOOP_REPORT=$(abspath $(SLICE_LOOP_REPORT)) \
	  LOOP_IDEAL_CLOCK=$(SLICE_LOOP_IDEAL) $(if $(SLICE_LOOP_MARGIN),LOOP_MARGIN=$(SLICE_LOOP_MARGIN)) >/dev/null \
	  || { grep "^loop:" $(SLICE_LOGS)/loop_slack.log; echo "slice-loop: FAIL, see $(SLICE_LOGS)/loop_slack.log"; exit 1; }
	@grep -q "loop report written" $(SLICE_LOGS)/loop_slack.log
	@cat $(SLICE_LOOP_REPORT)
	@grep -q "^verdict  *PASS" $(SLICE_LOOP_REPORT) || { echo "slice-loop: FAIL, the loop is below its margin"; exit 1; }
	@echo "slice-loop: PASS"

slice-loop-test:
	bash tests/cases/loop_margin/run.sh $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_VARIANT)

# Views of the slice for the top, one corner a session, from an SDC without
# set_driving_cell. There are three sets, so that the top can follow the
# slice down the flow instead of waiting for its GDS: views of the placed
# slice (ideal clock) for the top's synthesis and placement, views of the
# slice's tree for the top's tree and routing, and views of the routed
# slice with its SPEF for the top's final stage, sign-off and hand-off. The
# first two use estimated wires, so they are estimates. Each stage hashes
# its database, so any later slice database gives new views. A database
# named on the command line as SLICE_VIEW_ODB is taken as it is for the
# placed and the tree set, without running the slice's stages, because a
# slice built elsewhere has stamps that this work area cannot match.
# $(call write_slice_views,STAGE,DATABASE,FOLDER,SETTINGS)
define write_slice_views
	@test -f $(2) || { echo "$(1): no slice database $(2)"; exit 1; }
	@mkdir -p $(3)
	grep -v set_driving_cell constraints/link_slice.func.sdc > $(3)/link_slice.views.sdc
	$(call run_stage,$(1),sha256sum $(2) $(3)/link_slice.views.sdc flow/lib/write_views.tcl,\
	  $(3)/link_slice_fast.lib,\
	  for corner in slow typical fast; do \
	    $(SLICE) run RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=$(1)_$$corner \
	      VIEW_CORNER=$$corner VIEW_ODB=$(2) VIEW_SDC=$(3)/link_slice.views.sdc \
	      VIEW_DIR=$(3) $(4) >/dev/null && \
	    grep -q "views written for $$corner" $(SLICE_LOGS)/$(1)_$$corner.log || exit 1; \
	  done)
endef

SLICE_VIEWS_PLACED = $(SLICE_WORK)/views_placed
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_VIEWS_FINAL = $(SLICE_WORK)/views_final
SLICE_VIEW_ODB ?= $(SLICE_RESULTS)/4_cts.odb
SLICE_VIEW_AFTER = $(if $(filter command line,$(origin SLICE_VIEW_ODB)),,slice-cts)
SLICE_VIEW_PLACED_ODB = $(if $(filter command line,$(origin SLICE_VIEW_ODB)),$(SLICE_VIEW_ODB),$(SLICE_RESULTS)/3_place.odb)

.PHONY: slice-views-placed slice-views slice-views-final

slice-views-placed: $(SLICE_VIEW_AFTER:slice-cts=slice-place)
	$(call write_slice_views,slice-views-placed,$(SLICE_VIEW_PLACED_ODB),$(SLICE_VIEWS_PLACED),)

slice-views: $(SLICE_VIEW_AFTER)
	$(call write_slice_views,slice-views,$(SLICE_VIEW_ODB),$(SLICE_VIEWS),VIEW_TREE_BUILT=1)

slice-views-final: $(SLICE_VIEW_AFTER:slice-cts=slice-final)
	$(call write_slice_views,slice-views-final,$(SLICE_RESULTS)/6_final.odb,$(SLICE_VIEWS_FINAL),\
	  VIEW_TREE_BUILT=1 VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef)

# ---------------------------------------------------------------------------
# fabric_ingress, with the slices as blocks

TOP_WORK = $(FLOW_WORK)/fabric_ingress
TOP_RESULTS = $(TOP_WORK)/results/asap7/fabric_ingress/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/fabric_ingress/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/fabric_ingress/base
# The top has its own thread counts, since its stages run beside the
# slice's: a few threads up to the tree, and most of the machine for its
# detailed route, which waits for the slice's to end.
TOP_THREADS ?= $(FLOW_THREADS)
TOP_ROUTE_THREADS ?= $(TOP_THREADS)
TOP = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TOP_THREADS) \
  DESIGN_CONFIG=$(CURDIR)/flow/fabric_ingress/config.mk WORK_HOME=$(TOP_WORK)
TOP_PLACED = $(TOP) SLICE_VIEWS=$(SLICE_VIEWS_PLACED)
TOP_FINAL = $(TOP) SLICE_VIEWS=$(SLICE_VIEWS_FINAL)
TOP_SCRIPTS = flow/fabric_ingress/config.mk constraints/fabric_ingress.func.sdc \
  flow/lib/floorplan.tcl flow/lib/scan.tcl $(wildcard flow/fabric_ingress/*.tcl)
TOP_CONFIG = flow/fabric_ingress/config.mk
TOP_FLOORPLAN_SCRIPTS = constraints/fabric_ingress.func.sdc flow/lib/floorplan.tcl flow/lib/scan.tcl \
  $(addprefix flow/fabric_ingress/,floorplan.tcl pins.tcl scan.tcl pdn.tcl)
TOP_GLOBAL_PLACE_SCRIPTS = $(addprefix flow/fabric_ingress/,global_place.tcl stitch.tcl) flow/lib/floorplan.tcl flow/lib/scan.tcl
TOP_PLACE_SCRIPTS = $(addprefix flow/fabric_ingress/,test_enables.tcl detail_place.tcl)

.PHONY: top-synth top-floorplan top-global-place top-place top-picture

top-synth: slice-views-placed
	$(call run_stage,top-synth,cat $(FLOW_WORK)/stamps/slice-views-placed; sha256sum $(TOP_RTL); \
	  $(call synthesis_settings,flow/fabric_ingress/config.mk),$(TOP_RESULTS)/1_synth.odb,\
	  $(TOP_PLACED) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call run_stage,top-floorplan,cat $(FLOW_WORK)/stamps/top-synth; \
	  $(call settings_above,$(TOP_CONFIG),placement); sha256sum $(TOP_FLOORPLAN_SCRIPTS),\
	  $(TOP_RESULTS)/2_floorplan.odb,\
	  cp constraints/fabric_ingress.func.sdc $(TOP_RESULTS)/1_synth.sdc && \
	  $(TOP_PLACED) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan)

# Global placement ends with the scan chains stitched (stitch.tcl), so its
# database is the first that the top's scan shift can run on.
top-global-place: top-floorplan
	$(call run_stage,top-global-place,cat $(FLOW_WORK)/stamps/top-floorplan; \
	  $(call settings_between,$(TOP_CONFIG),placement,placement repair); \
	  sha256sum $(TOP_GLOBAL_PLACE_SCRIPTS),$(TOP_RESULTS)/3_3_place_gp.odb,\
	  $(TOP_PLACED) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

top-place: top-global-place
	$(call run_stage,top-place,cat $(FLOW_WORK)/stamps/top-global-place; \
	  $(call settings_between,$(TOP_CONFIG),placement repair,clock tree); \
	  sha256sum $(TOP_PLACE_SCRIPTS) $(PLACE_REPAIR_SCRIPTS) flow/lib/scan.tcl,$(TOP_RESULTS)/3_place.odb,\
	  $(TOP_PLACED) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@head -13 $(TOP_REPORTS)/3_placed_summary.txt

top-picture: top-place
	ODB=$(TOP_RESULTS)/3_place.odb OUTLINE=$(TOP_REPORTS)/3_place_outline.txt FLOW_LIB=flow/lib \
	  openroad -exit -no_init flow/lib/picture.tcl >$(TOP_LOGS)/picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py $(TOP_REPORTS)/3_place_outline.txt $(FLOW_WORK)/fabric_ingress_placed.png 400

# Clock tree, routing and the final database of the top. The GDS takes the
# routed slice's GDS as the layout of its eight blocks.
TOP_CTS_SCRIPTS = flow/fabric_ingress/cts_setup.tcl flow/fabric_ingress/clock_taps.tcl flow/fabric_ingress/cts.tcl \
  flow/fabric_ingress/hold_classes.tcl flow/lib/cts_repair.tcl flow/lib/port_hold.tcl flow/lib/clock_report.tcl \
  flow/lib/timing_summary.tcl flow/lib/report.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/scan_order.tcl \
  constraints/fabric_ingress.func.sdc constraints/fabric_ingress.shift.sdc

# The top's detailed route waits for the slice's, since both routers
# together need more memory than the machine has. With SLICE_VIEW_ODB on the
# command line the slice is taken as it stands.
TOP_ROUTE_AFTER = $(if $(filter command line,$(origin SLICE_VIEW_ODB)),,slice-route)
TOP_ROUTE = $(subst NUM_CORES=$(TOP_THREADS),NUM_CORES=$(TOP_ROUTE_THREADS),$(TOP))

# As for the slice, TOP_TAKE_PLACE=1 starts the tree from the placed
# database as it is, hashed by content together with the slice views that
# the tree reads, without placing the top again against new views.
TOP_TAKE_PLACE ?= 0
TOP_CTS_AFTER = $(if $(filter 1,$(TOP_TAKE_PLACE)),,top-place slice-views)
TOP_PLACE_INPUT = $(if $(filter 1,$(TOP_TAKE_PLACE)),sha256sum $(TOP_RESULTS)/3_place.odb $(SLICE_VIEWS)/*.lib,\
  cat $(FLOW_WORK)/stamps/top-place $(FLOW_WORK)/stamps/slice-views)

.PHONY: top-cts top-global-route top-route top-final

top-cts: $(TOP_CTS_AFTER)
	@test -f $(TOP_RESULTS)/3_place.odb || { echo "top-cts: no placed database"; exit 1; }
	$(call run_stage,top-cts,$(TOP_PLACE_INPUT); \
	  $(call settings_between,$(TOP_CONFIG),clock tree,routing); sha256sum $(TOP_CTS_SCRIPTS),\
	  $(TOP_RESULTS)/4_cts.odb,\
	  rm -f $(TOP_RESULTS)/4_cts.odb && \
	  $(TOP) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-4_1_cts do-4_cts)
	@cat $(TOP_REPORTS)/4_clock_tree.txt $(TOP_REPORTS)/4_slice_clocks.txt
	@head -9 $(TOP_REPORTS)/4_cts_timing.txt

TOP_GRT_SCRIPTS = flow/fabric_ingress/global_route.tcl flow/fabric_ingress/grt_report.tcl flow/lib/grt_passes.tcl \
  flow/fabric_ingress/hold_classes.tcl flow/lib/clock_report.tcl flow/lib/timing_summary.tcl flow/lib/report.tcl

top-global-route: top-cts
	$(call run_stage,top-global-route,cat $(FLOW_WORK)/stamps/top-cts; \
	  $(call routing_settings,$(TOP_CONFIG)); sha256sum $(TOP_GRT_SCRIPTS),\
	  $(TOP_RESULTS)/5_1_grt.odb,\
	  rm -f $(TOP_RESULTS)/5_1_grt.odb && \
	  $(TOP) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_1_grt)
	@cat $(TOP_REPORTS)/5_clock_tree.txt
	@head -9 $(TOP_REPORTS)/5_grt_timing.txt

top-route: top-global-route $(TOP_ROUTE_AFTER)
	$(call run_stage,top-route,cat $(FLOW_WORK)/stamps/top-global-route,\
	  $(TOP_RESULTS)/5_route.odb,\
	  rm -f $(TOP_RESULTS)/5_route.odb && \
	  $(TOP_ROUTE) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The top's ECO times the slices as the final stage does, on the views of
# the routed slice, and runs after the slice's own, for the same reason as
# the top's detailed route.
TOP_ECO = $(subst NUM_CORES=$(TOP_THREADS),NUM_CORES=$(TOP_ROUTE_THREADS),$(TOP_FINAL))

top-route-eco: top-route slice-views-final
	$(call run_stage,top-route-eco,cat $(FLOW_WORK)/stamps/top-route $(FLOW_WORK)/stamps/slice-views-final; \
	  $(call settings_above,$(TOP_CONFIG),final); sha256sum $(ROUTE_ECO_SCRIPTS),\
	  $(TOP_REPORTS)/5_eco_timing.txt,\
	  $(call route_eco_sessions,$(TOP_ECO),$(TOP_RESULTS),$(TOP_REPORTS),$(TOP_LOGS)))
	@head -17 $(TOP_REPORTS)/5_eco_timing.txt

top-final: top-route-eco slice-views-final
	@test -f $(SLICE_RESULTS)/6_final.gds || { echo "top-final: no slice GDS"; exit 1; }
	$(call run_stage,top-final,cat $(FLOW_WORK)/stamps/top-route-eco $(FLOW_WORK)/stamps/slice-views-final; \
	  sha256sum $(SLICE_RESULTS)/6_final.gds; \
	  $(call settings_below,$(TOP_CONFIG),final); sha256sum $(SLICE_FINAL_SCRIPTS),\
	  $(TOP_RESULTS)/6_final.gds,\
	  rm -f $(TOP_RESULTS)/6_final.gds && \
	  $(TOP_FINAL) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(TOP_FINAL) do-gds)
	@head -12 $(TOP_REPORTS)/6_final_timing.txt
