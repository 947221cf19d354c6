.PHONY: unit-benches rx-flag-bad

UNIT_DIR ?= build/unit

unit-benches:
	UNIT_OUT=$(UNIT_DIR) scripts/run_unit_tests.sh

# The copy of the receiver loads the V1 alignment flag at the J1 byte. The flag's own bench must
# fail at the first alignment and again at the J1 move in frame 3.
RX_FLAG_DIR := $(UNIT_DIR)/rx_flag_at_j1
rx-flag-bad:
	@mkdir -p $(RX_FLAG_DIR)/rtl
	python3 tests/cases/rx_flag_at_j1/edit.py rtl/vtx_rx.sv $(RX_FLAG_DIR)/rtl/vtx_rx.sv
	UNIT_OUT=$(RX_FLAG_DIR) UNIT_RTL=$(RX_FLAG_DIR)/rtl/vtx_rx.sv \
		scripts/run_unit_tests.sh vtx_rx_realign_tb > $(RX_FLAG_DIR)/run.log 2>&1 || true
	grep "^unit vtx_rx_realign_tb: FAIL" $(RX_FLAG_DIR)/run.log
	grep -m 1 "^error at cycle [0-9]*: " $(RX_FLAG_DIR)/vtx_rx_realign_tb.log \
		| grep "^error at cycle [0-9]*: first alignment at column 1: sts-1 [0-9]* V1 byte of column 2 carries v1_aligned 0, expected 1$$"
	grep -m 1 "^error at cycle [0-9]*: J1 move in frame 3: sts-1 [0-9]* V1 byte of column 2 carries v1_aligned 0, expected 1$$" \
		$(RX_FLAG_DIR)/vtx_rx_realign_tb.log
