# Ustaritz-TCC build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD ?= $(CURDIR)/build
export TMPDIR := /tmp

LEVELS := tcc_slice tcc_ingest

.PHONY: all flow ci-flow
all: flow

flow: $(foreach level,$(LEVELS),$(level)-place)

# Physical flow
#
# Each stage of a level reruns when the hash of its inputs changes: the
# level's shared settings, its own section of flow/LEVEL/config.mk, its
# scripts and the result of the stage before it.

# The platform sets DONT_USE_CELLS with '=', so only the command line
# overrides it. DFFHQx4 has no scan twin, so flops map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to RVT and LVT alone. Left to ABC, SLVT took 38% of the
# slice's cells against a limit of 25%, so it is left to timing repair.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# Threads of each level's layout runs
# A placement or route repeats exactly only at the thread count that made
# it, so each level keeps the count of its recorded runs. FLOW_CORES
# overrides them all. The slice's detailed route is the longest step of the
# build (3 h 13 min on 8 threads), and it runs beside ingest's or the top's
# 4 threads on a 15-core machine, so the slice takes the other 11.
FLOW_CORES_tcc_slice := 11
FLOW_CORES_tcc_ingest := 4
FLOW_CORES_tcc_top := 4
level_cores = $(or $(FLOW_CORES),$(FLOW_CORES_$(1)),$(NUM_CORES))

# The top's detailed route takes 8 threads, as its recorded routes did. It
# needs about 20 GB, so it runs with no other router beside it.
ROUTE_CORES_tcc_top := 8
route_cores = $(or $(FLOW_CORES),$(ROUTE_CORES_$(1)),$(call level_cores,$(1)))

orfs = mkdir -p $(BUILD)/flow/$(1) && cd $(BUILD)/flow/$(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/flow/$(1) NUM_CORES=$(call level_cores,$(1)) SKIP_REPORT_METRICS=1 \
	DONT_USE_CELLS="$(if $(2),$(2),$(DONT_USE))"
results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
# A level with an ECO stage hands on the ECO's database instead of its own.
# The top's ECO closes it on the views of the routed partitions.
# A level in ECO2_LEVELS runs its ECO a second time, on the routed ECO
# database, and hands that on.
ECO_LEVELS := tcc_ingest tcc_top
ECO2_LEVELS := tcc_top
final_stage = $(if $(filter $(1),$(ECO2_LEVELS)),eco2,$(if $(filter $(1),$(ECO_LEVELS)),eco,final))
final_variant = $(patsubst final,base,$(call final_stage,$(1)))
final_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/$(call final_variant,$(1))
final_stamp = $(call stamps,$(1))/$(call final_stage,$(1)).done
stamps = $(BUILD)/flow/$(1)/stamps
hash = STAGE_HASH_ROOT=$(BUILD) flow/scripts/stage_hash.sh flow/$(1)/config.mk '$(2)' $(call stamps,$(1))/$(3).hash

.PHONY: FORCE
FORCE:

# Synthesis
$(BUILD)/flow/%/stamps/synth.hash: FORCE
	@$(call hash,$*,Synthesis,synth) \
	    $(patsubst $(CURDIR)/%,%,$(shell $(call orfs,$*) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')) \
	    flow/scripts/flow.sdc constraints/$*.func.sdc

$(BUILD)/flow/%/stamps/synth.done: $(BUILD)/flow/%/stamps/synth.hash
	@echo "== $*: synthesis"
	$(call orfs,$*,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Floorplan
$(BUILD)/flow/%/stamps/floorplan.hash: $(BUILD)/flow/%/stamps/synth.done FORCE
	@$(call hash,$*,Floorplan,floorplan) \
	    $(call results,$*)/1_2_yosys.v $(call results,$*)/1_synth.sdc \
	    flow/$*/outline.tcl flow/$*/pins.tcl flow/scripts/pins.tcl flow/scripts/floorplan_area.tcl \
	    flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl $(wildcard flow/$*/macros.tcl flow/$*/pdn.tcl)

$(BUILD)/flow/%/stamps/floorplan.done: $(BUILD)/flow/%/stamps/floorplan.hash
	@echo "== $*: outline"
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/$*/outline.tcl RUN_LOG_NAME_STEM=2_0_outline run
	@echo "== $*: floorplan"
	$(call orfs,$*) do-floorplan
	touch $@

# Global placement, with the scan chains stitched after it
$(BUILD)/flow/%/stamps/gplace.hash: $(BUILD)/flow/%/stamps/floorplan.done FORCE
	@$(call hash,$*,Placement,gplace) $(call stamps,$*)/floorplan.hash flow/scripts/scan_stitch.tcl \
	    $(wildcard flow/$*/place_post.tcl flow/$*/slot_gates.tcl)

$(BUILD)/flow/%/stamps/gplace.done: $(BUILD)/flow/%/stamps/gplace.hash
	@echo "== $*: global placement"
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Repair and detailed placement
$(BUILD)/flow/%/stamps/place.hash: $(BUILD)/flow/%/stamps/gplace.done FORCE
	@$(call hash,$*,Placement,place) $(call stamps,$*)/gplace.hash

$(BUILD)/flow/%/stamps/place.done: $(BUILD)/flow/%/stamps/place.hash
	@echo "== $*: repair and detailed placement"
	$(call orfs,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock tree, with timing repair in its hook
$(BUILD)/flow/%/stamps/cts.hash: $(BUILD)/flow/%/stamps/place.done FORCE
	@$(call hash,$*,Clock tree,cts) $(call stamps,$*)/place.hash flow/scripts/backend.mk \
	    flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/flow.sdc constraints/$*.func.sdc \
	    $(wildcard flow/$*/cts_*.tcl flow/$*/capture_*.tcl flow/$*/clock_*.tcl flow/$*/flow.sdc) \
	    $$(grep -ho 'flow/scripts/eco_gate_skew\.tcl' /dev/null $(wildcard flow/$*/cts_*.tcl) | sort -u)

$(BUILD)/flow/%/stamps/cts.done: $(BUILD)/flow/%/stamps/cts.hash
	@echo "== $*: clock tree"
	$(call orfs,$*) do-4_1_cts do-4_cts
	touch $@

# Global routing, judged before detailed routing starts
$(BUILD)/flow/%/stamps/grt.hash: $(BUILD)/flow/%/stamps/cts.done FORCE
	@$(call hash,$*,Routing,grt) $(call stamps,$*)/cts.hash \
	    $$(grep -o 'flow/scripts/grt_layers\.tcl' flow/$*/config.mk | sort -u)

$(BUILD)/flow/%/stamps/grt.done: $(BUILD)/flow/%/stamps/grt.hash
	@echo "== $*: global routing"
	$(call orfs,$*) do-5_1_grt
	touch $@

# Detailed routing and filler cells
$(BUILD)/flow/%/stamps/route.hash: $(BUILD)/flow/%/stamps/grt.done FORCE
	@$(call hash,$*,Routing,route) $(call stamps,$*)/grt.hash

$(BUILD)/flow/%/stamps/route.done: $(BUILD)/flow/%/stamps/route.hash
	@echo "== $*: detailed routing"
	$(call orfs,$*) NUM_CORES=$(call route_cores,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, netlist, parasitics and GDS
# The top streams in the routed partitions, which its ECO stage waits for,
# so its GDS is written there alone.
GDS_AT_ECO := tcc_top
$(BUILD)/flow/%/stamps/final.hash: $(BUILD)/flow/%/stamps/route.done FORCE
	@$(call hash,$*,Finishing,final) $(call stamps,$*)/route.hash

$(BUILD)/flow/%/stamps/final.done: $(BUILD)/flow/%/stamps/final.hash
	@echo "== $*: final report and GDS"
	$(call orfs,$*) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(if $(filter $*,$(GDS_AT_ECO)),,do-gds)
	touch $@
include flow/eco.mk
include flow/eco2.mk

# Keep every stamp, which make would otherwise delete as intermediate
.SECONDARY:

%-synth: $(BUILD)/flow/%/stamps/synth.done ;
%-floorplan: $(BUILD)/flow/%/stamps/floorplan.done ;
%-gplace: $(BUILD)/flow/%/stamps/gplace.done ;
%-cts: $(BUILD)/flow/%/stamps/cts.done ;
%-grt: $(BUILD)/flow/%/stamps/grt.done ;
%-route: $(BUILD)/flow/%/stamps/route.done ;
%-final: $(BUILD)/flow/%/stamps/final.done ;
%-place: $(BUILD)/flow/%/stamps/place.done
	@echo "== $*: placement report"
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_9_report run

# CI flow
#
# tcc_slice through global placement, then fail on a constraint that
# matches nothing, an endpoint that no mode constrains, an illegal macro
# placement or an unconnected supply. Pass another SDC in CHECK_FUNC_SDC or
# CHECK_SHIFT_SDC to see a check fail.
CHECK_FUNC_SDC ?= constraints/tcc_slice.func.sdc
CHECK_SHIFT_SDC ?= constraints/tcc_slice.shift.sdc
ci_reports = $(BUILD)/flow/tcc_slice/reports/asap7/tcc_slice/base

ci-flow: tcc_slice-gplace
	@echo "== tcc_slice: constraint checks"
	$(call orfs,tcc_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_sdc.tcl RUN_LOG_NAME_STEM=ci_func \
	    CHECK_DB=$(call results,tcc_slice)/3_3_place_gp.odb CHECK_SDC=$(abspath $(CHECK_FUNC_SDC)) \
	    CHECK_OUT=$(ci_reports)/ci_func_unconstrained.txt run
	$(call orfs,tcc_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_sdc.tcl RUN_LOG_NAME_STEM=ci_shift \
	    CHECK_DB=$(call results,tcc_slice)/3_3_place_gp.odb CHECK_SDC=$(abspath $(CHECK_SHIFT_SDC)) \
	    CHECK_OUT=$(ci_reports)/ci_shift_unconstrained.txt run
	LC_ALL=C comm -12 $(ci_reports)/ci_func_unconstrained.txt $(ci_reports)/ci_shift_unconstrained.txt \
	    > $(ci_reports)/ci_unconstrained.txt
	@if [ -s $(ci_reports)/ci_unconstrained.txt ]; then \
	    echo "Error: $$(wc -l < $(ci_reports)/ci_unconstrained.txt) endpoints are unconstrained in every mode:"; \
	    head -20 $(ci_reports)/ci_unconstrained.txt; exit 1; fi
	@echo "== tcc_slice: layout checks"
	$(call orfs,tcc_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_layout.tcl RUN_LOG_NAME_STEM=ci_layout \
	    CHECK_DB=$(call results,tcc_slice)/3_3_place_gp.odb run
	@echo "CI flow passed"

# Top level and the floorplan check
include flow/tcc_top/targets.mk

# Hand-off views
include flow/handoff.mk

# Flat timing and clock tree reports
include flow/reports.mk

# Slice bank-count test
include tests/banks.mk

# Scan shift and four-state reset simulations
include tests/sim.mk

# Protocol and pipeline models, outside CI
.PHONY: model test
model:
	$(MAKE) -C model

# Everything CI runs
test:
	bash scripts/ci_steps.sh

# Layout pictures of the placed levels, for runs/ and the README
PYTHON_EXE ?= python3
PICTURE_LEVELS ?= tcc_slice tcc_ingest tcc_top
# 3_place gives runs/LEVEL_place.png, 6_final gives runs/LEVEL_route.png
PICTURE_STAGE ?= 3_place
picture_name = $(if $(filter 6_final,$(PICTURE_STAGE)),route,place)

.PHONY: pictures
pictures:
	@mkdir -p $(BUILD)/pictures
	@for level in $(PICTURE_LEVELS); do \
	    echo "== $$level: layout picture"; \
	    PICTURE_ODB=$(call results,$$level)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(BUILD)/pictures/$$level.boxes \
	        openroad -exit -no_init -no_splash scripts/dump_boxes.tcl > $(BUILD)/pictures/$$level.log 2>&1 || exit 1; \
	    $(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/pictures/$$level.boxes runs/$${level}_$(picture_name).png || exit 1; \
	done

# Slice size at each accepted bank count, synthesized as the flow does
SIZING_BANKS ?= 6 7 8

.PHONY: bank-sizing
bank-sizing:
	@for banks in $(SIZING_BANKS); do \
	    echo "== tcc_slice: synthesis at BANKS=$$banks"; \
	    mkdir -p $(BUILD)/sizing/banks$$banks && cd $(BUILD)/sizing/banks$$banks && \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	        DESIGN_CONFIG=$(CURDIR)/flow/tcc_slice/config.mk WORK_HOME=$(BUILD)/sizing/banks$$banks \
	        NUM_CORES=$(NUM_CORES) SKIP_REPORT_METRICS=1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	        VERILOG_TOP_PARAMS="BANKS $$banks" do-yosys-canonicalize do-yosys > $(BUILD)/sizing/banks$$banks.log 2>&1 \
	        || { tail -20 $(BUILD)/sizing/banks$$banks.log; exit 1; }; \
	    cd $(CURDIR); \
	done
	@for banks in $(SIZING_BANKS); do \
	    stat=$(BUILD)/sizing/banks$$banks/reports/asap7/tcc_slice/base/synth_stat.txt; \
	    cells=$$(sed -n '/=== design hierarchy ===/,$$p' $$stat | awk '$$NF == "cells" { print $$1; exit }'); \
	    [ -n "$$cells" ] || { echo "Error: no cell count in $$stat"; exit 1; }; \
	    echo "BANKS=$$banks: $$cells cells"; \
	done
