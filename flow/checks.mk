# PROJECT CHECKS
# The checks judge the layout in the finish folder as it stands and build none of it,
# because a prerequisite there would pull in the stage stamps. make signoff builds it first.
CHECKS_DIR := build/checks
FINISH_DIR := $(STAGE_ROOT)/finish
ROUTED_DB := $(FINISH_DIR)/$(DESIGN).odb
ROUTED_DEF := $(FINISH_DIR)/$(DESIGN).def
ROUTED_NETLIST := $(FINISH_DIR)/$(DESIGN).v
ROUTED_SPEF := $(FINISH_DIR)/$(DESIGN).spef
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_SPEF_DIR := $(SIGNOFF_OUT)/parasitics
SLOW_CORNER := $(filter slow%,$(CORNERS))
TYPICAL_CORNER := $(filter typ%,$(CORNERS))
FAST_CORNER := $(filter fast%,$(CORNERS))
REQUIRE = for file in $(1); do test -s $$file || { echo "$$file is missing"; exit 1; }; done
# Sign-off's parasitics serve only while its layout is the one in the finish folder.
SAME_LAYOUT = test "$$(grep -v '^\#' $(ROUTED_DEF) | sha256sum)" = "$$(grep -v '^\#' $(SIGNOFF_OUT)/layout/final.def | sha256sum)" \
    || { echo "$(SIGNOFF_OUT) holds another layout: run sign-off on this one first"; exit 1; }

.PHONY: signoff scan-shift scan-shift-bad xcheck xcheck-bad correlation correlation-signoff views

# SCAN SHIFT
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CHAINS := $(shell sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' flow/$(DESIGN)/setup.tcl)
STDCELL_MODEL := $(KIT_DIR)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_MODELS := $(filter-out $(STDCELL_MODEL),$(KIT_MODELS)) $(SCAN_DIR)/sg13g2_stdcell_unit_delay.v
SCAN_TRACE = python3 scripts/scan_shift.py trace --def $(ROUTED_DEF) --chains $(SCAN_CHAINS) \
    --table $(SCAN_DIR)/chains.tsv --include $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/trace.log \
    || { cat $(SCAN_DIR)/trace.log; exit 1; }; tail -1 $(SCAN_DIR)/trace.log
SCAN_RUN = $(call SIM_CHECK,scan_shift_tb) -I$(SCAN_DIR) $(SCAN_MODELS) $(1) $(SCAN_BENCH) > $(2) 2>&1

# Storage cells get 1 ns on their outputs. The clock tree has no delay in this simulation,
# so a flop clocked a few events late could otherwise take its neighbour's new value.
$(SCAN_DIR)/sg13g2_stdcell_unit_delay.v: $(STDCELL_MODEL)
	@mkdir -p $(@D)
	sed -E 's/\<buf \((Q|Q_N), /buf #1 (\1, /' $< > $@

scan-shift: $(SCAN_DIR)/sg13g2_stdcell_unit_delay.v
	@$(call REQUIRE,$(ROUTED_DEF) $(ROUTED_NETLIST))
	@$(SCAN_TRACE)
	@$(call SCAN_RUN,$(ROUTED_NETLIST),$(SCAN_DIR)/scan_shift.log); status=$$?; \
	grep -E '^(chain |SCAN SHIFT)' $(SCAN_DIR)/scan_shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS$$' $(SCAN_DIR)/scan_shift.log; then \
	    echo "scan-shift: FAIL, see $(SCAN_DIR)/scan_shift.log"; exit 1; \
	fi

# A copy of the netlist with one chain cut must fail on that chain alone.
scan-shift-bad: $(SCAN_DIR)/sg13g2_stdcell_unit_delay.v
	@$(call REQUIRE,$(ROUTED_DEF) $(ROUTED_NETLIST))
	@$(SCAN_TRACE)
	@mkdir -p $(SCAN_DIR)/broken
	@python3 scripts/scan_shift.py break --netlist $(ROUTED_NETLIST) --table $(SCAN_DIR)/chains.tsv \
	    --chain $(SCAN_BROKEN_CHAIN) --output $(SCAN_DIR)/broken/$(DESIGN).v
	@$(call SCAN_RUN,$(SCAN_DIR)/broken/$(DESIGN).v,$(SCAN_DIR)/scan_shift_bad.log); status=$$?; \
	failed=$$(awk '/^chain .* wrong$$/ && $$(NF-1) != 0 { sub(":", "", $$2); print $$2 }' $(SCAN_DIR)/scan_shift_bad.log | tr '\n' ' '); \
	grep -E '^SCAN SHIFT' $(SCAN_DIR)/scan_shift_bad.log; \
	if [ $$status -eq 0 ] || [ "$$failed" != "$(SCAN_BROKEN_CHAIN) " ]; then \
	    echo "scan-shift-bad: expected a failure of chain $(SCAN_BROKEN_CHAIN) alone, got exit $$status and chains $$failed"; exit 1; \
	fi; \
	echo "scan-shift-bad: the cut netlist fails on chain $(SCAN_BROKEN_CHAIN) alone"

# FOUR-STATE RESET CHECK
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_RUN = $(call SIM_CHECK,xcheck_tb) $(KIT_MODELS) $(1) $(XCHECK_BENCH) > $(2) 2>&1
XCHECK_LINES := '^(readies|XCHECK|.* unknown in )'

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(call XCHECK_RUN,$(RTL_FILES),$(XCHECK_DIR)/xcheck.log); status=$$?; \
	grep -E $(XCHECK_LINES) $(XCHECK_DIR)/xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/xcheck.log; then \
	    echo "xcheck: FAIL, see $(XCHECK_DIR)/xcheck.log"; exit 1; \
	fi

# A copy of the RTL with XCHECK_PATCH applied must leave the readies unknown.
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/faulty
	@mkdir -p $(XCHECK_DIR)/faulty
	@cp -r rtl $(XCHECK_DIR)/faulty/
	@patch -s -p1 -d $(XCHECK_DIR)/faulty < $(XCHECK_PATCH)
	@$(call XCHECK_RUN,$(addprefix $(XCHECK_DIR)/faulty/,$(RTL_FILES)),$(XCHECK_DIR)/xcheck_bad.log); status=$$?; \
	grep -E $(XCHECK_LINES) $(XCHECK_DIR)/xcheck_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q '^XCHECK FAIL$$' $(XCHECK_DIR)/xcheck_bad.log \
	    || ! grep -q 'never all rose' $(XCHECK_DIR)/xcheck_bad.log; then \
	    echo "xcheck-bad: expected the readies to stay unknown, got exit $$status"; exit 1; \
	fi; \
	echo "xcheck-bad: the faulty RTL fails"

# CORRELATION
# Layers and stages against the flow's own extraction, then against sign-off's.
CORRELATION_DIR := $(CHECKS_DIR)/correlation
CORRELATION_STAGES := cts
CORRELATE_LAYERS = LAYOUT_DB=$(ROUTED_DB) RC_FILE=$(TECH_DIR)/rc.tcl TECH_FILE=$(TECH_DIR)/tech.tcl SPEF_FILE=$(1) \
    REPORT_FILE=$(CORRELATION_DIR)/$(2).rpt $(PNR_RUN) scripts/correlate_layers.tcl > $(CORRELATION_DIR)/$(2).log 2>&1 || status=1; \
    sed -n '/^layer /,$$p' $(CORRELATION_DIR)/$(2).rpt
CORRELATE_STAGES = CORRELATE_ROLE=routed ENDPOINT_FILE=$(CORRELATION_DIR)/$(1)_endpoints.tsv SPEF_SLOW=$(2) SPEF_FAST=$(3) \
    $(PNR_RUN) scripts/correlate_stages.tcl > $(CORRELATION_DIR)/$(1)_endpoints.log 2>&1 \
    || { tail -5 $(CORRELATION_DIR)/$(1)_endpoints.log; exit 1; }; \
    for stage in $(CORRELATION_STAGES); do \
        CORRELATE_ROLE=$$stage ENDPOINT_FILE=$(CORRELATION_DIR)/$(1)_endpoints.tsv REPORT_FILE=$(CORRELATION_DIR)/$${stage}_$(1).rpt \
        $(PNR_RUN) scripts/correlate_stages.tcl > $(CORRELATION_DIR)/$${stage}_$(1).log 2>&1 || status=1; \
        echo "$$stage estimate against $(1) timing:"; \
        tail -n +4 $(CORRELATION_DIR)/$${stage}_$(1).rpt || status=1; \
    done

# The layer figures against the router's own extraction are printed and not judged.
# Its engine counts the cells' Metal1 under a wire, which sign-off's does not, so the
# layers are judged against sign-off's extraction alone, in correlation-signoff. A
# layer report without a verdict line still fails, since the script did not finish.
correlation:
	@$(call REQUIRE,$(ROUTED_DB) $(ROUTED_SPEF) $(TECH_DIR)/rc.tcl)
	@mkdir -p $(CORRELATION_DIR)
	@rm -f $(CORRELATION_DIR)/layers.rpt
	@status=0; \
	$(call CORRELATE_LAYERS,$(ROUTED_SPEF),layers); \
	status=0; grep -q -E '^(PASS|FAIL) layers' $(CORRELATION_DIR)/layers.rpt 2>/dev/null \
	    || { echo "layers: no verdict in $(CORRELATION_DIR)/layers.rpt"; status=1; }; \
	echo "layers against the router's extraction: printed only"; \
	$(call CORRELATE_STAGES,routed,$(ROUTED_SPEF),$(ROUTED_SPEF)); \
	exit $$status

correlation-signoff:
	@$(call REQUIRE,$(ROUTED_DB) $(TECH_DIR)/rc.tcl $(foreach corner,$(CORNERS),$(SIGNOFF_SPEF_DIR)/$(corner).spef))
	@$(SAME_LAYOUT)
	@mkdir -p $(CORRELATION_DIR)
	@status=0; \
	$(call CORRELATE_LAYERS,$(SIGNOFF_SPEF_DIR)/$(TYPICAL_CORNER).spef,layers_signoff); \
	$(call CORRELATE_STAGES,signoff,$(SIGNOFF_SPEF_DIR)/$(SLOW_CORNER).spef,$(SIGNOFF_SPEF_DIR)/$(FAST_CORNER).spef); \
	exit $$status

# HAND-OFF VIEWS
# The abstract and the timing models come from the routed database and from OpenROAD's
# extraction of the routed DEF, the one that sign-off makes, so that make signoff builds
# them before sign-off holds them against the committed copies in views/. The rest of the views, the SPEF copies among them, come from
# sign-off's run of this layout and are made after it. The tool's own header line gives
# way to the line that names the generator, which the committed copies carry too.
VIEWS_DIR := build/views
COMMITTED_VIEWS_DIR := views
VIEW_SDC_DIR := $(CHECKS_DIR)/views
VIEW_SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/$(DESIGN).common.sdc
VIEW_MODELS := $(DESIGN).lef $(foreach corner,$(CORNERS),$(DESIGN)_$(corner).lib)
VIEW_LAYOUT := $(VIEWS_DIR)/layout.sha256
VIEW_SPEF := $(VIEW_SDC_DIR)/extraction.spef
LAYOUT_HASH = grep -v '^\#' $(ROUTED_DEF) | sha256sum
SAME_MODELS = test -s $(VIEW_LAYOUT) && test "$$(cat $(VIEW_LAYOUT))" = "$$($(LAYOUT_HASH))" \
    || { echo "$(VIEWS_DIR) holds no models of this layout: make views-models first"; exit 1; }
VIEW_GENERATOR = Generated by make views-models (flow/stages/views.tcl) from $(1); do not edit.
LABEL_VIEW = sed -i -e '1i $(2)' -e '1{/generated-by:/d}' $(1)

.PHONY: views-models views-update

views-models:
	@$(call REQUIRE,$(ROUTED_DB) $(ROUTED_DEF))
	@rm -f $(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS)) $(VIEW_LAYOUT)
	@mkdir -p $(VIEWS_DIR) $(VIEW_SDC_DIR)
	for sdc in $(VIEW_SDC_FILES); do sed '/^set_driving_cell/d' $$sdc > $(VIEW_SDC_DIR)/$$(basename $$sdc); done
	VIEW=abstract VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/stages/views.tcl > $(VIEW_SDC_DIR)/abstract.log 2>&1 \
	    || { tail -5 $(VIEW_SDC_DIR)/abstract.log; exit 1; }
	@$(call LABEL_VIEW,$(VIEWS_DIR)/$(DESIGN).lef,# $(call VIEW_GENERATOR,the routed database))
	@rm -f $(VIEW_SPEF)
	EXTRACT_DEF=$(ROUTED_DEF) EXTRACT_SPEF=$(VIEW_SPEF) $(OPENROAD_RUN) -threads $(THREADS) flow/stages/views_extract.tcl \
	    > $(VIEW_SDC_DIR)/extraction.log 2>&1 || { tail -5 $(VIEW_SDC_DIR)/extraction.log; exit 1; }
	@$(call REQUIRE,$(VIEW_SPEF))
	for corner in $(CORNERS); do \
	    VIEW=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC_DIR)/$(notdir $(SDC_FUNC)) VIEW_SPEF=$(VIEW_SPEF) \
	        $(PNR_RUN) flow/stages/views.tcl > $(VIEW_SDC_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(VIEW_SDC_DIR)/$$corner.log; exit 1; }; \
	    $(call LABEL_VIEW,$(VIEWS_DIR)/$(DESIGN)_$$corner.lib,/* $(call VIEW_GENERATOR,the routed database and the extraction of its DEF by OpenROAD) */); \
	done
	@$(call REQUIRE,$(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS)))
	@$(LAYOUT_HASH) > $(VIEW_LAYOUT)
	@ls $(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS))

# Renews the committed models from the built ones, for a new layout.
views-update:
	@$(call REQUIRE,$(ROUTED_DEF) $(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS)))
	@$(SAME_MODELS)
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS)) $(COMMITTED_VIEWS_DIR)/

views:
	@$(call REQUIRE,$(ROUTED_DB) $(ROUTED_NETLIST) $(FINISH_DIR)/$(DESIGN)_power.v $(FINISH_DIR)/$(DESIGN).gds \
	    $(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS)) $(foreach corner,$(CORNERS),$(SIGNOFF_SPEF_DIR)/$(corner).spef))
	@$(SAME_LAYOUT)
	@$(SAME_MODELS)
	cp $(FINISH_DIR)/$(DESIGN).gds $(ROUTED_NETLIST) $(FINISH_DIR)/$(DESIGN)_power.v $(VIEW_SDC_FILES) $(VIEWS_DIR)/
	for corner in $(CORNERS); do cp $(SIGNOFF_SPEF_DIR)/$$corner.spef $(VIEWS_DIR)/$(DESIGN)_$$corner.spef; done
	@ls $(VIEWS_DIR)

# The LEF against the netlists and the pin plan of the layout settings, and each corner's
# model against the functional SDC's port budgets. The budgets count from each clock's
# mean arrival at its registers, which sign-off's timing of this layout lists per corner.
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views_check
VIEW_LIB = $(VIEWS_DIR)/$(DESIGN)_$(1).lib
VIEW_CHECK_INPUTS = $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_power.v \
    $(VIEWS_DIR)/$(notdir $(SDC_FUNC)) $(foreach corner,$(CORNERS),$(call VIEW_LIB,$(corner)) $(SIGNOFF_OUT)/timing/func/$(corner)/sta.tsv)
VIEWS_CHECK = python3 scripts/check_views.py --design $(DESIGN) --lef $(1) --netlist $(VIEWS_DIR)/$(DESIGN).v \
    --power-netlist $(VIEWS_DIR)/$(DESIGN)_power.v --setup flow/$(DESIGN)/setup.tcl --sdc $(VIEWS_DIR)/$(notdir $(SDC_FUNC)) \
    $(foreach corner,$(CORNERS),--liberty $(corner)=$(if $(filter $(corner),$(3)),$(2),$(call VIEW_LIB,$(corner))) \
        --clock-sinks $(corner)=$(SIGNOFF_OUT)/timing/func/$(corner)/sta.tsv) \
    --slew $(VIEWS_SLEW_NS) --untimed '$(VIEWS_UNTIMED_PORTS)'
# The views must hold this layout's netlist, since the clock arrivals come from sign-off's run on it.
SAME_VIEWS = cmp -s $(VIEWS_DIR)/$(DESIGN).v $(ROUTED_NETLIST) || { echo "$(VIEWS_DIR) holds another layout: make views first"; exit 1; }

.PHONY: views-check views-check-bad

views-check:
	@$(call REQUIRE,$(ROUTED_NETLIST) $(VIEW_CHECK_INPUTS))
	@$(SAME_LAYOUT)
	@$(SAME_MODELS)
	@$(SAME_VIEWS)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call VIEWS_CHECK,$(VIEWS_DIR)/$(DESIGN).lef) > $(VIEWS_CHECK_DIR)/views_check.log 2>&1; status=$$?; \
	cat $(VIEWS_CHECK_DIR)/views_check.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(VIEWS_CHECK_DIR)/views_check.log)" != "VIEWS CHECK PASS" ]; then \
	    echo "views-check: FAIL, see $(VIEWS_CHECK_DIR)/views_check.log"; exit 1; \
	fi

# VIEWS_BAD_GENERATOR mirrors VIEWS_BAD_PIN onto the opposite edge of a LEF copy and drops
# the clock-to-output arcs of VIEWS_BAD_OUTPUT from a copy of one corner's model. The
# check must fail on these two items and on nothing else.
views-check-bad:
	@$(call REQUIRE,$(ROUTED_NETLIST) $(VIEW_CHECK_INPUTS))
	@$(SAME_LAYOUT)
	@$(SAME_MODELS)
	@$(SAME_VIEWS)
	@mkdir -p $(VIEWS_CHECK_DIR)/broken
	@python3 $(VIEWS_BAD_GENERATOR) $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_CHECK_DIR)/broken/$(DESIGN).lef $(VIEWS_BAD_PIN) \
	    $(call VIEW_LIB,$(VIEWS_BAD_CORNER)) $(VIEWS_CHECK_DIR)/broken/$(DESIGN)_$(VIEWS_BAD_CORNER).lib $(VIEWS_BAD_OUTPUT)
	@$(call VIEWS_CHECK,$(VIEWS_CHECK_DIR)/broken/$(DESIGN).lef,$(VIEWS_CHECK_DIR)/broken/$(DESIGN)_$(VIEWS_BAD_CORNER).lib,$(VIEWS_BAD_CORNER)) \
	    > $(VIEWS_CHECK_DIR)/views_check_bad.log 2>&1; status=$$?; \
	grep -E '^(FAIL|VIEWS CHECK)' $(VIEWS_CHECK_DIR)/views_check_bad.log; \
	failed=$$(grep -c '^FAIL ' $(VIEWS_CHECK_DIR)/views_check_bad.log); \
	if [ $$status -ne 1 ] || [ $$failed -ne 2 ] \
	    || ! grep -q -F 'FAIL lef: $(VIEWS_BAD_PIN) (' $(VIEWS_CHECK_DIR)/views_check_bad.log \
	    || ! grep -q -F 'FAIL liberty $(VIEWS_BAD_CORNER): $(VIEWS_BAD_OUTPUT) output has' $(VIEWS_CHECK_DIR)/views_check_bad.log; then \
	    echo "views-check-bad: expected failures of $(VIEWS_BAD_PIN) and $(VIEWS_BAD_OUTPUT) alone, got exit $$status and $$failed failures"; exit 1; \
	fi; \
	echo "views-check-bad: the broken views fail on pin $(VIEWS_BAD_PIN) and output $(VIEWS_BAD_OUTPUT) alone"

# VIEWS AGAINST FLAT TIMING
# A top of our own puts a far-end register on every timed port of the block, clocked at
# the mean arrival of the block's registers and with the budgets of the locked limits as
# its clock-to-output and setup. The top is timed flat, on the routed netlist with
# sign-off's SPEF of each corner, and on the built model of that corner, and the slack of
# every port, check and clock must agree within VIEWS_TIMING_BOUND_NS.
SIGNOFF_LIMITS := signoff/$(DESIGN).limits.toml
VIEWS_TIMING_DIR := $(CHECKS_DIR)/views_timing
VIEWS_TIMING_BAD_DIR := $(CHECKS_DIR)/views_timing_bad
VIEWS_TIMING_INPUTS := $(ROUTED_NETLIST) $(SIGNOFF_LIMITS) $(SDC_FUNC) $(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS)) \
    $(foreach corner,$(CORNERS),$(SIGNOFF_SPEF_DIR)/$(corner).spef $(SIGNOFF_OUT)/timing/func/$(corner)/sta.tsv)
VIEWS_TIMING_TOP = python3 scripts/views_timing.py top --design $(DESIGN) --netlist $(ROUTED_NETLIST) --limits $(SIGNOFF_LIMITS) \
    --sdc $(SDC_FUNC) --derate-sdc constraints/$(DESIGN).common.sdc --out $(1) \
    $(foreach item,$(VIEWS_TIMING_PORT_CLOCKS),--port-clock '$(item)') \
    $(foreach corner,$(CORNERS),--clock-sinks $(corner)=$(SIGNOFF_OUT)/timing/func/$(corner)/sta.tsv)
VIEWS_TIMING_RUN = VIEWS_TIMING_VIEW=$(2) VIEWS_TIMING_CORNER=$(3) VIEWS_TIMING_LIBERTY=$(4) VIEWS_TIMING_OUTPUT=$(1)/$(2)_$(3).tsv \
    VIEWS_TIMING_DIR=$(1) VIEWS_TIMING_NETLIST=$(ROUTED_NETLIST) VIEWS_TIMING_SPEF=$(SIGNOFF_SPEF_DIR)/$(3).spef \
    $(PNR_RUN) scripts/views_timing.tcl > $(1)/$(2)_$(3).log 2>&1 || { tail -5 $(1)/$(2)_$(3).log; exit 1; }
VIEWS_TIMING_COMPARE = python3 scripts/views_timing.py compare --ports $(1)/ports.tsv --bound $(VIEWS_TIMING_BOUND_NS) \
    $(foreach group,$(VIEWS_TIMING_GROUPS),--group '$(group)') $(2) > $(1)/compare.log 2>&1

.PHONY: views-timing views-timing-bad

views-timing:
	@$(call REQUIRE,$(VIEWS_TIMING_INPUTS))
	@$(SAME_LAYOUT)
	@$(SAME_MODELS)
	@rm -rf $(VIEWS_TIMING_DIR)
	@$(call VIEWS_TIMING_TOP,$(VIEWS_TIMING_DIR))
	@for corner in $(CORNERS); do \
	    $(call VIEWS_TIMING_RUN,$(VIEWS_TIMING_DIR),flat,$$corner,); \
	    $(call VIEWS_TIMING_RUN,$(VIEWS_TIMING_DIR),abstract,$$corner,$(VIEWS_DIR)/$(DESIGN)_$$corner.lib); \
	done
	@$(call VIEWS_TIMING_COMPARE,$(VIEWS_TIMING_DIR),$(foreach corner,$(CORNERS),\
	    --corner $(corner)=$(VIEWS_TIMING_DIR)/flat_$(corner).tsv$(COMMA)$(VIEWS_TIMING_DIR)/abstract_$(corner).tsv)); status=$$?; \
	cat $(VIEWS_TIMING_DIR)/compare.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(VIEWS_TIMING_DIR)/compare.log)" != "VIEWS TIMING PASS" ]; then \
	    echo "views-timing: FAIL, see $(VIEWS_TIMING_DIR)/compare.log"; exit 1; \
	fi

# A copy of one corner's model with the setup arcs of VIEWS_TIMING_BAD_PORT moved by
# VIEWS_TIMING_BAD_NS must fail on that port's setup, and on nothing that the built
# models do not already fail on in views-timing.
VIEWS_TIMING_BAD_MODEL := $(VIEWS_TIMING_BAD_DIR)/$(DESIGN)_$(VIEWS_TIMING_BAD_CORNER).lib

views-timing-bad:
	@$(call REQUIRE,$(VIEWS_TIMING_INPUTS) $(VIEWS_TIMING_DIR)/compare.log)
	@$(SAME_LAYOUT)
	@$(SAME_MODELS)
	@rm -rf $(VIEWS_TIMING_BAD_DIR)
	@$(call VIEWS_TIMING_TOP,$(VIEWS_TIMING_BAD_DIR)) > /dev/null
	@python3 $(VIEWS_TIMING_BAD_GENERATOR) $(VIEWS_DIR)/$(DESIGN)_$(VIEWS_TIMING_BAD_CORNER).lib $(VIEWS_TIMING_BAD_MODEL) \
	    $(VIEWS_TIMING_BAD_PORT) $(VIEWS_TIMING_BAD_NS)
	@$(call VIEWS_TIMING_RUN,$(VIEWS_TIMING_BAD_DIR),flat,$(VIEWS_TIMING_BAD_CORNER),)
	@$(call VIEWS_TIMING_RUN,$(VIEWS_TIMING_BAD_DIR),abstract,$(VIEWS_TIMING_BAD_CORNER),$(VIEWS_TIMING_BAD_MODEL))
	@$(call VIEWS_TIMING_COMPARE,$(VIEWS_TIMING_BAD_DIR),--corner $(VIEWS_TIMING_BAD_CORNER)=$(VIEWS_TIMING_BAD_DIR)/flat_$(VIEWS_TIMING_BAD_CORNER).tsv$(COMMA)$(VIEWS_TIMING_BAD_DIR)/abstract_$(VIEWS_TIMING_BAD_CORNER).tsv); status=$$?; \
	grep -E '^(FAIL|VIEWS TIMING)' $(VIEWS_TIMING_BAD_DIR)/compare.log; \
	grep '^FAIL ' $(VIEWS_TIMING_DIR)/compare.log > $(VIEWS_TIMING_BAD_DIR)/built_failures.txt; \
	failed=$$(grep '^FAIL ' $(VIEWS_TIMING_BAD_DIR)/compare.log | grep -c -v -x -F -f $(VIEWS_TIMING_BAD_DIR)/built_failures.txt); \
	if [ $$status -ne 1 ] || [ $$failed -ne 1 ] \
	    || ! grep -q -F 'FAIL $(VIEWS_TIMING_BAD_CORNER): $(VIEWS_TIMING_BAD_PORT) setup from ' $(VIEWS_TIMING_BAD_DIR)/compare.log; then \
	    echo "views-timing-bad: expected one new failure, the setup of $(VIEWS_TIMING_BAD_PORT), got exit $$status and $$failed new failures"; exit 1; \
	fi; \
	echo "views-timing-bad: the spoiled model fails on the setup of $(VIEWS_TIMING_BAD_PORT) and on nothing new"

# SIGN-OFF
# Builds the level to GDS and the models that sign-off compares with the committed ones,
# then runs sign-off and every project check. A failure stops none of the later steps, so
# that one run shows all that is left. A check whose name stands as a row of
# signoff/pending is a listed miss, printed as such, which leaves the verdict open as
# sign-off's own pending rows do. The sign-off command stands on a line of its own,
# without $(MAKE), so that make -n only prints it.
SIGNOFF_STATUS := $(CHECKS_DIR)/signoff.status
PENDING := signoff/pending

signoff:
	$(MAKE) --no-print-directory finish
	@mkdir -p $(CHECKS_DIR)
	@echo 0 > $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory views-models || echo 1 > $(SIGNOFF_STATUS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || echo 1 > $(SIGNOFF_STATUS)
	@passed=0; listed=0; failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    elif grep -q "^$$check[[:space:]]" $(PENDING) 2>/dev/null; then \
	        echo "$$check: FAIL, listed in $(PENDING)"; listed=$$((listed + 1)); \
	    else \
	        echo "$$check: FAIL"; failed=$$((failed + 1)); echo 1 > $(SIGNOFF_STATUS); \
	    fi; \
	done; \
	echo "project checks: $$passed passed, $$listed listed misses, $$failed failed"
	$(if $(ECO),$(MAKE) --no-print-directory eco-signoff || echo 1 > $(SIGNOFF_STATUS))
	@exit $$(cat $(SIGNOFF_STATUS))
