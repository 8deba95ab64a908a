# Hand-off views of every level

HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS := tcc_slice tcc_ingest tcc_top
HANDOFF_FLOWS := tcc_slice-final tcc_ingest-eco tcc_top-eco2 top-views
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_LIST = $(HANDOFF_LOGS)/views.tsv
HANDOFF_CORNERS := slow typical fast
GDS_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: handoff handoff-views check-gds check-gds-negative

# The flows, then the views
handoff: $(HANDOFF_FLOWS) handoff-views

# handoff-views has no prerequisites, so that it can run alone on an
# existing build. Under make -j it must still wait for the flows when the
# hand-off or the sign-off is the goal.
ifneq ($(filter handoff signoff,$(MAKECMDGOALS)),)
handoff-views: | $(HANDOFF_FLOWS)
endif

# Target that made a level's final database
final_target = $(1)-$(call final_stage,$(1))

# Copy a file into the hand-off and list it: source, name, content, target
handoff_copy = cp $(1) $(HANDOFF)/$(2) && \
	printf '%s\t%s\t%s\t%s\n' "$(2)" "$(3)" "$(4)" "$(patsubst $(CURDIR)/%,%,$(1))" >> $(HANDOFF_LIST)

# List a generated file
handoff_note = printf '%s\t%s\t%s\t%s\n' "$(1)" "$(2)" handoff-views "$(patsubst $(CURDIR)/%,%,$(3))" >> $(HANDOFF_LIST)

# Print a flow setting of a level without touching its build
handoff_print = cd $(HANDOFF_LOGS) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF_LOGS)/settings print-$(2) | sed -n 's/^$(2): //p'

# Run a script with its log kept, and show the log's end if it fails
handoff_run = $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || \
	{ grep -v 'STA-1212' $(HANDOFF_LOGS)/$(2).log | tail -20; echo "Error: $(2) failed, see $(HANDOFF_LOGS)/$(2).log"; exit 1; }

# Netlist, parasitics and constraints of every level
define handoff_level
	@echo "== $(1): netlist, parasitics and constraints"
	@mkdir -p $(HANDOFF)/$(1)
	@$(call handoff_copy,$(call final_results,$(1))/6_final.v,$(1)/$(1).v,Final netlist with scan,$(call final_target,$(1)))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(call final_results,$(1))/6_final.spef,$(1)/$(1)_$(corner).spef,Parasitics at the $(corner) corner,$(call final_target,$(1))) && ) true
	@$(foreach mode,func shift,$(call handoff_copy,$(CURDIR)/constraints/$(1).$(mode).sdc,$(1)/$(1).$(mode).sdc,Constraints in $(mode) mode,checked in) && ) true

endef

# Abstract, timing views, pins and budgets of a partition
# The abstract and the timing views are the ones that the top was built
# with, so they are copied, not written again.
define handoff_partition
	@echo "== $(1): abstract and timing views"
	@$(call handoff_copy,$(TOP_VIEWS)/$(1).lef,$(1)/$(1).lef,Abstract,top-views)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(TOP_VIEWS)/$(1)_$(corner).lib,$(1)/$(1)_$(corner).lib,Timing model at the $(corner) corner,top-views) && ) true
	@echo "== $(1): pin table"
	@$(call handoff_run,PIN_DB=$(call final_results,$(1))/6_final.odb PIN_OUT=$(HANDOFF)/$(1)/$(1).pins.csv \
	    openroad -exit -no_init -no_splash scripts/pin_table.tcl,$(1)_pins)
	@tail -n 1 $(HANDOFF_LOGS)/$(1)_pins.log
	@$(call handoff_note,$(1)/$(1).pins.csv,Pin table,$(call final_results,$(1))/6_final.odb)
	@$(call handoff_print,$(1),WC_LIB_FILES) > $(HANDOFF_LOGS)/$(1)_libraries.txt
	@libs="$$(cat $(HANDOFF_LOGS)/$(1)_libraries.txt)"; \
	[ -n "$$libs" ] || { echo "Error: no slow corner libraries for $(1)"; exit 1; }; \
	for mode in func shift; do \
	    echo "== $(1): port budgets, $$mode mode"; \
	    $(call handoff_run,BUDGET_DB=$(call final_results,$(1))/6_final.odb BUDGET_LIBERTY="$$libs" \
	        BUDGET_SPEF=$(call final_results,$(1))/6_final.spef BUDGET_SDC=$(CURDIR)/constraints/$(1).$$mode.sdc \
	        BUDGET_OUT=$(HANDOFF)/$(1)/$(1).$$mode.budgets.txt \
	        openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/port_budgets.tcl,$(1)_budgets_$$mode); \
	    tail -n 1 $(HANDOFF_LOGS)/$(1)_budgets_$$mode.log; \
	    $(call handoff_note,$(1)/$(1).$$mode.budgets.txt,Port budgets in $$mode mode,constraints/$(1).$$mode.sdc) || exit 1; \
	done

endef

# Check that the partition views match their databases
# The inputs are those of the view rules in flow/tcc_top/targets.mk. A
# stale view would pass the hand-off a model of another database.
define handoff_view_check
	@cp $(TOP_STAMPS)/views_$(1).hash $(HANDOFF_LOGS)/views_$(1).hash && \
	STAGE_HASH_ROOT=$(BUILD) flow/scripts/stage_hash.sh flow/tcc_top/config.mk Views $(HANDOFF_LOGS)/views_$(1).hash \
	    $(call view_sources,$(1)) flow/tcc_top/views.tcl constraints/$(1).func.sdc > /dev/null && \
	cmp -s $(TOP_STAMPS)/views_$(1).hash $(HANDOFF_LOGS)/views_$(1).hash || \
	{ echo "Error: the $(1) views in $(TOP_VIEWS) are not those of its database, so run make top-views"; exit 1; }

endef

handoff-views:
	@echo "== hand-off into $(HANDOFF)"
	@mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	@rm -f $(HANDOFF_LIST) $(HANDOFF)/manifest.rst $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/*)
	@echo "== partition views against their databases"
	$(foreach level,$(PARTITIONS),$(call handoff_view_check,$(level)))
	@echo "== tcc_top: assembled GDS"
	@$(call handoff_copy,$(call final_results,tcc_top)/6_final.gds,tcc_top/tcc_top.gds,Assembled layout,$(call final_target,tcc_top))
	@$(call handoff_run,$(PYTHON_EXE) scripts/check_gds.py $(HANDOFF)/tcc_top/tcc_top.gds --checks assembly \
	    --layer-map $(GDS_LAYER_MAP) $(gds_partitions),gds_assembly)
	@grep -E '^(PASS|FAIL)' $(HANDOFF_LOGS)/gds_assembly.log
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))
	$(foreach level,$(PARTITIONS),$(call handoff_partition,$(level)))
	@echo "== hand-off manifest"
	@sh scripts/handoff_manifest.sh $(HANDOFF) $(HANDOFF_LIST) > $(HANDOFF)/manifest.rst
	@echo "Wrote $$(wc -l < $(HANDOFF_LIST)) views and $(HANDOFF)/manifest.rst"

# Keep-out and pin edge check of the assembled GDS
#
# The stream-out names the DEF placement blockages PLACEMENT_BLK, which the
# platform's layer map leaves out, so KLayout gives that layer a number of
# its own (31/0). The keep-out's placement blockage lies on it and is no
# layout, so the check leaves that layer out.
GDS_MARKERS := 31/0=placement-blockage
CHECK_GDS ?= $(HANDOFF)/tcc_top/tcc_top.gds
CHECK_GDS_NETLIST ?= $(HANDOFF)/tcc_top/tcc_top.v
GDS_NEGATIVE_DIR ?= $(BUILD)/check/gds
gds_partitions = $(foreach level,$(PARTITIONS),--partition $(level)=$(call final_results,$(level))/6_final.gds)
gds_check = $(PYTHON_EXE) scripts/check_gds.py $(1) --netlist $(CHECK_GDS_NETLIST) --layer-map $(GDS_LAYER_MAP) \
	$(addprefix --marker ,$(GDS_MARKERS))

check-gds:
	@echo "== GDS check of $(CHECK_GDS)"
	@$(call gds_check,$(CHECK_GDS)) $(gds_partitions)

# Negative test: the check must fail on a copy with a rectangle in the
# keep-out and one capture pin moved to the north edge, on both items.
check-gds-negative:
	@echo "== GDS check on a copy with a rectangle in the keep-out and cap_dn_valid on the north edge"
	@mkdir -p $(GDS_NEGATIVE_DIR)
	$(PYTHON_EXE) scripts/gds_bad_copy.py $(CHECK_GDS) $(GDS_NEGATIVE_DIR)/tcc_top_bad.gds --label cap_dn_valid
	@if $(call gds_check,$(GDS_NEGATIVE_DIR)/tcc_top_bad.gds) --checks keepout,edges \
	    > $(GDS_NEGATIVE_DIR)/check.log 2>&1; then \
	    cat $(GDS_NEGATIVE_DIR)/check.log; echo "FAIL: the GDS check passed the bad copy"; exit 1; \
	fi
	@grep -E '^(FAIL|GDS CHECK)' $(GDS_NEGATIVE_DIR)/check.log
	@grep -q '^FAIL  keep-out .*19/0' $(GDS_NEGATIVE_DIR)/check.log || \
	    { echo "FAIL: the check missed the rectangle in the keep-out"; exit 1; }
	@grep -q '^FAIL  pin-edges .*cap_dn_valid on the north edge' $(GDS_NEGATIVE_DIR)/check.log || \
	    { echo "FAIL: the check missed the pin on the wrong edge"; exit 1; }
	@echo "PASS: the GDS check failed the bad copy on the keep-out and on the pin edge"

# Supply feed points for the drop analysis, written into signoff/ from each
# level's final database
.PHONY: ir-sources
ir-sources: tcc_slice-final tcc_ingest-final tcc_top-final
	@for level in $(HANDOFF_LEVELS); do \
	    echo "== $$level: supply feed points"; \
	    IR_DB=$(BUILD)/flow/$$level/results/asap7/$$level/base/6_final.odb IR_LEVEL=$$level \
	        IR_OUT=signoff/$$level.sources.toml openroad -exit -no_init -no_splash scripts/ir_sources.tcl || exit 1; \
	done

# Sign-off of every level
#
# Builds every level to GDS and its hand-off, then runs the sign-off command
# on each level and the project's own checks, which read the hand-off.
# Every step runs even when one before it fails, and the target fails if
# any did.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: signoff
signoff: handoff
	@failed=""; \
	for level in $(HANDOFF_LEVELS); do \
	    echo "== $$level: signoff run"; \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level \
	        > $(SIGNOFF_OUT)-$$level.log 2>&1; \
	    tail -n 1 $(SIGNOFF_OUT)-$$level.log; \
	    tail -n 1 $(SIGNOFF_OUT)-$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	for target in check-floorplan check-gds scan-sim reset-sim flat-timing clock-report; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target CHECK_PLACED="$(HANDOFF_LEVELS)" HANDOFF=$(HANDOFF) \
	        || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "Not signed off:$$failed"; exit 1; fi; \
	echo "Signed off: every level passed, and so did every project check"
