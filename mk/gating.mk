GATING_RESULTS ?= $(RESULTS)
GATING_REPORTS ?= $(FLOW_DIR)/reports
GATING_DIR ?= $(FLOW_DIR)/gating
GATE_STAGE ?= 3_3_chains
GATING_BAD_RESULTS ?= $(GATING_RESULTS)

.PHONY: gate-enables gate-enables-final gate-enables-bad clock-classes power-table power-table-bad

# clock gate enables in every mode, beside the stage's timing reports
gate-enables: $(GATING_RESULTS)/$(GATE_STAGE).odb
	@mkdir -p $(GATING_REPORTS)/$(GATE_STAGE)
	status=0; \
	for mode in $(MODES); do \
		STAGE=$(GATE_STAGE) MODE=$$mode DATABASE=$< REPORT=$(GATING_REPORTS)/$(GATE_STAGE)/$${mode}_gate_enables.rpt \
			$(OPENROAD) scripts/gate_enables.tcl || status=1; \
	done; \
	exit $$status

# The bad case is the placed design with a delay chain on one enable, and must fail for its own
# reason in func and capture.
gate-enables-bad: $(GATING_BAD_RESULTS)/3_3_chains.odb
	@mkdir -p $(GATING_DIR)
	DATABASE=$< OUTPUT=$(GATING_DIR)/gate_enable_late.odb $(OPENROAD) tests/cases/gate_enable_late/delay.tcl
	for mode in func capture; do \
		STAGE=3_3_chains MODE=$$mode DATABASE=$(GATING_DIR)/gate_enable_late.odb $(OPENROAD) scripts/gate_enables.tcl \
			> $(GATING_DIR)/gate_enable_late_$$mode.log 2>&1 || true; \
		grep "^FAIL u_regfile/u_int_enable_gate/u_cell/GATE has -[0-9.]* ns of enable slack in $$mode at 3_3_chains, under 0.300 ns$$" \
			$(GATING_DIR)/gate_enable_late_$$mode.log; \
	done

# instances by clock class on the final layout, with the buffer causes of the breakdown
clock-classes: $(GATING_DIR)/clock_classes.tsv
$(GATING_DIR)/clock_classes.tsv: $(GATING_RESULTS)/6_final.odb scripts/clock_classes.tcl scripts/buffer_breakdown.tcl
	@mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@.new $(OPENROAD) scripts/clock_classes.tcl | tee $(GATING_DIR)/clock_classes.log
	mv $@.new $@

# power by class and gate duty from the sign-off power check
# The check writes its per-instance power and the workload's activity beside its report, so
# this runs after the command.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
power-table: $(GATING_DIR)/clock_classes.tsv
	python3 scripts/power_table.py --instances $(POWER_SIGNOFF)/power/instances.tsv --classes $< \
		--activity $(POWER_SIGNOFF)/activity/activity.tcl | tee $(GATING_DIR)/power_table.rpt

# The bad case is the activity with one gate's clock output left out, which must fail for its
# own reason rather than count the gate as shut.
power-table-bad: $(GATING_DIR)/clock_classes.tsv
	python3 tests/cases/gate_activity_lost/drop.py $(POWER_SIGNOFF)/activity/activity.tcl \
		u_regfile/u_int_enable_gate/u_cell/GCLK $(GATING_DIR)/gate_activity_lost.tcl
	python3 scripts/power_table.py --instances $(POWER_SIGNOFF)/power/instances.tsv --classes $< \
		--activity $(GATING_DIR)/gate_activity_lost.tcl > $(GATING_DIR)/gate_activity_lost.log 2>&1 || true
	grep -x "FAIL $(GATING_DIR)/gate_activity_lost.tcl has no activity for u_regfile/u_int_enable_gate/u_cell/GCLK" \
		$(GATING_DIR)/gate_activity_lost.log

# the same report on the final layout, with extracted parasitics
gate-enables-final: $(GATING_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory gate-enables GATE_STAGE=6_final
