# hand-off views
# Each openroad session here runs on one thread, and make -j3 runs three of them side by side.
# HANDOFF_RESULTS names another flow's results, which are then read as they are and never
# rebuilt, since the stamp rules of FLOW_DIR write into the folder that they check.
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_DIR ?= build/handoff-$(notdir $(patsubst %/results,%,$(HANDOFF_RESULTS)))
HANDOFF_DATABASE := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_OPENROAD := openroad -no_init -exit -threads 1
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES),$(corner)_$(mode)))
export TYP_LIB_FILES

handoff_corner = $(word 1,$(subst _, ,$(1)))
handoff_mode = $(word 2,$(subst _, ,$(1)))
handoff_spef = $(if $(filter typ,$(1)),$(HANDOFF_DIR)/khamsin_vtx_typ.spef,$(HANDOFF_RESULTS)/6_final_$(1).spef)

.PHONY: handoff handoff-check handoff-bad
handoff: $(HANDOFF_DIR)/khamsin_vtx.gds $(HANDOFF_DIR)/fill.rpt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/khamsin_vtx_$(corner).spef) \
	$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/lib/khamsin_vtx_$(view).lib) \
	handoff-check

# layout, netlists, abstract and typical parasitics
$(HANDOFF_DIR)/khamsin_vtx.lef: $(HANDOFF_DATABASE) flow/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF_DIR) DATABASE=$(HANDOFF_DATABASE) $(HANDOFF_OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/views.log
$(HANDOFF_DIR)/khamsin_vtx.v $(HANDOFF_DIR)/khamsin_vtx_power.v $(HANDOFF_DIR)/layout_facts.txt \
	$(HANDOFF_DIR)/khamsin_vtx_typ.spef: $(HANDOFF_DIR)/khamsin_vtx.lef
	test -s $@

$(HANDOFF_RESULTS)/6_final_slow.spef $(HANDOFF_RESULTS)/6_final_fast.spef: $(HANDOFF_DATABASE)
	test -s $@

$(HANDOFF_DIR)/khamsin_vtx_%.spef: $(HANDOFF_RESULTS)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/khamsin_vtx.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fill.rpt: $(HANDOFF_DIR)/khamsin_vtx.gds scripts/handoff_gds.py
	$(PYTHON_EXE) scripts/handoff_gds.py $< khamsin_vtx > $@.new
	mv $@.new $@

# constraints
# The budgets count from the mean clock arrival at the registers, which differs at every
# corner, so each mode has one SDC per corner, as it has one Liberty view per corner.
define handoff_view
$(HANDOFF_WORK)/arrival_$(1).txt: $(HANDOFF_DATABASE) $(call handoff_spef,$(call handoff_corner,$(1))) constraints/$(call handoff_mode,$(1)).sdc \
	constraints/common.sdc scripts/handoff_corner.tcl
	@mkdir -p $(HANDOFF_WORK)
	STEP=arrival CORNER=$(call handoff_corner,$(1)) MODE=$(call handoff_mode,$(1)) DATABASE=$(HANDOFF_DATABASE) \
		SPEF=$(call handoff_spef,$(call handoff_corner,$(1))) OUTPUT=$$@ \
		$(HANDOFF_OPENROAD) scripts/handoff_corner.tcl > $(HANDOFF_WORK)/arrival_$(1).log 2>&1
	test -s $$@

$(HANDOFF_DIR)/sdc/khamsin_vtx_$(1).sdc: $(HANDOFF_WORK)/arrival_$(1).txt \
	constraints/$(call handoff_mode,$(1)).sdc constraints/common.sdc scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py constraints/$(call handoff_mode,$(1)).sdc $$< $$@

$(HANDOFF_DIR)/lib/khamsin_vtx_$(1).lib: $(HANDOFF_DIR)/sdc/khamsin_vtx_$(1).sdc \
	scripts/handoff_corner.tcl scripts/handoff_ports.tcl
	@mkdir -p $$(@D)
	STEP=model CORNER=$(call handoff_corner,$(1)) MODE=$(call handoff_mode,$(1)) DATABASE=$(HANDOFF_DATABASE) \
		SPEF=$(call handoff_spef,$(call handoff_corner,$(1))) SDC=$$< OUTPUT=$$@ \
		$(HANDOFF_OPENROAD) scripts/handoff_corner.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1
	test -s $$@

# the routed block's port figures, in a session of their own (see scripts/handoff_corner.tcl)
$(HANDOFF_WORK)/$(1).block: $(HANDOFF_DIR)/sdc/khamsin_vtx_$(1).sdc \
	scripts/handoff_corner.tcl scripts/handoff_ports.tcl
	@mkdir -p $$(@D)
	STEP=figures CORNER=$(call handoff_corner,$(1)) MODE=$(call handoff_mode,$(1)) DATABASE=$(HANDOFF_DATABASE) \
		SPEF=$(call handoff_spef,$(call handoff_corner,$(1))) SDC=$$< FIGURES=$$@ \
		$(HANDOFF_OPENROAD) scripts/handoff_corner.tcl > $(HANDOFF_WORK)/figures_$(1).log 2>&1
	test -s $$@ && test -s $$@.derated

$(HANDOFF_WORK)/$(1).model: $(HANDOFF_DIR)/lib/khamsin_vtx_$(1).lib $(HANDOFF_DIR)/khamsin_vtx.lef scripts/handoff_top.tcl
	LIBERTY=$$< LEF=$(HANDOFF_DIR)/khamsin_vtx.lef SDC=$(HANDOFF_DIR)/sdc/khamsin_vtx_$(1).sdc \
		FIGURES=$$@ $(HANDOFF_OPENROAD) scripts/handoff_top.tcl > $(HANDOFF_WORK)/top_$(1).log 2>&1
	test -s $$@
endef
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_view,$(view))))

# checks of the views
handoff-check: $(HANDOFF_DIR)/khamsin_vtx.lef $(HANDOFF_DIR)/layout_facts.txt \
	$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/$(view).model $(HANDOFF_WORK)/$(view).block)
	status=0; \
	python3 scripts/handoff_check_lef.py $(HANDOFF_DIR)/khamsin_vtx.lef $(HANDOFF_DIR)/layout_facts.txt \
		| tee $(HANDOFF_DIR)/abstract.rpt || status=1; \
	: > $(HANDOFF_DIR)/timing_model.rpt; \
	for view in $(HANDOFF_VIEWS); do \
		corner=$${view%_*}; mode=$${view#*_}; \
		python3 scripts/handoff_compare.py $(HANDOFF_WORK)/$$view.block $(HANDOFF_WORK)/$$view.model \
			$(HANDOFF_DIR)/sdc/khamsin_vtx_$$view.sdc --label "$$corner $$mode" \
			| tee -a $(HANDOFF_DIR)/timing_model.rpt || status=1; \
	done; \
	exit $$status

# Each bad case must fail for its own reason, as in check-floorplan-bad. The stale model is
# written from the routed database before the ECO stage and compared with the final layout.
HANDOFF_STALE := $(HANDOFF_WORK)/stale_slow_func
handoff-bad: $(HANDOFF_DIR)/khamsin_vtx.lef $(HANDOFF_DIR)/layout_facts.txt $(HANDOFF_WORK)/slow_func.model \
	$(HANDOFF_WORK)/slow_func.block
	DATABASE=$(HANDOFF_RESULTS)/5_2_route.odb OUTPUT=$(HANDOFF_STALE).spef \
		$(HANDOFF_OPENROAD) tests/cases/handoff_stale_model/extract.tcl > $(HANDOFF_STALE)_extract.log 2>&1
	STEP=model CORNER=slow MODE=func DATABASE=$(HANDOFF_RESULTS)/5_2_route.odb SPEF=$(HANDOFF_STALE).spef \
		SDC=$(HANDOFF_DIR)/sdc/khamsin_vtx_slow_func.sdc OUTPUT=$(HANDOFF_STALE).lib \
		$(HANDOFF_OPENROAD) scripts/handoff_corner.tcl > $(HANDOFF_STALE)_model.log 2>&1
	LIBERTY=$(HANDOFF_STALE).lib LEF=$(HANDOFF_DIR)/khamsin_vtx.lef SDC=$(HANDOFF_DIR)/sdc/khamsin_vtx_slow_func.sdc \
		FIGURES=$(HANDOFF_STALE).model $(HANDOFF_OPENROAD) scripts/handoff_top.tcl > $(HANDOFF_STALE)_top.log 2>&1
	python3 scripts/handoff_compare.py $(HANDOFF_WORK)/slow_func.block $(HANDOFF_STALE).model \
		$(HANDOFF_DIR)/sdc/khamsin_vtx_slow_func.sdc --label "slow func" > $(HANDOFF_STALE).rpt 2>&1 || true
	grep "^FAIL slow func: [^ ]* \(setup\|hold\): routed -\?[0-9.]* ns, model -\?[0-9.]* ns, difference" $(HANDOFF_STALE).rpt
	python3 tests/cases/handoff_lef_supply/drop_supply.py $(HANDOFF_DIR)/khamsin_vtx.lef $(HANDOFF_WORK)/lef_supply.lef
	python3 scripts/handoff_check_lef.py $(HANDOFF_WORK)/lef_supply.lef $(HANDOFF_DIR)/layout_facts.txt \
		> $(HANDOFF_WORK)/lef_supply.rpt 2>&1 || true
	grep "^FAIL supply pin VDD is missing" $(HANDOFF_WORK)/lef_supply.rpt
