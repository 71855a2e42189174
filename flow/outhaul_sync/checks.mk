# OUTHAUL-SYNC: THE BLOCK'S OWN CHECKS
BRIDGE_BAD_PAIRS := u_control.u_axi_slave.no_such_flop* u_control.u_control_regs.request_seen*
BRIDGE_BAD_MISSING := u_control.u_axi_slave.no_such_flop

.PHONY: bridge-paths bridge-paths-bad mutant-equivalence mutant-invariants mutant-invariants-bad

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

# MUTANT SURVIVORS
# Mutants 0 and 93 of sign-off's draw, each applied to a copy of the RTL from its patch.
# The equivalence check ends undecided on both at the top, so each is reduced to one invariant that
# property directed reachability proves from any start of the registers. The read-back
# word is checked on the mutant with the unit's macros cut out, the core's request on the
# RTL with the units cut out, under the clocks and the minimum reset length of the
# interface note, and so is the condition of mutant 93's proof below, that its request gate
# never acts while the core is out of reset. Each bad case must end in a trace: the read-back
# invariant with no reset at the start, and the two request conditions with resets of one cycle.
MUTANT_DIR := build/mutants
MUTANTS := readback_start axi_reset_first_stage
PROVE_CUT = scripts/prove_cut_property.sh
READBACK_PROOF = PROOF_STEPS=edges $(PROVE_CUT) $(1) $(MUTANT_DIR)/$(2) $(3) $(4) impulse_unit \
    'search_state scratch_pending readback_word' sram_512x64 sram_256x32
REQUEST_PROOF = $(PROVE_CUT) rtl $(MUTANT_DIR)/$(1) $(2) $(3) outhaul_sync \
    'core_rst_n u_control.u_control_regs.handshake_rst_n u_control.bridge_request' sync_lane phase_ref impulse_unit

$(MUTANT_DIR)/%/rtl: tests/cases/mutant_%.patch $(RTL_FILES)
	@rm -rf $@
	@mkdir -p $(@D)
	@cp -r rtl $@
	@patch -s -p1 -d $(@D) < $<

# RTL lists with absolute paths, which the equivalence jobs read from their own folders
$(MUTANT_DIR)/%.f: $(MUTANT_DIR)/%/rtl
	@sed 's#^rtl/#$(CURDIR)/$(MUTANT_DIR)/$*/rtl/#' $(SYNTH_DIR)/rtl.f > $@

$(MUTANT_DIR)/rtl.f: $(SYNTH_DIR)/rtl.f
	@mkdir -p $(@D)
	@sed 's#^#$(CURDIR)/#' $< > $@

mutant-equivalence: $(MUTANT_DIR)/rtl.f $(foreach mutant,$(MUTANTS),$(MUTANT_DIR)/$(mutant).f) $(TECH_DIR)/tech.tcl
	@status=0; for mutant in $(MUTANTS); do \
	    $(call EQ_RTL_PROOF,$(MUTANT_DIR)/rtl.f,$(MUTANT_DIR)/$$mutant.f,$(MUTANT_DIR)/$$mutant/equivalence) \
	        > $(MUTANT_DIR)/$$mutant/equivalence.log 2>&1 || status=1; \
	    echo "$$mutant: $$($(call EQ_VERDICT,$(MUTANT_DIR)/$$mutant/equivalence.log))"; \
	done; exit $$status

mutant-invariants: $(MUTANT_DIR)/readback_start/rtl
	@$(call READBACK_PROOF,$(MUTANT_DIR)/readback_start/rtl,readback,any,tests/formal/readback_harness.sv)
	@$(call REQUEST_PROOF,request,any,tests/formal/bridge_request_harness.sv)
	@$(call REQUEST_PROOF,request_gate,any,tests/formal/request_gate_harness.sv)

mutant-invariants-bad:
	@mkdir -p $(MUTANT_DIR)/readback_idle $(MUTANT_DIR)/request_short
	@sed "s/rst_n        = 1'b0/rst_n        = 1'b1/" tests/formal/readback_harness.sv > $(MUTANT_DIR)/readback_idle/harness.sv
	@sed "s/4'd8/4'd1/g" tests/formal/bridge_request_harness.sv > $(MUTANT_DIR)/request_short/harness.sv
	@$(call READBACK_PROOF,rtl,readback_idle,any,$(MUTANT_DIR)/readback_idle/harness.sv); status=$$?; \
	if [ $$status -ne 1 ]; then echo "mutant-invariants-bad: read-back invariant without a reset, exit $$status and no trace"; exit 1; fi
	@PROOF_ENGINE='bmc3 -F 2000' $(call REQUEST_PROOF,request_short,zero,$(MUTANT_DIR)/request_short/harness.sv); status=$$?; \
	if [ $$status -ne 1 ]; then echo "mutant-invariants-bad: request invariant with short resets, exit $$status and no trace"; exit 1; fi
	@mkdir -p $(MUTANT_DIR)/request_gate_short
	@sed "s/4'd8/4'd1/g" tests/formal/request_gate_harness.sv > $(MUTANT_DIR)/request_gate_short/harness.sv
	@PROOF_ENGINE='bmc3 -F 2000' $(call REQUEST_PROOF,request_gate_short,zero,$(MUTANT_DIR)/request_gate_short/harness.sv); status=$$?; \
	if [ $$status -ne 1 ]; then echo "mutant-invariants-bad: request gate with short resets, exit $$status and no trace"; exit 1; fi
	@echo "mutant-invariants-bad: all three conditions fail where they should"

# READ-BACK PROOF
# Mutant 0 against the RTL at impulse_unit, from a reset of 8 clk edges. The hints lead through
# the RTL with a ghost of the mutant's read-back word, so the checker proves the invariant of the
# word itself. The bad case drops the invariant of the idle word from the hints, and must not pass.
READBACK_UNIT_PROOF = EQ_CLOCKS=clk EQ_RESETS=rst_n=0 EQ_CONSTANTS= EQ_THREADS=$(THREADS) EQ_BUDGET_S=600 \
    EQ_HINTS=$(1) EQ_MIDDLE=ghost:$(CURDIR)/$(MUTANT_DIR)/readback_start_ghost.f $(EQ_RTL_SCRIPT) \
    $(MUTANT_DIR)/rtl.f $(MUTANT_DIR)/readback_start.f $(TECH_DIR) $(2) impulse_unit '$(PARAMETERS)' > $(2).log 2>&1
READBACK_HINTS := tests/cases/mutant_readback_start.lec

.PHONY: mutant-readback-proof mutant-readback-proof-bad

mutant-readback-proof: $(MUTANT_DIR)/rtl.f $(MUTANT_DIR)/readback_start.f $(MUTANT_DIR)/readback_start_ghost.f $(TECH_DIR)/tech.tcl
	@$(call READBACK_UNIT_PROOF,$(READBACK_HINTS),$(MUTANT_DIR)/readback_start/unit_proof); status=$$?; \
	$(call EQ_VERDICT,$(MUTANT_DIR)/readback_start/unit_proof.log); exit $$status

mutant-readback-proof-bad: $(MUTANT_DIR)/rtl.f $(MUTANT_DIR)/readback_start.f $(MUTANT_DIR)/readback_start_ghost.f $(TECH_DIR)/tech.tcl
	@mkdir -p $(MUTANT_DIR)/readback_weak
	@grep -v "pending == 1'b0" $(READBACK_HINTS) > $(MUTANT_DIR)/readback_weak/mutant_readback_start.lec
	@$(call READBACK_UNIT_PROOF,$(CURDIR)/$(MUTANT_DIR)/readback_weak/mutant_readback_start.lec,$(MUTANT_DIR)/readback_weak/unit_proof); status=$$?; \
	$(call EQ_VERDICT,$(MUTANT_DIR)/readback_weak/unit_proof.log); \
	case $$status in 1|2) echo "mutant-readback-proof-bad: the weakened hints do not prove mutant 0 (exit $$status)";; \
	    *) echo "mutant-readback-proof-bad: FAIL, exit $$status with the weakened hints"; exit 1;; esac

# READ-BACK PROOF AT THE TOP
# The unit's hints with their names moved into u_impulse, proved at the top with the lanes and the
# phase reference as boxes. Their registers without reset then have no part in the search, and their
# pins are compared in every cycle. Both targets run on a fixed 3 threads within a wall budget. A
# proof passes only on exit 0. The bad case drops the invariant of the idle word, and only the
# checker's own answer of a difference (exit 1) or of no answer within the budget (exit 2) passes it.
MUTANT_THREADS := 3
MUTANT_BUDGET_S := 300
MUTANT_LIMIT_S := 600
READBACK_TOP_DIR := $(MUTANT_DIR)/readback_top
READBACK_TOP_BOXES := sync_lane phase_ref
READBACK_TOP_PROOF = EQ_CLOCKS='$(CLOCK_PORTS)' EQ_RESETS='$(RESET_LEVELS)' EQ_CONSTANTS='$(SCAN_ENABLE)=0' \
    EQ_THREADS=$(MUTANT_THREADS) EQ_BUDGET_S=$(MUTANT_BUDGET_S) EQ_BOXES='$(READBACK_TOP_BOXES)' EQ_HINTS=$(CURDIR)/$(1) \
    EQ_MIDDLE=ghost:$(CURDIR)/$(MUTANT_DIR)/readback_start_ghost.f timeout $(MUTANT_LIMIT_S) $(EQ_RTL_SCRIPT) \
    $(MUTANT_DIR)/rtl.f $(MUTANT_DIR)/readback_start.f $(TECH_DIR) $(2) $(TOP) '$(PARAMETERS)' > $(2).log 2>&1
READBACK_TOP_INPUTS := $(MUTANT_DIR)/rtl.f $(MUTANT_DIR)/readback_start.f $(MUTANT_DIR)/readback_start_ghost.f $(TECH_DIR)/tech.tcl

.PHONY: mutant-readback-top-proof mutant-readback-top-proof-bad

$(READBACK_TOP_DIR)/hints/mutant_readback_start.lec: $(READBACK_HINTS)
	@mkdir -p $(@D)
	@sed -e '/^#/d' -e 's/\<\(ghost\|B\):/\1:u_impulse./g' -e 's/^middle ghost ghost.v impulse_unit$$/middle ghost ghost.v $(TOP)/' $< > $@
	@grep -q '^middle ghost ghost.v $(TOP)$$' $@

$(READBACK_TOP_DIR)/weak/mutant_readback_start.lec: $(READBACK_TOP_DIR)/hints/mutant_readback_start.lec
	@mkdir -p $(@D)
	@grep -v "pending == 1'b0" $< > $@
	@test $$(($$(wc -l < $<) - $$(wc -l < $@))) -eq 1

mutant-readback-top-proof: $(READBACK_TOP_INPUTS) $(READBACK_TOP_DIR)/hints/mutant_readback_start.lec
	@$(call READBACK_TOP_PROOF,$(READBACK_TOP_DIR)/hints/mutant_readback_start.lec,$(READBACK_TOP_DIR)/proof); status=$$?; \
	$(call EQ_VERDICT,$(READBACK_TOP_DIR)/proof.log); \
	if [ $$status -ne 0 ] || [ "$$($(call EQ_STATED_EXIT,$(READBACK_TOP_DIR)/proof.log))" != 0 ]; then \
	    echo "mutant-readback-top-proof: FAIL, exit $$status"; exit 1; fi; \
	echo "mutant-readback-top-proof: PASS, mutant 0 equals the RTL at $(TOP)"

mutant-readback-top-proof-bad: $(READBACK_TOP_INPUTS) $(READBACK_TOP_DIR)/weak/mutant_readback_start.lec
	@$(call READBACK_TOP_PROOF,$(READBACK_TOP_DIR)/weak/mutant_readback_start.lec,$(READBACK_TOP_DIR)/weak_proof); status=$$?; \
	$(call EQ_VERDICT,$(READBACK_TOP_DIR)/weak_proof.log); \
	case "$$status:$$($(call EQ_STATED_EXIT,$(READBACK_TOP_DIR)/weak_proof.log))" in \
	    1:1|2:2) echo "mutant-readback-top-proof-bad: PASS, the weakened hints do not prove mutant 0 (exit $$status)";; \
	    *) echo "mutant-readback-top-proof-bad: FAIL, exit $$status with the weakened hints"; exit 1;; esac

# MUTANT 93 AT THE PORTS OF THE PART IT CHANGES
# Mutant 93 against the RTL at the ports of mutant_axi_reset_cluster: the core's reset
# synchronizer, u_axi_reset_core and the register file, the only reader of its level, with the
# bridge request through the gate of tests/cases/mutant_request_gate.v. Every input is free after
# a first reset of 8 clk edges, test_mode included, and paired registers without a reset power up
# alike in both designs. mutant-invariants proves on the RTL's top that the gate never changes the
# request while the core is out of reset. The bad case opens the gate in both designs, and only
# the checker's answer of a difference (exit 1) passes it.
RESET_CLUSTER_DIR := $(MUTANT_DIR)/reset_cluster
RESET_CLUSTER := tests/cases/mutant_axi_reset_cluster.v
REQUEST_GATE := tests/cases/mutant_request_gate.v
RESET_CLUSTER_PROOF = EQ_CLOCKS=clk EQ_RESETS=rst_n=0 EQ_CONSTANTS= $(EQ_POWERUP_ALIKE) \
    EQ_THREADS=$(MUTANT_THREADS) EQ_BUDGET_S=$(MUTANT_BUDGET_S) timeout $(MUTANT_LIMIT_S) $(EQ_RTL_SCRIPT) \
    $(1)/golden.f $(1)/mutant.f $(TECH_DIR) $(1)/proof mutant_axi_reset_cluster '$(PARAMETERS)' > $(1)/proof.log 2>&1

.PHONY: mutant-reset-cluster-proof mutant-reset-cluster-proof-bad

# The mutant's copy of the cluster names the mutant's synchronizer for u_axi_reset_core.
$(RESET_CLUSTER_DIR)/cluster_mutant.v: $(RESET_CLUSTER)
	@mkdir -p $(@D)
	@sed 's/^\( *\)reset_level_sync u_axi_reset_core/\1reset_level_sync_mutant u_axi_reset_core/' $< > $@
	@test $$(grep -c '^ *reset_level_sync_mutant u_axi_reset_core' $@) -eq 1

$(RESET_CLUSTER_DIR)/golden.f: $(MUTANT_DIR)/rtl.f $(RESET_CLUSTER) $(REQUEST_GATE)
	@mkdir -p $(@D)
	@{ cat $<; echo $(CURDIR)/$(RESET_CLUSTER); echo $(CURDIR)/$(REQUEST_GATE); } > $@

$(RESET_CLUSTER_DIR)/mutant.f: $(MUTANT_DIR)/axi_reset_first_stage.f $(RESET_CLUSTER_DIR)/cluster_mutant.v $(REQUEST_GATE)
	@{ cat $<; echo $(CURDIR)/$(RESET_CLUSTER_DIR)/cluster_mutant.v; echo $(CURDIR)/$(REQUEST_GATE); } > $@

# The bad case: both lists with a gate that always passes the request.
$(RESET_CLUSTER_DIR)_open/gate.v: $(REQUEST_GATE)
	@mkdir -p $(@D)
	@sed 's/assign gated = request & open;/assign gated = request;/' $< > $@
	@test $$(grep -c '^ *assign gated = request;' $@) -eq 1

$(RESET_CLUSTER_DIR)_open/golden.f $(RESET_CLUSTER_DIR)_open/mutant.f: $(RESET_CLUSTER_DIR)_open/%.f: $(RESET_CLUSTER_DIR)/%.f $(RESET_CLUSTER_DIR)_open/gate.v
	@sed 's#^$(CURDIR)/$(REQUEST_GATE)$$#$(CURDIR)/$(RESET_CLUSTER_DIR)_open/gate.v#' $< > $@
	@test $$(grep -c '_open/gate.v$$' $@) -eq 1

mutant-reset-cluster-proof: $(RESET_CLUSTER_DIR)/golden.f $(RESET_CLUSTER_DIR)/mutant.f $(TECH_DIR)/tech.tcl
	@$(call RESET_CLUSTER_PROOF,$(RESET_CLUSTER_DIR)); status=$$?; \
	$(call EQ_VERDICT,$(RESET_CLUSTER_DIR)/proof.log); \
	if [ $$status -ne 0 ] || [ "$$($(call EQ_STATED_EXIT,$(RESET_CLUSTER_DIR)/proof.log))" != 0 ]; then \
	    echo "mutant-reset-cluster-proof: FAIL, exit $$status"; exit 1; fi; \
	echo "mutant-reset-cluster-proof: PASS, mutant 93 equals the RTL at mutant_axi_reset_cluster"

mutant-reset-cluster-proof-bad: $(RESET_CLUSTER_DIR)_open/golden.f $(RESET_CLUSTER_DIR)_open/mutant.f $(TECH_DIR)/tech.tcl
	@$(call RESET_CLUSTER_PROOF,$(RESET_CLUSTER_DIR)_open); status=$$?; \
	$(call EQ_VERDICT,$(RESET_CLUSTER_DIR)_open/proof.log); \
	case "$$status:$$($(call EQ_STATED_EXIT,$(RESET_CLUSTER_DIR)_open/proof.log))" in \
	    1:1) echo "mutant-reset-cluster-proof-bad: PASS, without the gate mutant 93 differs at mutant_axi_reset_cluster";; \
	    *) echo "mutant-reset-cluster-proof-bad: FAIL, exit $$status with the gate open"; exit 1;; esac

# IRQ BITS WITH ONE LANE
# The register file built with LANES = 1 must hold IRQ_STATUS[4] and IRQ_ENABLE[4] at 0 from
# reset, and answer reads of 0x8 and 0xC with bit 4 low, whatever its inputs do. Property
# directed reachability proves it on control_regs alone, with every register free at the start.
# The bad case builds the same harness with two lanes, where lane 1 sets the bit, so it must end
# in a trace. IRQ_RTL_DIR names the RTL folder, since the revised RTL may stand in a patched copy.
IRQ_RTL_DIR ?= rtl
IRQ_DIR := build/formal
IRQ_PROBES := irq_status irq_enable core_address core_write

IRQ_PROOF = work=$(IRQ_DIR)/$(2); mkdir -p $$work; \
    printf '%s\n' \
        'read_verilog -sv $(IRQ_RTL_DIR)/control_regs.v' \
        'hierarchy -top control_regs -chparam LANES $(1)' \
        'proc; opt_clean' \
        'expose $(addprefix control_regs/w:,$(IRQ_PROBES))' \
        'rename control_regs cut' \
        'read_verilog -sv -formal tests/formal/irq_lanes1_harness.sv' \
        'hierarchy -top irq_lanes1_harness; proc; flatten; opt_clean' \
        'async2sync; opt_clean; setundef -undriven -anyseq; opt -fast; techmap; opt -fast; dffunmap; setundef -anyseq; aigmap; opt_clean' \
        "write_aiger -zinit -miter -map $$work/property.aim $$work/property.aig" > $$work/property.ys; \
    rm -f $$work/property.aig $$work/pdr.log; \
    TMPDIR=/tmp yosys -q -l $$work/property.log -s $$work/property.ys > /dev/null 2>&1 \
        && TMPDIR=/tmp timeout 600 yosys-abc -c "read_aiger $$work/property.aig; strash; pdr -v; write_cex -a $$work/property.cex" \
        > $$work/pdr.log 2>&1; \
    if [ ! -s $$work/property.aig ]; then verdict="no model, see $$work/property.log"; \
    elif grep -q 'Property proved' $$work/pdr.log; then verdict=proved; \
    elif grep -q 'was asserted in frame' $$work/pdr.log; then verdict="trace, $$(grep -o 'asserted in frame [0-9]*' $$work/pdr.log)"; \
    else verdict="undecided, see $$work/pdr.log"; fi

.PHONY: irq-lanes1 irq-lanes1-bad

irq-lanes1:
	@$(call IRQ_PROOF,1,irq_lanes1); \
	if [ "$$verdict" != proved ]; then echo "irq-lanes1: FAIL, LANES = 1 on $(IRQ_RTL_DIR): $$verdict"; exit 1; fi; \
	echo "irq-lanes1: PASS, LANES = 1 on $(IRQ_RTL_DIR) holds bit 4 at 0 (proved)"

irq-lanes1-bad:
	@$(call IRQ_PROOF,2,irq_lanes2); \
	case "$$verdict" in trace*) ;; *) echo "irq-lanes1-bad: FAIL, LANES = 2 on $(IRQ_RTL_DIR) gave no trace: $$verdict"; exit 1;; esac; \
	echo "irq-lanes1-bad: PASS, LANES = 2 on $(IRQ_RTL_DIR) sets bit 4 ($$verdict)"

# LANE-1 PORTS WITH ONE LANE
# The top built with LANES = 1 must hold every lane-1 output at 0 from the reset on, while
# CTRL[1] reads 1 and both lanes' inputs carry bursts, and lane 0 must hand over outputs. The
# bench runs in the simulator on the RTL. The bad case builds lane 1 at LANES = 1 as well
# (LANES1_PATCH), which must raise chan1_ready.
LANES1_DIR := $(CHECKS_DIR)/lanes1
LANES1_RUN = $(call SIM_CHECK,lanes1_ports_tb) $(addprefix -I,$(BENCH_INCLUDES)) $(KIT_MODELS) $(1) $(LANES1_BENCH) > $(2) 2>&1
LANES1_LINES := '^(CTRL|lane|chan1_|sym1_|LANES1 PORTS)'

.PHONY: lanes1-ports lanes1-ports-bad

lanes1-ports:
	@mkdir -p $(LANES1_DIR)
	@$(call LANES1_RUN,$(RTL_FILES),$(LANES1_DIR)/lanes1_ports.log); status=$$?; \
	grep -E $(LANES1_LINES) $(LANES1_DIR)/lanes1_ports.log; \
	if [ $$status -ne 0 ] || ! grep -q '^LANES1 PORTS PASS$$' $(LANES1_DIR)/lanes1_ports.log; then \
	    echo "lanes1-ports: FAIL, exit $$status, see $(LANES1_DIR)/lanes1_ports.log"; exit 1; \
	fi; \
	echo "lanes1-ports: PASS, every lane-1 output stays 0 with LANES = 1"

lanes1-ports-bad:
	@rm -rf $(LANES1_DIR)/faulty
	@mkdir -p $(LANES1_DIR)/faulty
	@cp -r rtl $(LANES1_DIR)/faulty/
	@patch -s -p1 -d $(LANES1_DIR)/faulty < $(LANES1_PATCH)
	@$(call LANES1_RUN,$(addprefix $(LANES1_DIR)/faulty/,$(RTL_FILES)),$(LANES1_DIR)/lanes1_ports_bad.log); status=$$?; \
	grep -E $(LANES1_LINES) $(LANES1_DIR)/lanes1_ports_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q '^LANES1 PORTS FAIL$$' $(LANES1_DIR)/lanes1_ports_bad.log \
	    || ! grep -q '^chan1_ready not 0 in ' $(LANES1_DIR)/lanes1_ports_bad.log; then \
	    echo "lanes1-ports-bad: FAIL, expected chan1_ready to rise, got exit $$status"; exit 1; \
	fi; \
	echo "lanes1-ports-bad: PASS, the RTL with $(LANES1_PATCH) fails"
