# OUTHAUL-SYNC: THE BLOCK'S OWN CHECKS
BRIDGE_BAD_PAIRS := u_control.u_axi_slave.no_such_flop* u_control.u_control_regs.request_seen*
BRIDGE_BAD_MISSING := u_control.u_axi_slave.no_such_flop

.PHONY: bridge-paths bridge-paths-bad

# BRIDGE CROSSINGS
# Every strobe between the two clocks and its receiving flop, timed on sign-off's SPEF.
# The bad case adds a pair with a flop that does not exist, which must fail.
BRIDGE_PATHS = SPEF_SLOW=$(SIGNOFF_SPEF_DIR)/$(SLOW_CORNER).spef SPEF_FAST=$(SIGNOFF_SPEF_DIR)/$(FAST_CORNER).spef \
    REPORT_FILE=$(CHECKS_DIR)/bridge_paths$(1).rpt $(2) $(PNR_RUN) flow/$(DESIGN)/report_bridge_paths.tcl > $(CHECKS_DIR)/bridge_paths$(1).log 2>&1

bridge-paths:
	@$(call REQUIRE,$(ROUTED_DB) $(SIGNOFF_SPEF_DIR)/$(SLOW_CORNER).spef $(SIGNOFF_SPEF_DIR)/$(FAST_CORNER).spef)
	@$(SAME_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@$(call BRIDGE_PATHS,,) || { tail -3 $(CHECKS_DIR)/bridge_paths.log; exit 1; }
	@cat $(CHECKS_DIR)/bridge_paths.rpt
	@tail -1 $(CHECKS_DIR)/bridge_paths.log

bridge-paths-bad:
	@$(call REQUIRE,$(ROUTED_DB) $(SIGNOFF_SPEF_DIR)/$(SLOW_CORNER).spef $(SIGNOFF_SPEF_DIR)/$(FAST_CORNER).spef)
	@mkdir -p $(CHECKS_DIR)
	@if $(call BRIDGE_PATHS,_bad,BRIDGE_EXTRA_PAIRS="$(BRIDGE_BAD_PAIRS)"); then \
	    echo "bridge-paths-bad: a missing flop passed"; exit 1; fi
	@grep -q -F 'MISSING $(BRIDGE_BAD_MISSING)' $(CHECKS_DIR)/bridge_paths_bad.rpt
	@echo "bridge-paths-bad: the missing flop fails the check"
