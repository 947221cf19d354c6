SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(abspath .)
VARIANT ?=
FLOW_DIR := build/flow$(if $(VARIANT),-$(VARIANT))
RESULTS := $(FLOW_DIR)/results
# every stage runs at one thread count, so that a run repeats exactly
override THREADS := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3

include flow/config.mk
include $(PLATFORM_DIR)/config.mk
export TECH_LEF SC_LEF SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR
export FLOW_DIR THREADS

ORFS_WORK := $(PROJECT_DIR)/$(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) VERILOG_FILES="$(VERILOG_FILES)"

OPENROAD := openroad -no_init -exit -threads $(THREADS)
LOG = $(FLOW_DIR)/logs/$(notdir $(basename $@)).log

MODES := func shift capture
PLACED := $(RESULTS)/3_3_chains.odb
FINAL := $(RESULTS)/6_final.odb

.PHONY: all test rtl-checks synth floorplan place early check-floorplan check-floorplan-bad route-trial picture clean-flow FORCE
.PHONY: tree route gds signoff own-checks own-checks-bad clock-report clock-report-bad clock-paths clock-paths-bad \
	check-routed check-routed-bad routed-picture
all: place

# continuous integration
test:
	scripts/ci_test.sh

CHECK_JOBS ?= 8
rtl-checks:
	signoff run signoff/khamsin_vtx.toml --only lock,design,bench,coverage,mutants -j $(CHECK_JOBS) \
		--out build/signoff/rtl_checks

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns after an
# edit of its inputs and not after a checkout that merely touches them.
define stamp
$(FLOW_DIR)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cut -d ' ' -f 1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

COMMON_TCL := flow/settings.tcl flow/open.tcl
FLOW_SDC := constraints/khamsin_vtx.sdc constraints/common.sdc

$(eval $(call stamp,synth,$(VERILOG_FILES) flow/config.mk))
$(eval $(call stamp,scan,$(RESULTS)/1_synth.v flow/scan.tcl $(COMMON_TCL)))
$(eval $(call stamp,floorplan,$(RESULTS)/2_1_scan.odb flow/floorplan.tcl $(COMMON_TCL)))
$(eval $(call stamp,macros,$(RESULTS)/2_2_floorplan.odb flow/macros.tcl $(COMMON_TCL)))
$(eval $(call stamp,pins,$(RESULTS)/2_3_macros.odb flow/pins.tcl $(COMMON_TCL)))
$(eval $(call stamp,pdn,$(RESULTS)/2_4_pins.odb flow/pdn.tcl $(COMMON_TCL)))
$(eval $(call stamp,global_place,$(RESULTS)/2_5_pdn.odb flow/global_place.tcl $(FLOW_SDC) $(COMMON_TCL)))
$(eval $(call stamp,detail_place,$(RESULTS)/3_1_global.odb flow/detail_place.tcl flow/ties.tcl flow/spares.tcl $(FLOW_SDC) $(COMMON_TCL)))
$(eval $(call stamp,chains,$(RESULTS)/3_2_placed.odb flow/chains.tcl $(FLOW_SDC) $(COMMON_TCL)))
$(eval $(call stamp,clock_tree,$(RESULTS)/3_3_chains.odb flow/clock_tree.tcl $(FLOW_SDC) $(COMMON_TCL)))
$(eval $(call stamp,repair,$(RESULTS)/4_1_cts.odb flow/repair.tcl $(FLOW_SDC) $(COMMON_TCL)))
$(eval $(call stamp,global_route,$(RESULTS)/4_2_repair.odb flow/global_route.tcl flow/sram_diodes.tcl $(FLOW_SDC) $(COMMON_TCL)))
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb flow/route.tcl $(COMMON_TCL)))
$(eval $(call stamp,eco,$(RESULTS)/5_2_route.odb flow/eco.tcl flow/sram_diodes.tcl $(FLOW_SDC) constraints/shift.sdc $(COMMON_TCL)))
$(eval $(call stamp,final,$(RESULTS)/5_3_eco.odb flow/final.tcl $(COMMON_TCL)))

# synthesis
synth: $(RESULTS)/1_synth.v
$(RESULTS)/1_synth.v: $(FLOW_DIR)/stamps/synth.sha
	@mkdir -p $(FLOW_DIR)/logs $(RESULTS)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOG)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt

# own stages
define stage
$(RESULTS)/$(1).odb: $(FLOW_DIR)/stamps/$(2).sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(OPENROAD) flow/$(2).tcl 2>&1 | tee $$(LOG)
endef

$(eval $(call stage,2_1_scan,scan))
$(eval $(call stage,2_2_floorplan,floorplan))
$(eval $(call stage,2_3_macros,macros))
$(eval $(call stage,2_4_pins,pins))
$(eval $(call stage,2_5_pdn,pdn))
$(eval $(call stage,3_1_global,global_place))
$(eval $(call stage,3_2_placed,detail_place))
$(eval $(call stage,3_3_chains,chains))
$(eval $(call stage,4_1_cts,clock_tree))
$(eval $(call stage,4_2_repair,repair))
$(eval $(call stage,5_1_grt,global_route))
$(eval $(call stage,5_2_route,route))
$(eval $(call stage,6_final,final))

# ECO on the routed database
# The first pass repairs under the flow constraints, the second repairs hold under the shift
# constraints, which time the ports against scan_clk. Each pass saves 5_3_eco.
$(RESULTS)/5_3_eco.odb: $(FLOW_DIR)/stamps/eco.sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	MODE=flow $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG)
	MODE=shift $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(LOG)

# timing and checks in every mode
# The placed design with its chains, the repaired tree and the final layout are reported.
define report
$(FLOW_DIR)/reports/$(1)/$(2).done: $(FLOW_DIR)/stamps/report_$(1)_$(2).sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports/$(1)
	STAGE=$(1) MODE=$(2) $(OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW_DIR)/logs/report_$(1)_$(2).log
endef
REPORTED := 3_3_chains 4_2_repair 6_final
$(foreach stage,$(REPORTED),$(foreach mode,$(MODES),$(eval $(call stamp,report_$(stage)_$(mode),\
	$(RESULTS)/$(stage).odb flow/report.tcl constraints/$(mode).sdc constraints/common.sdc $(COMMON_TCL)))))
$(foreach stage,$(REPORTED),$(foreach mode,$(MODES),$(eval $(call report,$(stage),$(mode)))))

floorplan: $(RESULTS)/2_5_pdn.odb
place: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/3_3_chains/$(mode).done)
tree: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/4_2_repair/$(mode).done)
route: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/6_final/$(mode).done)

# early sign-off on the placed database
early: place
	signoff run signoff/khamsin_vtx.toml --early $(PLACED) --out build/signoff/early

# floorplan and scan targets
check-floorplan: place
	openroad -no_init -exit -python scripts/check_floorplan.py $(PLACED) flow/settings.tcl

# Each bad case must fail for its own reason, so that a crash does not count as a catch.
check-floorplan-bad: place
	$(OPENROAD) tests/cases/floorplan_rotated/rotate.tcl
	openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_DIR)/rotated.odb flow/settings.tcl \
		> $(FLOW_DIR)/reports/floorplan_rotated.log 2>&1 || true
	grep "^FAIL u_gen_cfg has orientation R90" $(FLOW_DIR)/reports/floorplan_rotated.log
	openroad -no_init -exit -python scripts/check_floorplan.py $(PLACED) flow/settings.tcl tests/cases/floorplan_layers/settings.tcl \
		> $(FLOW_DIR)/reports/floorplan_layers.log 2>&1 || true
	grep "^FAIL setting signal_layer_max = TopMetal2" $(FLOW_DIR)/reports/floorplan_layers.log
	$(OPENROAD) tests/cases/spare_clocked/clock.tcl
	openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_DIR)/spare_clocked.odb flow/settings.tcl \
		> $(FLOW_DIR)/reports/spare_clocked.log 2>&1 || true
	grep "^FAIL spare flop spare_spine_1_sdff pin CLK is not tied by sg13g2_tielo" $(FLOW_DIR)/reports/spare_clocked.log

# routability of the placement
route-trial: $(FLOW_DIR)/reports/route_trial.log
$(FLOW_DIR)/reports/route_trial.log: $(PLACED) flow/route_trial.tcl
	$(OPENROAD) flow/route_trial.tcl 2>&1 | tee $@

# picture of the placed layout
picture: place
	$(OPENROAD) flow/picture.tcl
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" klayout -b -r flow/picture.py

# GDS
# The LEF paths in the layer technology count from the DEF's folder, or the GDS loses its vias.
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(FINAL)
	@mkdir -p $(FLOW_DIR)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
		--output $(FLOW_DIR)/objects/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--reference-dir $(RESULTS) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS)/6_final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/objects/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/6_final_gds.log

# own checks of the final layout
clock-report: $(FINAL)
	status=0; \
	for mode in $(MODES); do \
		MODE=$$mode DATABASE=$(FINAL) SPEF=$(RESULTS)/6_final_slow.spef REPORT=$(FLOW_DIR)/reports/clock_$$mode.rpt \
			$(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

clock-paths: $(FINAL)
	DATABASE=$(FINAL) $(OPENROAD) scripts/clock_paths.tcl | tee $(FLOW_DIR)/reports/clock_paths.rpt

check-routed: $(FINAL)
	openroad -no_init -exit -python scripts/check_floorplan.py $(FINAL) flow/settings.tcl \
		| tee $(FLOW_DIR)/reports/check_routed.rpt

own-checks: clock-report clock-paths check-routed fast-clocking buffer-breakdown gate-enables-final antenna-strict

# Each bad case is the final layout with one fault put in by a script under tests/cases, and
# must fail for its own reason.
clock-report-bad: $(FINAL)
	$(OPENROAD) tests/cases/sram_clock_late/delay.tcl
	MODE=func DATABASE=$(FLOW_DIR)/sram_clock_late.odb $(OPENROAD) scripts/clock_report.tcl \
		> $(FLOW_DIR)/reports/sram_clock_late.log 2>&1 || true
	grep "^FAIL u_gen_cfg/u_mem/B_CLK: core_clk arrives" $(FLOW_DIR)/reports/sram_clock_late.log

clock-paths-bad: $(FINAL)
	$(OPENROAD) tests/cases/clock_bypass/bypass.tcl
	DATABASE=$(FLOW_DIR)/clock_bypass.odb $(OPENROAD) scripts/clock_paths.tcl \
		> $(FLOW_DIR)/reports/clock_bypass.log 2>&1 || true
	grep "^FAIL u_gen/" $(FLOW_DIR)/reports/clock_bypass.log

check-routed-bad: $(FINAL)
	$(OPENROAD) tests/cases/routed_pin_edge/move_pin.tcl
	openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_DIR)/routed_pin_edge.odb flow/settings.tcl \
		> $(FLOW_DIR)/reports/routed_pin_edge.log 2>&1 || true
	grep "^FAIL pin pkt_out\[0\] is on the north edge, not east" $(FLOW_DIR)/reports/routed_pin_edge.log

own-checks-bad: clock-report-bad clock-paths-bad check-routed-bad fast-clocking-bad buffer-breakdown-bad sram-hold-bad \
	interp-collision-bad gate-enables-bad gating-bad rx-flag-bad spare-room-bad antenna-strict-bad

# sign-off
# The whole run of the command, then the project's own checks, netlist simulations and the
# hand-off views with their bad cases, all on the final layout, and the unit benches. The
# project's part runs beside the command, one target at a time so that no two makes judge the
# stamps at once. Every part runs, and the target fails afterwards if any part failed. The
# command writes to a folder of its own, so that the short runs of continuous integration can
# go on beside it.
SIGNOFF_CONFIG := signoff/khamsin_vtx.toml
SIGNOFF_OUT := build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG))).$(notdir $(FLOW_DIR))
SIGNOFF_ARGS ?=
signoff: route gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(notdir $(FLOW_DIR)) --out $(SIGNOFF_OUT) -j $(THREADS) \
		$(SIGNOFF_ARGS) > $(FLOW_DIR)/logs/signoff.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k own-checks-bad || status=1; \
	mkdir -p $(VERIF_DIR); \
	$(MAKE) --no-print-directory -k netlist-sims netlist-sims-bad VERIF_NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory -k controller-sdf controller-sdf-bad || status=1; \
	$(MAKE) --no-print-directory -k handoff handoff-bad HANDOFF_RESULTS=$(RESULTS) || status=1; \
	wait $$command || status=1; \
	$(MAKE) --no-print-directory -k power-table power-table-bad || status=1; \
	$(MAKE) --no-print-directory -k unit-benches || status=1; \
	cat $(FLOW_DIR)/logs/signoff.log; \
	exit $$status

# picture of the routed layout
routed-picture: $(FINAL)
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" STAGE=6_final IMAGE=runs/routed.png klayout -b -r flow/picture.py

clean-flow:
	rm -rf $(FLOW_DIR)

# netlist simulations
# They run on the newest database that holds the scan chains, written out as Verilog.
VERIF_DIR := build/verif$(if $(VARIANT),-$(VARIANT))
VERIF_STAGE ?= $(lastword $(sort $(basename $(notdir $(wildcard $(RESULTS)/3_3_*.odb $(RESULTS)/[456]_*.odb)))))
VERIF_NETLIST ?= $(VERIF_DIR)/$(VERIF_STAGE).v

.PHONY: netlist-sims netlist-sims-bad controller-pulses four-state-reset scan-flush \
	controller-pulses-bad four-state-reset-bad scan-flush-bad
netlist-sims: controller-pulses four-state-reset scan-flush
netlist-sims-bad: controller-pulses-bad four-state-reset-bad scan-flush-bad

$(VERIF_DIR)/%.v: $(RESULTS)/%.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | openroad -no_init -exit -threads $(THREADS)

controller-pulses: $(VERIF_NETLIST)
	python3 scripts/controller_pulses.py $< --work $(VERIF_DIR)/controller_pulses | tee $(VERIF_DIR)/controller_pulses.log

four-state-reset: $(VERIF_NETLIST)
	python3 scripts/four_state_reset.py $< --work $(VERIF_DIR)/four_state_reset | tee $(VERIF_DIR)/four_state_reset.log

scan-flush: $(VERIF_NETLIST)
	python3 scripts/scan_flush.py $< --work $(VERIF_DIR)/scan_flush | tee $(VERIF_DIR)/scan_flush.log

# Each bad case must fail for its own reason, as in check-floorplan-bad.
controller-pulses-bad: $(VERIF_NETLIST)
	python3 tests/cases/controller_select/edit.py $< $(VERIF_DIR)/controller_select.v
	python3 scripts/controller_pulses.py $(VERIF_DIR)/controller_select.v --work $(VERIF_DIR)/controller_select \
		> $(VERIF_DIR)/controller_select.log 2>&1 || true
	grep "^FAIL u_core_occ/u_out_mux/u_cell X: extra pulse at [0-9.]* ns during shift" $(VERIF_DIR)/controller_select.log

four-state-reset-bad: $(VERIF_NETLIST)
	python3 tests/cases/output_reset/edit.py $< $(VERIF_DIR)/output_reset.v
	python3 scripts/four_state_reset.py $(VERIF_DIR)/output_reset.v --work $(VERIF_DIR)/output_reset \
		> $(VERIF_DIR)/output_reset.log 2>&1 || true
	grep "^FAIL add_data (bits 0): unknown" $(VERIF_DIR)/output_reset.log

scan-flush-bad: $(VERIF_NETLIST)
	python3 tests/cases/scan_break/edit.py $< $(VERIF_DIR)/scan_break.v
	python3 scripts/scan_flush.py $(VERIF_DIR)/scan_break.v --work $(VERIF_DIR)/scan_break \
		> $(VERIF_DIR)/scan_break.log 2>&1 || true
	grep "^FAIL chain 3: the pattern never reached scan_out\[3\]" $(VERIF_DIR)/scan_break.log

# further targets
include $(wildcard mk/*.mk)
