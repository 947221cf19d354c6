.PHONY: interp-collision-bad

# The interpreter bench runs without the RTL's assertions on a copy whose write unit is held
# only when it misses the generator's read, and its own check of the macro ports must fail.
INTERP_BAD_DIR ?= build/unit/interp_write_meets_read

interp-collision-bad:
	@mkdir -p $(INTERP_BAD_DIR)/rtl
	python3 tests/cases/interp_write_meets_read/invert.py rtl/vtx_ptr_interp.sv $(INTERP_BAD_DIR)/rtl/vtx_ptr_interp.sv
	UNIT_RTL=$(INTERP_BAD_DIR)/rtl/vtx_ptr_interp.sv UNIT_ASSERT=--no-assert UNIT_OUT=$(INTERP_BAD_DIR) \
		scripts/run_unit_tests.sh vtx_ptr_interp_tb > $(INTERP_BAD_DIR)/run.log 2>&1 || true
	grep "^unit vtx_ptr_interp_tb: FAIL" $(INTERP_BAD_DIR)/run.log
	grep -m 1 "^error in multiframe [0-9]*: a write meets the generator's read of word [0-9]*" \
		$(INTERP_BAD_DIR)/vtx_ptr_interp_tb.log
