# BLOCK
# Each block has its own folder under flow/ with a block.mk of its make settings, and its
# own files in signoff/ and constraints/. With one block, DESIGN defaults to it.
BLOCKS := $(patsubst flow/%/block.mk,%,$(wildcard flow/*/block.mk))
ifeq ($(origin DESIGN),undefined)
ifneq ($(words $(BLOCKS)),1)
$(error name the block with DESIGN=, one of: $(BLOCKS))
endif
DESIGN := $(BLOCKS)
endif
include flow/$(DESIGN)/block.mk

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# LOCATIONS
# Each block builds in a folder of its own, so two blocks never rebuild each other's stages.
STAGE_ROOT := build/$(DESIGN)
TECH_DIR := $(STAGE_ROOT)/tech
SYNTH_DIR := $(STAGE_ROOT)/synth
EQ_DIR := $(SYNTH_DIR)/equivalence
SIM_DIR := build/sim
NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
SDC_FUNC := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/$(DESIGN).common.sdc /opt/signoff/sdc.tcl
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# DESIGN DESCRIPTION
COMMA := ,
DESIGN_FIELD = $(shell python3 -c 'import json, sys; value = eval(sys.argv[2], {"d": json.load(open(sys.argv[1]))}); \
    print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) '$(1)')
BENCH_TOP = $(call DESIGN_FIELD,d["bench"]["top"])
BENCH_FILES = $(call DESIGN_FIELD,d["bench"]["files"])
BENCH_INCLUDES = $(call DESIGN_FIELD,d["bench"]["inc"])
BENCH_PERIOD_NS = $(call DESIGN_FIELD,d["clocks"][0]["period_ns"])
CLOCK_PORTS = $(call DESIGN_FIELD,[clock["port"] for clock in d["clocks"]])
RESET_PORTS = $(call DESIGN_FIELD,[reset["port"] for reset in [d["reset"]] + d.get("more_resets"$(COMMA) [])])
RESET_LEVELS = $(call DESIGN_FIELD,[reset["port"] + ("=0" if reset["active"] == "low" else "=1") for reset in [d["reset"]] + d.get("more_resets"$(COMMA) [])])
KIT_MODELS := $(foreach macro,$(MACROS),$(KIT_DIR)/libs.ref/sg13g2_sram/verilog/$(macro).v) \
    $(KIT_DIR)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_DIR)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TEST := test=workload
SEED := 1

.DEFAULT_GOAL := all
include tools/tools.mk

STAMP := scripts/content_stamp.sh
RTL_FILES := $(sort $(call DESIGN_FIELD,d["files"]))

.PHONY: all tech synth floorplan place cts route finish signoff-early clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place

# TECHNOLOGY
TECH_FILES := $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/tracks.tcl
STDCELL_DIR := $(KIT_DIR)/libs.ref/sg13g2_stdcell
SRAM_DIR := $(KIT_DIR)/libs.ref/sg13g2_sram
TECH_INPUTS := flow/tech/make_tech.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(wildcard $(PLATFORM_DIR)/lef/*.lef) \
    $(STDCELL_DIR)/lef/sg13g2_tech.lef $(STDCELL_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach corner,$(CORNERS),$(STDCELL_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef $(wildcard $(SRAM_DIR)/lib/$(macro)_*.lib)) \
    $(KIT_DIR)/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ 'kit $(KIT_DIR) $(MACROS)' $(TECH_INPUTS)

$(TECH_DIR)/tech.tcl: $(TECH_DIR)/inputs.sha256
	tclsh flow/tech/make_tech.tcl $(KIT_DIR) $(PLATFORM_DIR) $(TECH_DIR) $(MACROS)

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/rtl.f: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in rtl/"; exit 1; }
	@$(STAMP) $@ "$$(printf '%s\n' $(RTL_FILES))"

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_DIR)/rtl.f $(TECH_DIR)/tech.tcl FORCE
	@$(STAMP) $@ '$(SYNTH_VERSION) $(TOP) $(PARAMETERS)' $(SYNTH_DIR)/rtl.f $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(TECH_FILES)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) > $(SYNTH_DIR)/$(DESIGN).synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/$(DESIGN).synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/$(DESIGN).synth.log

# LAYOUT STAGES
# Each stage runs flow/stages/STAGE.tcl, which reads the database of the stage before it
# from RESULTS_DIR and saves its own beside it. A stage's stamp holds the flow library,
# the block's settings and the hooks that the stage sources, so a change of one hook
# reruns the flow from that hook's stage.
PNR_STAGES := floorplan place cts route finish
FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl)) flow/$(DESIGN)/setup.tcl
floorplan_HOOKS := floorplan pdn
place_HOOKS := place
cts_HOOKS := clock
route_HOOKS := route
finish_HOOKS := eco finish
floorplan_INPUT := $(NETLIST)
place_INPUT := $(STAGE_ROOT)/floorplan/$(DESIGN).odb
cts_INPUT := $(STAGE_ROOT)/place/$(DESIGN).odb
route_INPUT := $(STAGE_ROOT)/cts/$(DESIGN).odb
finish_INPUT := $(STAGE_ROOT)/route/$(DESIGN).odb

# Placement seed of the layout; a build at another seed is a trial in its own folder.
PLACE_SEED := 1
BLOCK := $(DESIGN)
SDC_FILE := $(SDC_FUNC)
RESULTS_DIR := $(STAGE_ROOT)
export BLOCK NETLIST SDC_FILE SDC_FUNC SDC_SHIFT TECH_DIR RESULTS_DIR THREADS PLACE_SEED

$(PNR_STAGES): %: $(STAGE_ROOT)/%/$(DESIGN).odb

.SECONDEXPANSION:
$(STAGE_ROOT)/%/inputs.sha256: $$($$*_INPUT) $(TECH_DIR)/tech.tcl FORCE
	@$(STAMP) $@ '$(PNR_VERSION) $(THREADS) seed $(PLACE_SEED)' flow/stages/$*.tcl $(FLOW_LIBRARY) $(foreach hook,$($*_HOOKS),flow/$(DESIGN)/$(hook).tcl) \
	    $($*_INPUT) $(SDC_FILES) $(TECH_FILES)

$(STAGE_ROOT)/%/$(DESIGN).odb: $(STAGE_ROOT)/%/inputs.sha256
	$(PNR_RUN) -log $(@D)/$*.log flow/stages/$*.tcl
	@test -f $@ || { echo "flow/stages/$*.tcl wrote no $@"; exit 1; }

# Every stage writes a DEF beside its database for the open tools and sign-off.
$(STAGE_ROOT)/%/$(DESIGN).def: $(STAGE_ROOT)/%/$(DESIGN).odb
	@test -f $@ || { echo "flow/stages/$*.tcl wrote no $@"; exit 1; }

# SIGN-OFF
EARLY_DESIGN ?= $(STAGE_ROOT)/place/$(DESIGN).def

signoff-early: $(EARLY_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DESIGN)

clean:
	rm -rf $(STAGE_ROOT)

include flow/checks.mk
include flow/layout.mk
ifdef ECO
include flow/eco.mk
endif
-include flow/$(DESIGN)/checks.mk

# CONTINUOUS INTEGRATION
# The bench, its coverage and mutants on the RTL; the flow at full size to the routed
# database, held by sign-off's own checks to its constraints, macros, supplies, routing
# and slack; the placed design held to the floorplan; the routed netlist proved against
# the RTL. Items listed in signoff/pending leave the verdict open instead of failed.
# Each part starts as soon as its input exists: the early and floorplan checks on the
# placed design while the flow goes on to finish, then the layout checks and the proof
# side by side. The function group runs beside them all. A failed part stops only the
# parts that need its result. Every make below ci takes THREADS from it, since each
# stage's stamp holds the thread count and a check that named another count would run
# the stages again. Each part writes its wall time, and its start and end counted from
# the start of ci, to $(CI_TIMES) when it ends without error. The sign-off commands stand
# on lines of their own, without $(MAKE), so that make -n only prints them.
CI_OUT := build/signoff/ci
CI_TIMES := $(CI_OUT)/times.txt
CI_PARTS := ci-function ci-ports ci-early ci-floorplan ci-layout ci-equivalence
# A change in metal only adds its bench on the patched copy, the digest check of the
# routed base and the change's stage.
ifdef ECO
CI_PARTS += ci-eco
endif
CI_START = mkdir -p $(CI_OUT) && date +%s > $(CI_OUT)/$@.start
CI_STOP = end=$$(date +%s); start=$$(cat $(CI_OUT)/$@.start); \
    echo "$@: $$((end - start)) s$(if $(CI_ORIGIN), from $$((start - $(CI_ORIGIN))) to $$((end - $(CI_ORIGIN))) s)" >> $(CI_TIMES)

# The flow's own make stamps the stages. The floorplan checks run beside it, so their make
# takes the technology set-up and the placed design as built and stamps nothing, because
# two makes that stamp the same stage at once can break each other's stamp.
CI_BUILT := -o $(TECH_DIR)/tech.tcl -o $(FLOORPLAN_DEF) -o $(PLACED_DEF)

.PHONY: ci ci-place ci-finish $(CI_PARTS)

# Seven job slots let every part start as soon as its input exists.
ci:
	@mkdir -p $(CI_OUT) && rm -f $(CI_TIMES)
	@$(CI_START)
	$(MAKE) --no-print-directory THREADS=$(CI_THREADS) CI_ORIGIN=$$(cat $(CI_OUT)/ci.start) -j 7 -k --output-sync=target $(CI_PARTS)
	@$(CI_STOP)
	@cat $(CI_TIMES)

ci-function:
	@$(CI_START)
	$(CI_PREPARE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/function
	@$(CI_STOP)

# The block's own checks on the RTL's ports at another build parameter, in the simulator.
ci-ports:
	@$(CI_START)
	$(MAKE) --no-print-directory $(CI_PORT_CHECKS)
	@$(CI_STOP)

# FLOW
ci-place:
	@$(CI_START)
	$(MAKE) --no-print-directory place
	@$(CI_STOP)

ci-finish: ci-place
	@$(CI_START)
	$(MAKE) --no-print-directory finish
	@$(CI_STOP)

# CHECKS OF THE PLACED DESIGN
ci-early: ci-place
	@$(CI_START)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(CI_EARLY_JOBS) --out $(CI_OUT)/early
	@$(CI_STOP)

ci-floorplan: ci-place
	@$(CI_START)
	$(MAKE) --no-print-directory $(CI_BUILT) check-floorplan check-floorplan-bad check-feed-points
	@$(CI_STOP)

# CHECKS OF THE ROUTED DESIGN
ci-layout: ci-finish
	@$(CI_START)
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,sdc,constrained,exceptions,slack -j $(CI_THREADS) --out $(CI_OUT)/layout
	@$(CI_STOP)

# THE CHANGE IN METAL ONLY
ci-eco: ci-finish
	@$(CI_START)
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory check-base-digest
	$(MAKE) --no-print-directory $(ECO_DB)
	@$(CI_STOP)

# The routed netlist is proved through the synthesized netlist that the layout started from.
ci-equivalence: ci-finish
	@$(CI_START)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(STAGE_ROOT)/finish/$(DESIGN).v EQ_REMOVED_PORTS=$(SCAN_OUT_PORTS) EQ_DIR=build/equivalence_final
	$(MAKE) --no-print-directory equivalence-bad EQ_NETLIST=$(STAGE_ROOT)/finish/$(DESIGN).v EQ_REMOVED_PORTS=$(SCAN_OUT_PORTS) EQ_DIR=build/equivalence_final
	@$(CI_STOP)
