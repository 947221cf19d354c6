.PHONY: spare-room-bad

# Every core clock net near one spare group is filled to the fanout limit, and the clock
# report must name that group.
SPARE_ROOM_GROUP ?= spare_spine_1

spare-room-bad: $(FINAL)
	@mkdir -p $(FLOW_DIR)/reports
	SPARE_GROUP=$(SPARE_ROOM_GROUP) $(OPENROAD) tests/cases/spare_room_full/fill.tcl
	MODE=func DATABASE=$(FLOW_DIR)/spare_room_full.odb $(OPENROAD) scripts/clock_report.tcl \
		> $(FLOW_DIR)/reports/spare_room_full.log 2>&1 || true
	grep -x "FAIL spare group $(SPARE_ROOM_GROUP): no core_clk leaf or level-above net with room within 200 um" \
		$(FLOW_DIR)/reports/spare_room_full.log

# layout picture with the spare groups marked
.PHONY: spares-picture
spares-picture: $(FINAL)
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" IMAGE=runs/release_1.3.png klayout -b -r flow/spares_picture.py
