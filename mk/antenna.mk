.PHONY: antenna-strict antenna-strict-bad

# strict antenna check of the final GDS
# The kit's antenna deck passes a gate once any diode or driver is on its net, although one that
# only a higher metal joins does not protect it while the lower layers are etched. The copy made
# here counts a layer's metal only where no diode is joined by that layer or a lower one, and sees
# the gates and metal inside the SRAMs, which the router's checker knows only from their views.
# It is made at run time from the kit's deck, and each of its three edits must have taken.
ANTENNA_DIR := $(FLOW_DIR)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4
ANTENNA_KLAYOUT = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd threads=$(ANTENNA_THREADS)

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc mk/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var => eval' $@.new
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.new
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.new
	mv $@.new $@

antenna-strict: $(RESULTS)/6_final.gds $(ANTENNA_DIR)/strict.drc
	rm -f $(ANTENNA_DIR)/final.lyrdb
	$(ANTENNA_KLAYOUT) -rd input=$(abspath $(RESULTS)/6_final.gds) -rd topcell=$(DESIGN_NAME) \
		-rd report=$(abspath $(ANTENNA_DIR))/final.lyrdb > $(FLOW_DIR)/logs/antenna_strict.log 2>&1
	openroad -no_init -exit -python scripts/antenna_strict.py $(ANTENNA_DIR)/final.lyrdb $(FINAL) \
		| tee $(FLOW_DIR)/reports/antenna_strict.rpt

# The bad case is an inverter whose input carries 300 um of Metal1 and nothing else, and must
# fail on Metal1 with a ratio of 410.28.
antenna-strict-bad: $(ANTENNA_DIR)/strict.drc
	$(PYTHON_EXE) tests/cases/antenna_long_wire/make_gds.py \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ANTENNA_DIR)/long_wire.gds
	rm -f $(ANTENNA_DIR)/long_wire.lyrdb
	$(ANTENNA_KLAYOUT) -rd input=$(abspath $(ANTENNA_DIR))/long_wire.gds -rd topcell=antenna_long_wire \
		-rd report=$(abspath $(ANTENNA_DIR))/long_wire.lyrdb > $(ANTENNA_DIR)/long_wire_deck.log 2>&1
	python3 scripts/antenna_strict.py $(ANTENNA_DIR)/long_wire.lyrdb > $(ANTENNA_DIR)/long_wire.log 2>&1 || true
	grep "^FAIL Ant.b_Metal1 ratio 410.28 at" $(ANTENNA_DIR)/long_wire.log
