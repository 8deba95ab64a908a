# Second ECO pass on routed databases
#
# LEVEL-eco2 runs the level's ECO script again on its routed ECO database,
# into the flow variant eco2. A level in ECO2_LEVELS (Makefile) hands that
# database on.

# The first pass routes its new nets only at its end, so its repair reads
# estimated wires on them. On the routed top of 3c8929e it read hold at
# +5.0 ps once repaired, and sign-off read -17.5 ps at FF (71 endpoints)
# after 17,640 nets had been routed again. The second pass runs the same
# script on the routed and extracted result, where the partition branches
# are balanced already. Its route takes the thread count of the level's
# detailed route.
ECO2_VARS_tcc_top = VIEWS_DIR=$(TOP_VIEWS) ECO_PRE_REPAIR_TCL=
eco2_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/eco2

.PHONY: tcc_top-eco2

$(BUILD)/flow/%/stamps/eco2.hash: $(BUILD)/flow/%/stamps/eco.done FORCE
	@$(call hash,$*,Finishing,eco2) $(call stamps,$*)/eco.hash \
	    $(call eco_results,$*)/6_final.odb $(call eco_results,$*)/6_final.spef

$(BUILD)/flow/%/stamps/eco2.done: $(BUILD)/flow/%/stamps/eco2.hash
	@echo "== $*: second ECO pass"
	rm -f $(call eco2_results,$*)/6_*
	$(call orfs,$*) NUM_CORES=$(call route_cores,$*) FLOW_VARIANT=eco2 $(ECO2_VARS_$*) ECO_BASE=$(call eco_results,$*) \
	    ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW_$*) \
	    ECO_GRT_ARGS="$(ECO_GRT_ARGS_$*)" \
	    RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT_$*) RUN_LOG_NAME_STEM=6_0_eco run
	@echo "== $*: second ECO pass, final report and GDS"
	$(call orfs,$*) FLOW_VARIANT=eco2 $(ECO2_VARS_$*) do-6_report do-gds
	cp $(call eco2_results,$*)/6_1_fill.sdc $(call eco2_results,$*)/6_final.sdc
	touch $@

tcc_top-eco2: %-eco2: $(BUILD)/flow/%/stamps/eco2.done
	@ls -l $(call eco2_results,$*)/6_final.*
