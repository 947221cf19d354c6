.PHONY: buffer-breakdown buffer-breakdown-bad

# buffers and delay cells by cause and by the stage that added them
buffer-breakdown: $(FLOW_DIR)/reports/buffer_breakdown.rpt
$(FLOW_DIR)/reports/buffer_breakdown.rpt: $(FINAL) scripts/buffer_breakdown.tcl
	@mkdir -p $(@D)
	DATABASE=$(FINAL) $(OPENROAD) scripts/buffer_breakdown.tcl 2>&1 | tee $@.new
	mv $@.new $@

# The stray buffer must fail for its own reason and with status 1, so that a crash or an
# unreadable database does not count as a catch.
buffer-breakdown-bad: $(FINAL)
	@mkdir -p $(FLOW_DIR)/reports
	$(OPENROAD) tests/cases/buffer_stray/add_buffer.tcl
	DATABASE=$(FLOW_DIR)/buffer_stray.odb STAGES=$(or $(BREAKDOWN_STAGES),$(RESULTS)) $(OPENROAD) scripts/buffer_breakdown.tcl \
		> $(FLOW_DIR)/reports/buffer_stray.log 2>&1 || echo "status $$?" >> $(FLOW_DIR)/reports/buffer_stray.log
	grep "^FAIL no cause for stray_buffer sg13g2_buf_2" $(FLOW_DIR)/reports/buffer_stray.log
	grep -x "status 1" $(FLOW_DIR)/reports/buffer_stray.log
