# tcc_top flow and the floorplan check

TOP_WORK = $(BUILD)/flow/tcc_top
TOP_STAMPS = $(call stamps,tcc_top)
TOP_RESULTS = $(call results,tcc_top)
TOP_VIEWS = $(TOP_WORK)/views
PARTITIONS := tcc_slice tcc_ingest

.PHONY: top-views top-synth top-blackbox-synth top-floorplan top-place check-floorplan check-floorplan-negative

# Partition views
#
# The top is laid out on views of the placed partitions, written as soon as
# each partition's clock tree stands, so that it runs beside their detailed
# routes. Its ECO stage then closes it on the views of the routed
# partitions, which sign-off, flat timing and the hand-off read. Each set
# is written again whenever the content of its partition database, the view
# script or the partition's constraints changes (a fresh checkout with an
# old build keeps them).
PLACED_VIEWS = $(TOP_WORK)/views_placed
PLACED_VIEW_STAGE := 4_cts

# Views of the routed partitions, from the newest database of each
# Point VIEW_ROOT at another build to take the partitions from there.
VIEW_ROOT ?= $(BUILD)/flow
VIEW_STAGES := 6_final 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp 2_floorplan 2_1_floorplan
view_results = $(VIEW_ROOT)/$(1)/results/asap7/$(1)/$(call final_variant,$(1))
view_sources = $(wildcard $(foreach stage,$(VIEW_STAGES),$(call view_results,$(1))/$(stage).odb))

# One corner of a partition's views: level, corner, results, stage (empty
# for the newest database), folder and set
view_run = $(call orfs,tcc_top) VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_RESULTS=$(3) VIEW_STAGE=$(4) VIEW_OUT=$(5) \
	RUN_SCRIPT=$(CURDIR)/flow/tcc_top/views.tcl RUN_LOG_NAME_STEM=0_$(6)_$(1)_$(2) run

# One set of a partition's views: level, set, folder, results, stamp,
# databases, stage and label
define view_rules
$(TOP_STAMPS)/$(2)_$(1).hash: $(5) FORCE
	@$(call hash,tcc_top,Views,$(2)_$(1)) $(6) flow/tcc_top/views.tcl constraints/$(1).func.sdc

$(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_fast.lib $(3)/$(1)_typical.lib &: $(TOP_STAMPS)/$(2)_$(1).hash
	@echo "== tcc_top: $(1) $(8), slow corner"
	$(call view_run,$(1),WC,$(4),$(7),$(3),$(2))
	@echo "== tcc_top: $(1) $(8), fast corner"
	$(call view_run,$(1),BC,$(4),$(7),$(3),$(2))
	@echo "== tcc_top: $(1) $(8), typical corner"
	$(call view_run,$(1),TC,$(4),$(7),$(3),$(2))
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level),placed_views,$(PLACED_VIEWS),$(call results,$(level)),\
	$(call stamps,$(level))/cts.done,$(call results,$(level))/$(PLACED_VIEW_STAGE).odb,$(PLACED_VIEW_STAGE),views of the placed partition)))
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level),views,$(TOP_VIEWS),$(call view_results,$(level)),\
	$(call final_stamp,$(level)),$(call view_sources,$(level)),,views)))

view_files = $(foreach level,$(PARTITIONS),$(1)/$(level).lef $(foreach corner,slow fast typical,$(1)/$(level)_$(corner).lib))
PLACED_VIEW_FILES := $(call view_files,$(PLACED_VIEWS))
VIEW_FILES := $(call view_files,$(TOP_VIEWS))

.PHONY: top-placed-views
top-placed-views: $(PLACED_VIEW_FILES)
	@echo "== tcc_top: views of the placed partitions up to date"

top-views: $(VIEW_FILES)
	@echo "== tcc_top: views up to date"

# The ECO reads the views of the routed partitions
$(TOP_STAMPS)/eco.hash: $(VIEW_FILES)

# Synthesis, with the placed partitions as their Liberty views
$(TOP_STAMPS)/synth.hash: $(PLACED_VIEW_FILES) FORCE
	@$(call hash,tcc_top,Synthesis,synth) \
	    $(patsubst $(CURDIR)/%,%,$(shell $(call orfs,tcc_top) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')) \
	    flow/scripts/flow.sdc constraints/tcc_top.func.sdc \
	    $(PLACED_VIEWS)/tcc_slice_slow.lib $(PLACED_VIEWS)/tcc_ingest_slow.lib

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	@echo "== tcc_top: synthesis"
	$(call orfs,tcc_top) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

top-synth: $(TOP_STAMPS)/synth.done
	@echo "== tcc_top: synthesis up to date"

# Synthesis with the partitions as black boxes, for the early check in CI
BLACKBOX_WORK = $(BUILD)/flow/tcc_top_blackbox
BLACKBOX_RESULTS = $(BLACKBOX_WORK)/results/asap7/tcc_top/base

$(BLACKBOX_RESULTS)/1_2_yosys.v: $(wildcard rtl/*.sv) flow/tcc_top/config.mk flow/tcc_top/blackbox.mk \
	    flow/scripts/flow.sdc constraints/tcc_top.func.sdc
	@echo "== tcc_top: synthesis with black-box partitions"
	mkdir -p $(BLACKBOX_WORK) && cd $(BLACKBOX_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tcc_top/blackbox.mk WORK_HOME=$(BLACKBOX_WORK) \
	    NUM_CORES=$(NUM_CORES) SKIP_REPORT_METRICS=1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    do-yosys-canonicalize do-yosys

# Drop the parameters that Yosys writes on a black-box instance, because
# the netlist reader of OpenSTA does not take them.
$(BLACKBOX_WORK)/tcc_top.v: $(BLACKBOX_RESULTS)/1_2_yosys.v
	awk '/^ *tcc_(slice|ingest) #\($$/ { sub(/ #\($$/, ""); cell = $$0; skip = 1; next } \
	    skip && /^ *\) / { sub(/^ *\)/, cell); skip = 0 } \
	    !skip { print }' $< > $@

top-blackbox-synth: $(BLACKBOX_WORK)/tcc_top.v
	@echo "== tcc_top: black-box netlist $<"

# Outline and floorplan
$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.done FORCE
	@$(call hash,tcc_top,Floorplan,floorplan) \
	    $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(PLACED_VIEWS)/tcc_slice.lef $(PLACED_VIEWS)/tcc_ingest.lef \
	    flow/tcc_top/outline.tcl flow/tcc_top/floorplan.tcl flow/tcc_top/macros.tcl flow/tcc_top/pins.tcl \
	    flow/tcc_top/pdn.tcl flow/tcc_top/pdn_post.tcl flow/tcc_top/tapcell.tcl

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash
	@echo "== tcc_top: outline"
	$(call orfs,tcc_top) RUN_SCRIPT=$(CURDIR)/flow/tcc_top/outline.tcl RUN_LOG_NAME_STEM=2_0_outline run
	@echo "== tcc_top: floorplan"
	$(call orfs,tcc_top) do-floorplan
	touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done
	@echo "== tcc_top: floorplan up to date"

# Placement
$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.done FORCE
	@$(call hash,tcc_top,Placement,place) $(TOP_STAMPS)/floorplan.hash \
	    flow/scripts/scan_stitch.tcl flow/tcc_top/place_post.tcl \
	    flow/tcc_top/capture_fence.tcl flow/tcc_top/slice_cfg_place.tcl

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash
	@echo "== tcc_top: placement"
	$(call orfs,tcc_top) do-place
	touch $@

# The placement report is rewritten on every call
top-place: $(TOP_STAMPS)/place.done
	@echo "== tcc_top: placement report"
	$(call orfs,tcc_top) RUN_SCRIPT=$(CURDIR)/flow/tcc_top/report.tcl RUN_LOG_NAME_STEM=3_9_report run

# Floorplan and scan check
#
# CHECK_PLACED names the levels whose databases are read; the others are
# held to their flow settings alone. CI places only the slice.
CHECK_DIR = $(BUILD)/check
CHECK_PLACED ?= tcc_slice
check_run = mkdir -p $(CHECK_DIR) && CHECK_BUILD=$(BUILD) CHECK_PROJECT=$(CURDIR) CHECK_PLACED="$(1)" $(2) \
	openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan:
	@echo "== floorplan check: $(CHECK_PLACED) placed"
	@set -o pipefail; $(call check_run,$(CHECK_PLACED)) 2>&1 | tee $(CHECK_DIR)/check_floorplan.log

# Negative test: the check must fail on a slice with one bank turned, and
# on the orientation item in particular.
check-floorplan-negative:
	@echo "== floorplan check on a slice with one bank turned"
	@mkdir -p $(CHECK_DIR)
	CHECK_BUILD=$(BUILD) CHECK_OUT=$(CHECK_DIR)/bad_slice.odb openroad -exit -no_init tests/cases/rotate_bank.tcl
	@if $(call check_run,tcc_slice,CHECK_DB_tcc_slice=$(CHECK_DIR)/bad_slice.odb) \
	    > $(CHECK_DIR)/check_negative.log 2>&1; then \
	    cat $(CHECK_DIR)/check_negative.log; echo "FAIL: the check passed a slice with a turned bank"; exit 1; \
	fi
	@grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/check_negative.log
	@grep -q '^FAIL .* macro-orientation' $(CHECK_DIR)/check_negative.log || \
	    { echo "FAIL: the check missed the turned bank"; exit 1; }
	@echo "PASS: the check failed on the turned bank"

# Negative tests of the target items
#
# Each case writes a bad copy of one level's database, named NAME.odb, and
# the check must fail on every item listed as LEVEL:ITEM.
.PHONY: check-targets-negative

define check_negative
	@echo "== floorplan check on tests/cases/check_$(1).tcl"
	@mkdir -p $(CHECK_DIR)/$(1)
	CHECK_BUILD=$(BUILD) CHECK_OUT=$(CHECK_DIR)/$(1)/$(5).odb openroad -exit -no_init tests/cases/check_$(1).tcl
	@if $(call check_run,$(3),CHECK_DB_$(2)=$(CHECK_DIR)/$(1)/$(5).odb) > $(CHECK_DIR)/$(1)/check.log 2>&1; then \
	    cat $(CHECK_DIR)/$(1)/check.log; echo "FAIL: the check passed check_$(1)"; exit 1; \
	fi
	@grep -E '^(INFO .* database .*stage|FAIL|CHECK)' $(CHECK_DIR)/$(1)/check.log
	@for item in $(4); do \
	    grep -qE "^FAIL  $${item%%:*} +$${item#*:} " $(CHECK_DIR)/$(1)/check.log || \
	        { echo "FAIL: check_$(1) did not fail $$item"; exit 1; }; \
	done
	@echo "PASS: the check failed check_$(1)"
endef

check-targets-negative:
	$(call check_negative,keepout_wire,tcc_top,tcc_top,tcc_top:keep-out,bad)
	$(call check_negative,keepout_supply,tcc_top,tcc_top,tcc_top:keep-out,bad)
	$(call check_negative,keepout_partition,tcc_top,tcc_top,tcc_top:keep-out,bad)
	$(call check_negative,channel_wide,tcc_top,tcc_top,tcc_top:channels,bad)
	$(call check_negative,partition_m7,tcc_slice,tcc_slice,tcc_slice:routing-layers tcc_slice:power-layers,bad)
	$(call check_negative,slvt_swap,tcc_slice,tcc_slice tcc_ingest tcc_top,tcc_slice:slvt-share assembled:slvt-share,bad)
	$(call check_negative,unrouted,tcc_ingest,tcc_ingest,tcc_ingest:routing-layers,5_route)
	$(call check_negative,reset_stage,tcc_top,tcc_top,tcc_top:scan-flops,bad)
	@echo "PASS: the check failed every bad copy on its item"
