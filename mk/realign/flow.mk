# the ECO's routed database, in the flow folder of the variant realign
REALIGN_PLAN := $(FLOW_DIR)/realign_plan.json
REALIGN_START_RESULTS := build/flow/results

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
