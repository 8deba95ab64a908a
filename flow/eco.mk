# ECOs on routed partitions
#
# LEVEL-eco runs the level's ECO script on its routed database into the
# flow variant eco, then the final report and GDS there. Ingest repairs
# hold, then swaps cells to a faster Vt on paths short of setup. The slice
# repairs hold and puts delay buffers ahead of the data pins that repair
# leaves. The top adds useful skew at clock gates, then repairs data slew,
# setup and hold. A level in ECO_LEVELS (Makefile) hands its ECO database on to
# the top.

ECO_SCRIPT_tcc_ingest := flow/scripts/eco_hold.tcl
ECO_SCRIPT_tcc_slice := flow/tcc_slice/eco.tcl
ECO_SCRIPT_tcc_top := flow/scripts/eco_timing.tcl
# Scripts that a level's ECO script sources, besides eco_read and eco_route
ECO_SOURCES_tcc_top := flow/scripts/eco_clock_slew.tcl flow/scripts/eco_gate_skew.tcl flow/tcc_top/eco_branches.tcl \
    flow/tcc_top/clock_branches.tcl
# Clock slew aim at the slow corner, in ps (see eco_clock_slew.tcl)
ECO_CLOCK_SLEW_tcc_top := 62
# Flow settings of the ECO run
ECO_VARS_tcc_top = VIEWS_DIR=$(TOP_VIEWS) ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/tcc_top/eco_branches.tcl
# Options of the ECO's global route (see eco_route.tcl)
ECO_GRT_ARGS_tcc_slice := -allow_congestion -congestion_iterations 10
ECO_GRT_ARGS_tcc_top := $(ECO_GRT_ARGS_tcc_slice)
eco_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/eco

.PHONY: tcc_ingest-eco tcc_slice-eco tcc_top-eco

# Hash the base database, its parasitics, the scripts and the constraints
$(BUILD)/flow/%/stamps/eco.hash: $(BUILD)/flow/%/stamps/final.done FORCE
	@$(call hash,$*,Finishing,eco) \
	    $(call results,$*)/6_final.odb $(call results,$*)/6_final.spef \
	    $(ECO_SCRIPT_$*) $(ECO_SOURCES_$*) flow/scripts/eco_read.tcl flow/scripts/eco_route.tcl \
	    flow/scripts/flow.sdc constraints/$*.func.sdc $(if $(ECO_CLOCK_SLEW_$*),flow/eco.mk) \
	    $(if $(filter tcc_top,$*),$(VIEW_FILES))

# Run the ECO, then its final report and GDS
# The report step writes the netlist and parasitics, and the constraints are
# the ones that the ECO wrote.
$(BUILD)/flow/%/stamps/eco.done: $(BUILD)/flow/%/stamps/eco.hash
	@echo "== $*: ECO"
	rm -f $(call eco_results,$*)/6_*
	$(call orfs,$*) FLOW_VARIANT=eco $(ECO_VARS_$*) ECO_BASE=$(call results,$*) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW_$*) \
	    ECO_GRT_ARGS="$(ECO_GRT_ARGS_$*)" \
	    RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT_$*) RUN_LOG_NAME_STEM=6_0_eco run
	@echo "== $*: ECO final report and GDS"
	$(call orfs,$*) FLOW_VARIANT=eco $(ECO_VARS_$*) do-6_report do-gds
	cp $(call eco_results,$*)/6_1_fill.sdc $(call eco_results,$*)/6_final.sdc
	touch $@

tcc_ingest-eco tcc_slice-eco tcc_top-eco: %-eco: $(BUILD)/flow/%/stamps/eco.done
	@ls -l $(call eco_results,$*)/6_final.*
