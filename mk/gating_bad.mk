.PHONY: gating-bad gating-bad-gen-read gating-bad-interp-reinit gating-bad-rx-two-groups gating-bad-gen-two-groups \
	gating-bad-rx-one-group gating-bad-gen-one-group

# Each copy puts one clock gating fault into one unit. The unit's own bench must fail, and the
# first error of the case written for that fault must be the expected one, so that a crash or
# another case's error does not count.
GATING_BAD_DIR ?= build/unit
GATING_BAD := gating-bad-gen-read gating-bad-interp-reinit gating-bad-rx-two-groups gating-bad-gen-two-groups \
	gating-bad-rx-one-group gating-bad-gen-one-group

gating-bad: $(GATING_BAD)

# register read token dropped from the generator's data stage gates
gating-bad-gen-read: GATING_CASE = gen_read_gate_valid_only
gating-bad-gen-read: GATING_RTL = vtx_ptr_gen.sv
gating-bad-gen-read: GATING_BENCH = vtx_ptr_gen_tb
gating-bad-gen-read: GATING_ERRORS = ^error at cycle [0-9]*: read in a gap:
gating-bad-gen-read: GATING_FIRST = connection word 100 returned [0-9a-f]*, expected 00000a9f$$

# re-initialization item dropped from the interpreter's pipeline gates
gating-bad-interp-reinit: GATING_CASE = interp_reinit_gate_byte_only
gating-bad-interp-reinit: GATING_RTL = vtx_ptr_interp.sv
gating-bad-interp-reinit: GATING_BENCH = vtx_ptr_interp_tb
gating-bad-interp-reinit: GATING_ERRORS = ^error in multiframe [0-9]*: re-initialization in a gap:
gating-bad-interp-reinit: GATING_FIRST = tributary 8 has context [0-9a-f]* and status [0-9a-f]*, expected LOP with status 7000$$

# sequencer update dropped from the size difference gates
gating-bad-rx-two-groups: GATING_CASE = rx_difference_gate_write_only
gating-bad-rx-two-groups: GATING_RTL = vtx_rx.sv
gating-bad-rx-two-groups: GATING_BENCH = vtx_rx_tb
gating-bad-rx-two-groups: GATING_ERRORS = ^error at cycle [0-9]*: two groups in one write:
gating-bad-rx-two-groups: GATING_FIRST = group 16 took [0-9]* re-initialization operations, expected 4$$

gating-bad-gen-two-groups: GATING_CASE = gen_difference_gate_write_only
gating-bad-gen-two-groups: GATING_RTL = vtx_ptr_gen.sv
gating-bad-gen-two-groups: GATING_BENCH = vtx_ptr_gen_tb
gating-bad-gen-two-groups: GATING_ERRORS = ^error at cycle [0-9]*: two groups in one write:
gating-bad-gen-two-groups: GATING_FIRST = V1 row of group 22 carries 6c, which is not size 1$$

# per-group hold removed behind the shared size copy gates
gating-bad-rx-one-group: GATING_CASE = rx_size_hold_removed
gating-bad-rx-one-group: GATING_RTL = vtx_rx.sv
gating-bad-rx-one-group: GATING_BENCH = vtx_rx_tb
gating-bad-rx-one-group: GATING_ERRORS = ^error at cycle [0-9]*: one group:
gating-bad-rx-one-group: GATING_FIRST = group 0 mapped with size 1 in [0-9]* of [0-9]* bytes$$

gating-bad-gen-one-group: GATING_CASE = gen_size_hold_removed
gating-bad-gen-one-group: GATING_RTL = vtx_ptr_gen.sv
gating-bad-gen-one-group: GATING_BENCH = vtx_ptr_gen_tb
gating-bad-gen-one-group: GATING_ERRORS = ^error at cycle [0-9]*: one group:
gating-bad-gen-one-group: GATING_FIRST = V1 row of group 0 carries 68, which is not size 0$$

$(GATING_BAD):
	@mkdir -p $(GATING_BAD_DIR)/$(GATING_CASE)/rtl
	python3 tests/cases/$(GATING_CASE)/edit.py rtl/$(GATING_RTL) $(GATING_BAD_DIR)/$(GATING_CASE)/rtl/$(GATING_RTL)
	UNIT_RTL=$(GATING_BAD_DIR)/$(GATING_CASE)/rtl/$(GATING_RTL) UNIT_OUT=$(GATING_BAD_DIR)/$(GATING_CASE) \
		scripts/run_unit_tests.sh $(GATING_BENCH) > $(GATING_BAD_DIR)/$(GATING_CASE)/run.log 2>&1 || true
	grep "^unit $(GATING_BENCH): FAIL" $(GATING_BAD_DIR)/$(GATING_CASE)/run.log
	grep -m 1 "$(GATING_ERRORS)" $(GATING_BAD_DIR)/$(GATING_CASE)/$(GATING_BENCH).log \
		| grep "$(GATING_ERRORS) $(GATING_FIRST)"
