# release 1.2: the re-alignment fix, as an ECO on the routed database of release 1.1
# The patch is applied to a copy of the sources, which is synthesized with release 1.1's
# settings in the flow folder of the variant realign. Release 1.1's own flow folder stays as
# it is and gives the start database.
REALIGN_SRC := build/realign/src
REALIGN_DESIGN := build/realign/design.json
REALIGN_SOURCES := design.json scripts/run_unit_tests.sh $(shell find rtl tb tests -type f | sort)

.PHONY: realign-sources realign-synth

realign-sources: $(REALIGN_DESIGN)
$(REALIGN_DESIGN): eco/realign.patch scripts/realign_design.py $(REALIGN_SOURCES)
	rm -rf $(REALIGN_SRC)
	mkdir -p $(REALIGN_SRC)
	mkdir -p $(REALIGN_SRC)/scripts
	cp -r design.json rtl tb tests $(REALIGN_SRC)/
	cp scripts/run_unit_tests.sh $(REALIGN_SRC)/scripts/
	patch -p1 -d $(REALIGN_SRC) --no-backup-if-mismatch < eco/realign.patch
	python3 scripts/realign_design.py $(REALIGN_SRC) > $@.new
	mv $@.new $@


realign-synth: $(REALIGN_DESIGN)
	$(MAKE) --no-print-directory VARIANT=realign synth

ifeq ($(VARIANT),realign)
include mk/realign/flow.mk
endif

# unit benches of the patched copy, and the receiver's flag loaded at the J1 byte, which the
# flag's own bench must catch first at the first alignment and again at the J1 move in frame 3
REALIGN_UNIT := $(PROJECT_DIR)/build/realign/unit
.PHONY: realign-checks realign-units realign-flag-bad
realign-checks: realign-units realign-flag-bad

realign-units: $(REALIGN_DESIGN)
	UNIT_OUT=$(REALIGN_UNIT) $(REALIGN_SRC)/scripts/run_unit_tests.sh

realign-flag-bad: $(REALIGN_DESIGN)
	@mkdir -p $(REALIGN_UNIT)/rx_flag_at_j1
	python3 $(REALIGN_SRC)/tests/cases/rx_flag_at_j1/edit.py $(REALIGN_SRC)/rtl/vtx_rx.sv $(REALIGN_UNIT)/rx_flag_at_j1/vtx_rx.sv
	UNIT_OUT=$(REALIGN_UNIT)/rx_flag_at_j1 UNIT_RTL=$(REALIGN_UNIT)/rx_flag_at_j1/vtx_rx.sv \
		$(REALIGN_SRC)/scripts/run_unit_tests.sh vtx_rx_realign_tb > $(REALIGN_UNIT)/rx_flag_at_j1/run.log 2>&1 || true
	grep "^unit vtx_rx_realign_tb: FAIL" $(REALIGN_UNIT)/rx_flag_at_j1/run.log
	grep -m 1 "^error at cycle [0-9]*: " $(REALIGN_UNIT)/rx_flag_at_j1/vtx_rx_realign_tb.log \
		| grep "^error at cycle [0-9]*: first alignment at column 1: sts-1 [0-9]* V1 byte of column 2 carries v1_aligned 0, expected 1$$"
	grep -m 1 "^error at cycle [0-9]*: J1 move in frame 3: sts-1 [0-9]* V1 byte of column 2 carries v1_aligned 0, expected 1$$" \
		$(REALIGN_UNIT)/rx_flag_at_j1/vtx_rx_realign_tb.log

# the function checks of the patched copy; continuous integration runs lock, design and bench
REALIGN_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: realign-rtl-checks
realign-rtl-checks: $(REALIGN_DESIGN)
	signoff run signoff/khamsin_vtx_realign.toml --only $(REALIGN_CHECKS) -j $(CHECK_JOBS) \
		--out build/signoff/realign_checks

# worst paths through the ECO's cells
.PHONY: realign-paths
realign-paths:
	$(MAKE) --no-print-directory VARIANT=realign realign-paths-report
realign-paths-report: $(FINAL)
	$(OPENROAD) scripts/realign_paths.tcl | tee $(FLOW_DIR)/reports/realign_paths.rpt

# layout picture of the ECO, with its cells marked
.PHONY: realign-picture
realign-picture:
	$(MAKE) --no-print-directory VARIANT=realign realign-picture-image
realign-picture-image: $(FINAL)
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" IMAGE=runs/release_1.2_eco.png klayout -b -r eco/realign_picture.py
