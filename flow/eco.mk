# METAL-ONLY ECO
# A change after the all-layer release starts from a copy of the sources with the patches
# of eco/ECO applied, so that the frozen sources still build the release. Synthesis of the
# copy gives the reference netlist, and the bench runs on the copy. The layout change is
# a stage of its own on the release's routed database, which must first match the
# committed digest. The change's checks run with the folders below in place of the
# release's, and its sign-off has a configuration of its own.
ECO_ROOT := build/$(DESIGN)_$(ECO)
ECO_SRC := $(ECO_ROOT)/src
ECO_DESIGN := $(ECO_ROOT)/design.json
ECO_SYNTH_DIR := $(ECO_ROOT)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).synth.v
ECO_FINISH_DIR := $(ECO_ROOT)/finish
ECO_DB := $(ECO_FINISH_DIR)/$(DESIGN).odb
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(ECO)
ECO_CHECKS_DIR := $(CHECKS_DIR)/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/* model/* tb/*)) design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TESTS = $(call DESIGN_FIELD,[run[1:] for run in d["bench"]["plusargs"]])
ECO_STATUS := $(ECO_CHECKS_DIR)/signoff.status
ECO_OVERRIDES = FINISH_DIR=$(ECO_FINISH_DIR) RESULTS_DIR=$(ECO_ROOT) VIEWS_DIR=$(ECO_ROOT)/views \
    COMMITTED_VIEWS_DIR=views/$(ECO) CHECKS_DIR=$(ECO_CHECKS_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
    SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_LIMITS=signoff/$(DESIGN)_$(ECO).limits.toml DESIGN_JSON=$(ECO_DESIGN) \
    $(ECO_CHECK_SETTINGS)

.PHONY: eco-source eco-synth eco-bench eco-layout eco-views-models eco-views-update eco-signoff eco-picture \
    eco-views-compare

# SOURCES
# The copy's design.json names the copy's files, so that sign-off and the bench read them.
eco-source: $(ECO_DESIGN)

$(ECO_ROOT)/source.sha256: FORCE
	@$(STAMP) $@ 'eco $(ECO)' $(ECO_PATCHES) $(ECO_SOURCES)

$(ECO_DESIGN): $(ECO_ROOT)/source.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco/$(ECO) holds no patches"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); top = sys.argv[1] + "/"; \
	    d["files"] = [top + f for f in d["files"]]; d["model"] = top + d["model"]; \
	    d["bench"]["files"] = [top + f for f in d["bench"]["files"]]; d["bench"]["inc"] = [top + f for f in d["bench"]["inc"]]; \
	    json.dump(d, sys.stdout, indent=2)' $(ECO_SRC) > $@

# REFERENCE NETLIST
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/rtl.f: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ "$$(printf '%s\n' $(ECO_RTL_FILES))"

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SYNTH_DIR)/rtl.f $(TECH_DIR)/tech.tcl FORCE
	@$(STAMP) $@ '$(SYNTH_VERSION) $(TOP) $(PARAMETERS)' $(ECO_SYNTH_DIR)/rtl.f $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(TECH_FILES)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call SYNTH_RUN_IN,$(ECO_SYNTH_DIR)) > $(ECO_SYNTH_DIR)/$(DESIGN).synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/$(DESIGN).synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/$(DESIGN).synth.log

# BENCH ON THE COPY
eco-bench: $(ECO_DESIGN)
	@for test in $(ECO_TESTS); do \
	    $(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO_DESIGN) SIM_DIR=$(ECO_ROOT)/sim TEST="$$test" || exit 1; \
	done

# LAYOUT
# The stage reads the release's routed database, which the digest check holds to the
# release, so the digest stands for it in the stamp.
ECO_LAYOUT_INPUTS = flow/stages/metal_eco.tcl $(FLOW_LIBRARY) $(sort $(wildcard flow/lib/eco/*.tcl)) \
    flow/$(DESIGN)/spares.tcl flow/$(DESIGN)/$(ECO).tcl flow/$(DESIGN)/finish.tcl \
    $(BASE_DIGEST) $(SDC_FILES) $(TECH_FILES)

$(ECO_FINISH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ '$(PNR_VERSION) $(THREADS) $(ECO)' $(ECO_LAYOUT_INPUTS)

$(ECO_DB): $(ECO_FINISH_DIR)/inputs.sha256
	@$(MAKE) --no-print-directory check-base-digest
	ECO=$(ECO) ECO_RESULTS_DIR=$(ECO_ROOT) $(PNR_RUN) -log $(ECO_FINISH_DIR)/$(ECO).log flow/stages/metal_eco.tcl
	@test -f $@ || { echo "flow/stages/metal_eco.tcl wrote no $@"; exit 1; }

eco-layout:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory $(ECO_DB)

# HAND-OFF VIEWS OF THE CHANGE
eco-views-models:
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) views-models

eco-views-update:
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) views-update

# SIGN-OFF OF THE CHANGE
# The release's layout must be built and match its digest. The checks then run as for
# the release, on the change's folders.
eco-signoff:
	@mkdir -p $(ECO_CHECKS_DIR)
	@echo 0 > $(ECO_STATUS)
	$(MAKE) --no-print-directory check-base-digest || echo 1 > $(ECO_STATUS)
	$(MAKE) --no-print-directory $(ECO_DB) $(ECO_NETLIST) || echo 1 > $(ECO_STATUS)
	$(MAKE) --no-print-directory eco-views-models || echo 1 > $(ECO_STATUS)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) || echo 1 > $(ECO_STATUS)
	@passed=0; listed=0; failed=0; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $(ECO_OVERRIDES) $$check; then passed=$$((passed + 1)); \
	    elif grep -q "^$$check[[:space:]]" $(PENDING) 2>/dev/null; then \
	        echo "$$check: FAIL, listed in $(PENDING)"; listed=$$((listed + 1)); \
	    else \
	        echo "$$check: FAIL"; failed=$$((failed + 1)); echo 1 > $(ECO_STATUS); \
	    fi; \
	done; \
	echo "project checks of $(ECO): $$passed passed, $$listed listed misses, $$failed failed"
	@exit $$(cat $(ECO_STATUS))

# PICTURE OF THE CHANGE
# The cells around the change, its new nets as lines from driver to loads, and the
# spares in use in white.
ECO_PICTURE := doc/$(DESIGN)_$(ECO).png

eco-picture:
	@$(call REQUIRE,$(ECO_FINISH_DIR)/$(DESIGN).def)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINISH_DIR)/$(DESIGN).def PICTURE_FILE=$(ECO_PICTURE) \
	    PICTURE_MARKS=$(ECO_ROOT)/picture.draw PICTURE_NETS=$(ECO) $(OPENROAD_RUN) flow/$(DESIGN)/picture_eco.tcl
	magick $(ECO_PICTURE) -fill none -stroke yellow -strokewidth 1 -draw "$$(grep '^line' $(ECO_ROOT)/picture.draw)" \
	    -stroke white -strokewidth 2 -draw "$$(grep '^rectangle' $(ECO_ROOT)/picture.draw)" -colors 64 $(ECO_PICTURE)

# VIEWS AGAINST THE RELEASE'S
# The largest change of any timing table of each corner's model, from the release's
# committed model to the change's built one. An arc in one model only fails.
eco-views-compare:
	@for corner in $(CORNERS); do \
	    echo "$$corner:"; \
	    python3 scripts/compare_models.py views/$(DESIGN)_$$corner.lib $(ECO_ROOT)/views/$(DESIGN)_$$corner.lib || exit 1; \
	done
	@cmp -s views/$(DESIGN).lef $(ECO_ROOT)/views/$(DESIGN).lef && echo "abstract: unchanged" || echo "abstract: changed"
