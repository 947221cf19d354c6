# the ECO's routed database, in the flow folder of the variant realign
REALIGN_PLAN := $(FLOW_DIR)/realign_plan.json
REALIGN_START_RESULTS := build/flow/results

# The buffer breakdown (and the clock classes that source it) counts the start's stages from
# release 1.1's folder, then release 1.1's final database and each step of the ECO.
export BREAKDOWN_STAGES := $(REALIGN_START_RESULTS)
export BREAKDOWN_ECO_STAGES := eco_netlist=$(RESULTS)/eco_1_netlist.odb eco_place=$(RESULTS)/eco_2_place.odb \
	eco_repair=$(RESULTS)/eco_3_repair.odb eco_route=$(RESULTS)/5_2_route.odb eco_eco=$(RESULTS)/5_3_eco.odb
export BREAKDOWN_OWN_LABEL := eco_final

$(VERILOG_FILES): $(REALIGN_DESIGN)
	test -f $@

$(REALIGN_START_RESULTS)/6_final.odb $(REALIGN_START_RESULTS)/6_final_slow.spef $(REALIGN_START_RESULTS)/6_final_fast.spef \
	$(REALIGN_START_RESULTS)/1_synth.v &:
	$(MAKE) --no-print-directory VARIANT= route

$(REALIGN_PLAN): $(RESULTS)/1_synth.v $(REALIGN_START_RESULTS)/1_synth.v scripts/eco_diff.py
	python3 scripts/eco_diff.py $(REALIGN_START_RESULTS)/1_synth.v $(RESULTS)/1_synth.v $(SLOW_LIB_FILES) > $@.new
	mv $@.new $@

$(eval $(call stamp,realign,$(REALIGN_PLAN) $(REALIGN_START_RESULTS)/6_final.odb $(REALIGN_START_RESULTS)/6_final_slow.spef \
	$(REALIGN_START_RESULTS)/6_final_fast.spef eco/realign.tcl $(FLOW_SDC) $(COMMON_TCL)))

$(RESULTS)/5_2_route.odb: $(FLOW_DIR)/stamps/realign.sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	START=$(REALIGN_START_RESULTS)/6_final.odb START_SPEF=$(REALIGN_START_RESULTS)/6_final PLAN=$(REALIGN_PLAN) \
		$(OPENROAD) eco/realign.tcl 2>&1 | tee $(FLOW_DIR)/logs/realign.log
