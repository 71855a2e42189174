# LAYOUT PICTURE AND FLOORPLAN CHECK
# OpenROAD reads the DEF of each stage, since it cannot read the router's database.
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit
FLOORPLAN_DEF := $(STAGE_ROOT)/floorplan/$(DESIGN).def
PLACED_DEF := $(STAGE_ROOT)/place/$(DESIGN).def

.PHONY: picture check-floorplan check-floorplan-bad detours

picture: doc/layout.png

# Thirty-two colours keep the committed picture near a tenth of its drawn size.
doc/layout.png: $(PLACED_DEF) flow/$(DESIGN)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$@ $(OPENROAD_RUN) flow/$(DESIGN)/picture.tcl
	magick $@ -colors 32 $@

check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# BAD_FLOORPLAN must fail all its BAD_FLOORPLAN_FAILS checks, or the check has stopped judging.
check-floorplan-bad: $(TECH_DIR)/tech.tcl
	@mkdir -p $(STAGE_ROOT)/floorplan
	@FLOORPLAN_DEF=$(BAD_FLOORPLAN) PLACED_DEF=$(BAD_FLOORPLAN) $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(STAGE_ROOT)/floorplan/check_floorplan_bad.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(STAGE_ROOT)/floorplan/check_floorplan_bad.log; \
	failed=$$(grep -c '^FAIL ' $(STAGE_ROOT)/floorplan/check_floorplan_bad.log); \
	if [ $$status -ne 1 ] || [ $$failed -ne $(BAD_FLOORPLAN_FAILS) ] || grep -q '^PASS ' $(STAGE_ROOT)/floorplan/check_floorplan_bad.log; then \
	    echo "check-floorplan-bad: expected exit 1 and $(BAD_FLOORPLAN_FAILS) failed checks, got exit $$status and $$failed"; exit 1; \
	fi; \
	echo "check-floorplan-bad: the bad floorplan fails all $(BAD_FLOORPLAN_FAILS) checks"

# DETOURS
# Routed nets 2.5 times their pins' half-perimeter or longer, mostly nets that go round a macro.
DETOUR_DIR := $(CHECKS_DIR)/detours
DETOUR_DB ?= $(STAGE_ROOT)/finish/$(DESIGN).odb

detours:
	@$(call REQUIRE,$(DETOUR_DB))
	@mkdir -p $(DETOUR_DIR)
	@LAYOUT_DB=$(DETOUR_DB) REPORT_FILE=$(DETOUR_DIR)/detours.rpt $(PNR_RUN) scripts/count_detours.tcl \
	    > $(DETOUR_DIR)/detours.log 2>&1; status=$$?; \
	grep -E '^([0-9]+ |PASS |FAIL )' $(DETOUR_DIR)/detours.log || { tail -3 $(DETOUR_DIR)/detours.log; status=1; }; \
	exit $$status
