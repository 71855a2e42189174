# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)
SYNTH_SCRIPT := tools/synth.tcl
# The notes of the log that give the estimated slack and the proof of the mapped netlist.
SYNTH_SUMMARY := grep -E 'FLOW-04[0-2]|PROOF-001'
# Argument: the folder of the run, which holds its file list rtl.f.
SYNTH_RUN_IN = SYNTH_UNTIMED_PORTS='$(RESET_PORTS)' $(SYNTH) $(SYNTH_SCRIPT) $(1)/rtl.f $(TECH_DIR) $(SDC_FUNC) $(1) $(TOP) '$(PARAMETERS)'
SYNTH_RUN = $(call SYNTH_RUN_IN,$(SYNTH_DIR))

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl.
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>&1 | head -1)
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# SIMULATION
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>&1 | head -1)
SIM_RUN = $(SIM) sim --threads $(THREADS)
# The project's own checks run with every specify block off. They have no delays, so the
# timing checks of the cells and SRAMs would only report races of the simulation.
SIM_CHECK = $(SIM_RUN) -nospecify --top $(1)

# EQUIVALENCE
EQ := eqcheck
EQ_VERSION := $(shell $(EQ) --version 2>&1 | head -1)
EQ_SCRIPT := tools/eqcheck.sh
# A netlist after scan stitching needs EQ_REMOVED_PORTS=scan_out. A layout netlist is
# proved through the synthesized netlist that the layout started from (EQ_SYNTH_NETLIST).
EQ_NETLIST ?= $(NETLIST)
EQ_SYNTH_NETLIST ?= $(NETLIST)
EQ_REMOVED_PORTS ?=
# A netlist of an older run is proved with that run's RTL list and stages.
EQ_RTL_LIST ?= $(SYNTH_DIR)/rtl.f
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_PROOF = EQ_CLOCKS='$(CLOCK_PORTS)' EQ_RESETS='$(RESET_LEVELS)' EQ_CONSTANTS='$(SCAN_ENABLE)=0' EQ_REMOVED_CELLS='$(SPARE_CELLS)' $(EQ_SCRIPT) $(1) $(EQ_RTL_LIST) $(EQ_STAGES) $(TECH_DIR) $(2) $(TOP) '$(PARAMETERS)' '$(EQ_REMOVED_PORTS)' $(EQ_SYNTH_NETLIST)
EQ_RUN = $(call EQ_PROOF,$(EQ_NETLIST),$(EQ_DIR))
EQ_BAD_DIR = $(EQ_DIR)_bad
# A changed copy of the RTL against the RTL, each given as a list of files, at the top's
# ports from reset. Arguments: golden list, candidate list, working folder.
EQ_RTL_SCRIPT := tools/eqcheck_rtl.sh
EQ_RTL_PROOF = EQ_CLOCKS='$(CLOCK_PORTS)' EQ_RESETS='$(RESET_LEVELS)' EQ_CONSTANTS='$(SCAN_ENABLE)=0' EQ_THREADS=$(THREADS) \
    $(EQ_RTL_SCRIPT) $(1) $(2) $(TECH_DIR) $(3) $(TOP) '$(PARAMETERS)'

# Registers without a reset that the two designs pair power up alike in both, for jobs that
# compare a changed copy of the RTL with the RTL.
EQ_POWERUP_ALIKE := EQ_UNSET=coupled

# The last verdict line of a log, and the exit code that it states. A target compares the two, so
# that a script that stopped before the checker answered is never taken for its answer.
EQ_VERDICT = grep -h -o 'Verdict: .*' $(1) | tail -1
EQ_STATED_EXIT = sed -n 's/.*Verdict: [A-Z-]* (exit \([0-9]\)).*/\1/p' $(1) | tail -1

# RULES
.PHONY: tool-versions equivalence equivalence-bad sim

tool-versions:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQ); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    $$tool --version 2>&1 | head -1; \
	done

# A netlist is proved against the RTL with the stages of the synthesis run it came from.
equivalence: $(EQ_NETLIST)
	$(EQ_RUN) > $(EQ_DIR).log 2>&1 || { tail -5 $(EQ_DIR).log; exit 1; }
	@grep Verdict $(EQ_DIR).log

# A copy of the netlist with one gate changed must fail. A difference behind a gate copy
# ends as no answer (exit 2), which counts only when the checker names the changed gate
# as a suspect, or names a register that the gate feeds as a point that differs. The
# suspect line came on two of three runs of the case on the release layout, the differing
# register on all three.
equivalence-bad: $(EQ_NETLIST)
	@mkdir -p $(dir $(EQ_BAD_DIR))
	@python3 $(EQ_BAD_GENERATOR) $(EQ_NETLIST) $(EQ_BAD_DIR).v > $(EQ_BAD_DIR).gate && cat $(EQ_BAD_DIR).gate
	@gate=$$(awk 'NR == 1 { print $$2 }' $(EQ_BAD_DIR).gate); \
	$(call EQ_PROOF,$(EQ_BAD_DIR).v,$(EQ_BAD_DIR)) > $(EQ_BAD_DIR).log 2>&1; status=$$?; \
	grep Verdict $(EQ_BAD_DIR).log; grep -F "diagnosis: suspect: $$gate " $(EQ_BAD_DIR).log; \
	named=no; grep -q -F "diagnosis: suspect: $$gate " $(EQ_BAD_DIR).log && named=yes; \
	for register in $$(sed -n 's/^registers it feeds: //p' $(EQ_BAD_DIR).gate); do \
	    grep -q -F "Verdict: INCONCLUSIVE (exit 2): unmatched-registers $$register:data differs" $(EQ_BAD_DIR).log && named=yes; \
	done; \
	if [ $$status -ne 1 ] && { [ $$status -ne 2 ] || [ $$named = no ]; }; then \
	    echo "equivalence-bad: expected a difference at $$gate, got exit $$status"; exit 1; \
	fi; \
	echo "equivalence-bad: the changed netlist fails (exit $$status) at $$gate"

# One bench run on the RTL, as sign-off runs it: TEST picks the plusargs and SEED the draw.
# The run passes only when its last line is BENCH PASS.
SIM_LOG = $(SIM_DIR)/$(subst =,_,$(TEST)).log

sim:
	@mkdir -p $(SIM_DIR)
	$(SIM_RUN) --top $(BENCH_TOP) --seed $(SEED) -DFUNCTIONAL $(addprefix -I,$(BENCH_INCLUDES)) \
	    $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) +$(TEST) +period_ns=$(BENCH_PERIOD_NS) > $(SIM_LOG) 2>&1 || true
	@tail -1 $(SIM_LOG) | grep -q '^BENCH PASS' || { tail -5 $(SIM_LOG); exit 1; }
	@echo "$(TEST): BENCH PASS"
