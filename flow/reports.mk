# Flat timing and clock tree reports

.PHONY: flat-timing flat-timing-negative clock-report

REPORT_DIR ?= $(BUILD)/hf
FLAT_ROOT ?= $(BUILD)/flow

# Netlists and parasitics of every level, from the hand-off
# Each SPEF default names the corner of the recipe's loop (the shell variable
# corner, slow or fast), so that each corner reads its own file.
FLAT_TOP_NETLIST ?= $(HANDOFF)/tcc_top/tcc_top.v
FLAT_SLICE_NETLIST ?= $(HANDOFF)/tcc_slice/tcc_slice.v
FLAT_INGEST_NETLIST ?= $(HANDOFF)/tcc_ingest/tcc_ingest.v
FLAT_TOP_SPEF ?= $(HANDOFF)/tcc_top/tcc_top_$$corner.spef
FLAT_SLICE_SPEF ?= $(HANDOFF)/tcc_slice/tcc_slice_$$corner.spef
FLAT_INGEST_SPEF ?= $(HANDOFF)/tcc_ingest/tcc_ingest_$$corner.spef

# Set FLAT_PARASITICS=none to time the netlists without wires. Such a run
# never passes.
FLAT_PARASITICS ?= spef
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_UNANNOTATED_LIMIT ?= 10

# Libraries
# The cell lists are the ones that the flow repairs with. The partitions
# are linked from their netlists, so their Liberty views stay out.
orfs_print = cd $(REPORT_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLAT_ROOT)/$(1) print-$(2) | sed -n 's/^$(2): //p'
sram_libs = $(foreach macro,fakeram_256x128 fakeregfile_128x64,$$platform/lib/NLDM/$(macro).lib)

flat_run = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_INGEST_NETLIST=$(FLAT_INGEST_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_INGEST_SPEF=$(FLAT_INGEST_SPEF) \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

# Show progress on the console and keep the whole log. The exit status
# goes through a file because the shell has no pipefail.
logged = { $(1) 2>&1; echo $$? > $(2).status; } | tee $(2) | grep --line-buffered -v '^Warning 1212'; \
	exit $$(cat $(2).status)

# Flat timing
#
# One sta session for each corner and mode: every level's netlist linked
# as modules, each partition copy annotated from its own SPEF.
flat-timing:
	@mkdir -p $(REPORT_DIR)/flat
	@platform=$$($(call orfs_print,tcc_top,PLATFORM_DIR)); \
	status=0; rm -f $(REPORT_DIR)/flat/*.result; \
	for corner in $(FLAT_CORNERS); do \
	    if [ $$corner = slow ]; then libs="$$($(call orfs_print,tcc_top,WC_NLDM_LIB_FILES))"; \
	    else libs="$$($(call orfs_print,tcc_top,BC_NLDM_LIB_FILES))"; fi; \
	    for mode in $(FLAT_MODES); do \
	        echo "== flat timing: $$corner corner, $$mode mode"; \
	        ( $(call logged,$(flat_run) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(REPORT_DIR)/flat \
	            FLAT_SDC=$(CURDIR)/constraints/tcc_top.$$mode.sdc FLAT_LIBERTY="$$libs $(sram_libs)" \
	            sta -threads $(NUM_CORES) -no_init -no_splash -exit scripts/flat_timing.tcl,$(REPORT_DIR)/flat/$${corner}_$$mode.log) ) \
	            || { echo "Error: flat timing failed at the $$corner corner in $$mode mode"; status=1; }; \
	    done; \
	done; \
	echo "== flat timing summary ($(FLAT_PARASITICS) parasitics)"; \
	printf '%-6s %-6s %10s %12s %9s %10s %12s %9s\n' Corner Mode "Setup WNS" "Setup TNS" Violating "Hold WNS" "Hold TNS" Violating; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    result=$(REPORT_DIR)/flat/$${corner}_$$mode.result; \
	    if [ -f $$result ]; then \
	        set -- $$(cat $$result); \
	        printf '%-6s %-6s %10.1f %12.1f %9d %10.1f %12.1f %9d\n' $$1 $$2 $$4 $$5 $$6 $$7 $$8 $$9; \
	        [ $$6 -eq 0 ] && [ $$9 -eq 0 ] || status=1; \
	    else \
	        printf '%-6s %-6s no result\n' $$corner $$mode; status=1; \
	    fi; \
	done; done; \
	echo "Crossing paths: $(REPORT_DIR)/flat/CORNER_MODE.txt, full paths in CORNER_MODE.paths.txt"; \
	if [ $(FLAT_PARASITICS) != spef ]; then echo "FAIL: timed without parasitics, not a sign-off result"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL: flat timing"; exit 1; fi; \
	echo "PASS: flat timing"

# Negative test: flat timing must stop on a missing SPEF, on a SPEF read
# at the wrong partition, on a SPEF that leaves most nets unannotated and
# on a top netlist with one slice taken out.
NEGATIVE_DIR = $(REPORT_DIR)/negative

flat-timing-negative:
	@mkdir -p $(NEGATIVE_DIR)
	@corner=slow; platform=$$($(call orfs_print,tcc_top,PLATFORM_DIR)); \
	libs="$$($(call orfs_print,tcc_top,WC_NLDM_LIB_FILES)) $(sram_libs)"; \
	session="FLAT_CORNER=slow FLAT_MODE=func FLAT_OUT=$(NEGATIVE_DIR) FLAT_SDC=$(CURDIR)/constraints/tcc_top.func.sdc \
	    sta -threads $(NUM_CORES) -no_init -no_splash -exit scripts/flat_timing.tcl"; \
	echo "== flat timing with the slice SPEF missing"; \
	if env $(flat_run) FLAT_PARASITICS=spef FLAT_SLICE_SPEF=$(NEGATIVE_DIR)/missing.spef FLAT_LIBERTY="$$libs" \
	    $$session > $(NEGATIVE_DIR)/missing_spef.log 2>&1; then \
	    echo "FAIL: flat timing ran without the slice SPEF"; exit 1; fi; \
	grep -A3 'missing or empty input' $(NEGATIVE_DIR)/missing_spef.log; \
	grep -q "missing.spef" $(NEGATIVE_DIR)/missing_spef.log || { echo "FAIL: the missing SPEF was not named"; exit 1; }; \
	echo "== flat timing with the slice SPEF read at u_ingest"; \
	if env $(flat_run) FLAT_PARASITICS=spef FLAT_INGEST_SPEF=$(FLAT_SLICE_SPEF) FLAT_LIBERTY="$$libs" \
	    $$session > $(NEGATIVE_DIR)/wrong_spef.log 2>&1; then \
	    echo "FAIL: flat timing read a SPEF that matches nothing"; exit 1; fi; \
	grep -E '^Error' $(NEGATIVE_DIR)/wrong_spef.log; \
	grep -q 'warnings reading .* at u_ingest' $(NEGATIVE_DIR)/wrong_spef.log || \
	    { echo "FAIL: the wrong SPEF was not caught"; exit 1; }; \
	echo "== flat timing with the ingest SPEF cut after 1,000 nets"; \
	awk '/^\*D_NET/ { if (++nets > 1000) exit } { print }' $(FLAT_INGEST_SPEF) > $(NEGATIVE_DIR)/ingest_cut.spef; \
	if env $(flat_run) FLAT_PARASITICS=spef FLAT_INGEST_SPEF=$(NEGATIVE_DIR)/ingest_cut.spef FLAT_LIBERTY="$$libs" \
	    $$session > $(NEGATIVE_DIR)/cut_spef.log 2>&1; then \
	    echo "FAIL: flat timing ran with most of ingest unannotated"; exit 1; fi; \
	grep -E '^Error' $(NEGATIVE_DIR)/cut_spef.log; \
	grep -q 'drivers lack parasitics' $(NEGATIVE_DIR)/cut_spef.log || \
	    { echo "FAIL: the unannotated nets were not caught"; exit 1; }; \
	echo "== flat timing with u_slice2 taken out of the top netlist"; \
	awk '/^ tcc_slice u_slice2 \(/ { skip = 1 } !skip { print } skip && /\);$$/ { skip = 0 }' \
	    $(FLAT_TOP_NETLIST) > $(NEGATIVE_DIR)/tcc_top_three_slices.v; \
	if env $(flat_run) FLAT_PARASITICS=none FLAT_TOP_NETLIST=$(NEGATIVE_DIR)/tcc_top_three_slices.v FLAT_LIBERTY="$$libs" \
	    $$session > $(NEGATIVE_DIR)/three_slices.log 2>&1; then \
	    echo "FAIL: flat timing ran with a slice missing"; exit 1; fi; \
	grep -E '^Error' $(NEGATIVE_DIR)/three_slices.log; \
	grep -q 'partition u_slice2 is missing' $(NEGATIVE_DIR)/three_slices.log || \
	    { echo "FAIL: the missing slice was not caught"; exit 1; }; \
	echo "PASS: flat timing failed on every bad input"

# Clock tree report
#
# Each level alone, from its newest database: the final one with its SPEF,
# or an earlier one with parasitics estimated from placement. Then the
# flat design, from the same inputs as flat timing.
CLOCK_LEVELS ?= tcc_slice tcc_ingest tcc_top
CLOCK_STAGES ?= 6_final 5_route 5_1_grt 4_cts 3_place

clock-report:
	@mkdir -p $(REPORT_DIR)/clocks
	@platform=$$($(call orfs_print,tcc_top,PLATFORM_DIR)); \
	status=0; rm -f $(REPORT_DIR)/clocks/*.table; \
	for level in $(CLOCK_LEVELS); do \
	    results=$(FLAT_ROOT)/$$level/results/asap7/$$level/base; \
	    database=$$(ls -t $(foreach stage,$(CLOCK_STAGES),$$results/$(stage).odb) 2>/dev/null | head -1); \
	    if [ -z "$$database" ]; then echo "Error: no database of $$level in $$results"; status=1; continue; fi; \
	    spef=""; \
	    if [ $$(basename $$database) = 6_final.odb ]; then spef=$$results/6_final.spef; fi; \
	    for corner in $(FLAT_CORNERS); do \
	        if [ $$corner = slow ]; then libs="$$($(call orfs_print,$$level,WC_LIB_FILES))"; \
	        else libs="$$($(call orfs_print,$$level,BC_LIB_FILES))"; fi; \
	        echo "== clock report: $$level alone, $$corner corner, $$(basename $$database)"; \
	        ( $(call logged,CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_DB=$$database CLOCK_SPEF=$$spef \
	            CLOCK_LIBERTY="$$libs" CLOCK_SDC=$(CURDIR)/constraints/$$level.func.sdc CLOCK_PLATFORM=$$platform \
	            CLOCK_OUT=$(REPORT_DIR)/clocks openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_report.tcl,$(REPORT_DIR)/clocks/$${level}_$$corner.log) ) \
	            || { echo "Error: clock report of $$level failed at the $$corner corner"; status=1; }; \
	    done; \
	done; \
	for corner in $(FLAT_CORNERS); do \
	    if [ $$corner = slow ]; then libs="$$($(call orfs_print,tcc_top,WC_NLDM_LIB_FILES))"; \
	    else libs="$$($(call orfs_print,tcc_top,BC_NLDM_LIB_FILES))"; fi; \
	    echo "== clock report: flat, $$corner corner"; \
	    ( $(call logged,$(flat_run) FLAT_REPORTS=clocks FLAT_CORNER=$$corner FLAT_MODE=func FLAT_OUT=$(REPORT_DIR)/clocks \
	        CLOCK_OUT=$(REPORT_DIR)/clocks FLAT_SDC=$(CURDIR)/constraints/tcc_top.func.sdc FLAT_LIBERTY="$$libs $(sram_libs)" \
	        sta -threads $(NUM_CORES) -no_init -no_splash -exit scripts/flat_timing.tcl,$(REPORT_DIR)/clocks/flat_$$corner.log) ) \
	        || { echo "Error: flat clock report failed at the $$corner corner"; status=1; }; \
	done; \
	echo "== clock report summary"; \
	for table in $(foreach level,$(CLOCK_LEVELS) flat,$(foreach corner,$(FLAT_CORNERS),$(REPORT_DIR)/clocks/$(level)_$(corner).table)); do \
	    if [ -f $$table ]; then cat $$table; echo; else echo "missing: $$table"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL: clock report incomplete"; exit 1; fi; \
	echo "Clock report complete"
