.PHONY: sram-hold-bad

# The hold bench runs on a copy of the kit's macro core that drops port B's output between
# reads, and it must fail because the held read data changed.
SRAM_HOLD_BAD_DIR ?= build/unit/sram_output_drop
SRAM_CORE_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

sram-hold-bad:
	@mkdir -p $(SRAM_HOLD_BAD_DIR)
	python3 tests/cases/sram_output_drop/drop_output.py $(SRAM_CORE_MODEL) $(SRAM_HOLD_BAD_DIR)/core_output_drop.v
	SRAM_CORE=$(SRAM_HOLD_BAD_DIR)/core_output_drop.v UNIT_OUT=$(SRAM_HOLD_BAD_DIR) \
		scripts/run_unit_tests.sh vtx_sram_hold_tb > $(SRAM_HOLD_BAD_DIR)/run.log 2>&1 || true
	grep "^unit vtx_sram_hold_tb: FAIL" $(SRAM_HOLD_BAD_DIR)/run.log
	grep "^error: 512x16 read data changed in idle cycle 0" $(SRAM_HOLD_BAD_DIR)/vtx_sram_hold_tb.log
	grep "^error: 512x32 read data changed in idle cycle 0" $(SRAM_HOLD_BAD_DIR)/vtx_sram_hold_tb.log
