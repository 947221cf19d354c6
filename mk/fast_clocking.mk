# fast clocks through their controllers
FAST_CLOCKING_DIR ?= $(FLOW_DIR)/fast_clocking
FAST_CLOCKING_MODES := func capture

.PHONY: fast-clocking fast-clocking-bad fast-clocking-sram-bad pin-table

fast-clocking: $(FINAL)
	@mkdir -p $(FAST_CLOCKING_DIR)
	status=0; \
	for mode in $(FAST_CLOCKING_MODES); do \
		MODE=$$mode DATABASE=$(FINAL) $(OPENROAD) scripts/fast_clocking.tcl \
			| tee $(FAST_CLOCKING_DIR)/fast_clocking_$$mode.rpt || status=1; \
	done; \
	exit $$status

# The bad case is the final layout with one packet flop on the raw pkt_clk, and must fail for
# its own reason in both modes.
fast-clocking-bad: $(FINAL)
	@mkdir -p $(FAST_CLOCKING_DIR)
	DATABASE=$(FINAL) OUTPUT=$(FAST_CLOCKING_DIR)/packet_raw_clock.odb $(OPENROAD) tests/cases/packet_raw_clock/move.tcl
	for mode in $(FAST_CLOCKING_MODES); do \
		MODE=$$mode DATABASE=$(FAST_CLOCKING_DIR)/packet_raw_clock.odb $(OPENROAD) scripts/fast_clocking.tcl \
			> $(FAST_CLOCKING_DIR)/packet_raw_clock_$$mode.log 2>&1 || true; \
		grep "^FAIL u_pkt_pipe/pkt_out\[0\]\$$_DFF_PN0_/CLK (pkt_clk, $$mode): reaches port pkt_clk without passing u_pkt_occ/u_out_mux/u_cell X" \
			$(FAST_CLOCKING_DIR)/packet_raw_clock_$$mode.log; \
	done

# The second bad case is the final layout with the capture leaf of u_gen_cfg behind a functional
# clock gate, and must fail for its own reason in both modes.
fast-clocking-bad: fast-clocking-sram-bad
fast-clocking-sram-bad: $(FINAL)
	@mkdir -p $(FAST_CLOCKING_DIR)
	DATABASE=$(FINAL) OUTPUT=$(FAST_CLOCKING_DIR)/sram_leaf_gated.odb $(OPENROAD) tests/cases/sram_leaf_gated/move.tcl
	for mode in $(FAST_CLOCKING_MODES); do \
		MODE=$$mode DATABASE=$(FAST_CLOCKING_DIR)/sram_leaf_gated.odb $(OPENROAD) scripts/fast_clocking.tcl \
			> $(FAST_CLOCKING_DIR)/sram_leaf_gated_$$mode.log 2>&1 || true; \
		grep "^FAIL u_gen_cfg/u_mem/B_CLK (core_clk, $$mode): behind functional clock gate u_regfile/u_int_enable_gate/u_cell$$" \
			$(FAST_CLOCKING_DIR)/sram_leaf_gated_$$mode.log; \
	done

# pin and insertion tables of the integration notes
pin-table: $(FINAL)
	DATABASE=$(FINAL) $(OPENROAD) scripts/pin_table.tcl
