.PHONY: buffer-breakdown buffer-breakdown-bad

# Release 1.2's final layout can be named as a reference column, but the breakdown never needs
# it. A layout without spare cells fails unless BREAKDOWN_SPARES_EXPECTED is 0.
BREAKDOWN_REFERENCE ?=
BREAKDOWN_SPARES_EXPECTED ?= 1

# buffers, ties, repair trees, spare cells and cell area
buffer-breakdown: $(FLOW_DIR)/reports/buffer_breakdown.rpt
$(FLOW_DIR)/reports/buffer_breakdown.rpt: $(FINAL) scripts/buffer_breakdown.tcl $(BREAKDOWN_REFERENCE)
	@mkdir -p $(@D)
	DATABASE=$(FINAL) BREAKDOWN_REFERENCE=$(BREAKDOWN_REFERENCE) BREAKDOWN_SPARES_EXPECTED=$(BREAKDOWN_SPARES_EXPECTED) \
		$(OPENROAD) scripts/buffer_breakdown.tcl 2>&1 | tee $@.new
	mv $@.new $@

# Each bad case must fail for its own reason alone and with status 1, so that a crash or an
# unreadable database does not count as a catch.
BREAKDOWN_BAD_CASES := buffer_stray/add_buffer tie_overload/overload_tie spare_output/connect_output

buffer-breakdown-bad: $(FINAL)
	@mkdir -p $(FLOW_DIR)/reports
	for case in $(BREAKDOWN_BAD_CASES); do \
		name=$$(dirname $$case); \
		$(OPENROAD) tests/cases/$$case.tcl; \
		DATABASE=$(FLOW_DIR)/$$name.odb STAGES=$(or $(BREAKDOWN_STAGES),$(RESULTS)) $(OPENROAD) scripts/buffer_breakdown.tcl \
			> $(FLOW_DIR)/reports/$$name.log 2>&1 || echo "status $$?" >> $(FLOW_DIR)/reports/$$name.log; \
		grep -x "status 1" $(FLOW_DIR)/reports/$$name.log; \
		test $$(grep -c "^FAIL" $(FLOW_DIR)/reports/$$name.log) -eq 1; \
	done
	grep -x "FAIL no cause for stray_buffer sg13g2_buf_2" $(FLOW_DIR)/reports/buffer_stray.log
	grep -x "FAIL tie tie_shared_1 drives 9 loads, more than 8" $(FLOW_DIR)/reports/tie_overload.log
	grep -x "FAIL spare cell spare_[a-z]*_[0-9]*_nand2_0 output Y is on net spare_output_probe" \
		$(FLOW_DIR)/reports/spare_output.log
