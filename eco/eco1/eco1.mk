# ECO 1 on the release database: key stall count

ECO1 ?= $(patsubst %/,%,$(dir $(BUILD)))/$(DESIGN)_eco1
ECO1_SRC := $(ECO1)/src
ECO1_LOGS := $(ECO1)/logs
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE := $(RTL) $(sort $(wildcard tb/*.sv model/*.sv doc/*.rst)) design.json
ECO1_CONFIG ?= signoff/$(DESIGN)_eco1.toml
ECO1_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco1
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Checksums of the ECO's inputs, kept apart from the release's so that a
# sign-off of both can run side by side
eco1_sums = $(addprefix $(ECO1)/sums/,$(addsuffix .sha256,$(1)))

$(ECO1)/sums/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run one ECO step with its log and run time
define eco1_step
	@mkdir -p $(ECO1_LOGS)
	@echo "make: eco1 $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(ECO1_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO1_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO1_LOGS)/$(1).time; \
	cat $(ECO1_LOGS)/$(1).time
endef

# Patched copy of the sources, made again when a source or patch changes
$(ECO1)/src.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_BASE) $(ECO1_PATCHES) eco/eco1/design_json.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1)/design.json: $(ECO1)/src.sha256
	@echo "make: eco1 sources"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model doc design.json $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "make: applying $$patch"; \
	    patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON_EXE) eco/eco1/design_json.py $(ECO1_SRC) > $@.new
	@mv $@.new $@

# Patched RTL through the release's synthesis script and settings
$(ECO1)/synth.vars: FORCE
	@mkdir -p $(@D)
	@echo "SLOTS=$(SLOTS) PERIOD_PS=$(PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1)/1_synth.v: $(ECO1)/design.json $(call eco1_sums,flow/1_synth.tcl) $(ECO1)/synth.vars
	$(call eco1_step,1_synth,DESIGN=$(DESIGN) SLOTS=$(SLOTS) PERIOD_PS=$(PERIOD_PS) \
	    RTL_FILES="$$(ls $(ECO1_SRC)/rtl/*.sv | LC_ALL=C sort)" OUTPUT=$@ REPORTS=$(ECO1)/reports \
	    yosys -c flow/1_synth.tcl)

# The release's database, netlist and chain listing. A make run of its own
# builds them, so that the ECO's rules never walk the release's stages.
$(ECO1)/release.sha256: FORCE
	@$(MAKE) --no-print-directory $(BUILD)/final.odb
	@mkdir -p $(@D)
	@sha256sum $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/scan_chains.txt $(BUILD)/1_synth.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Cones of the new and changed endpoints, from both netlists
$(ECO1)/eco1_edits.tcl: $(ECO1)/release.sha256 $(call eco1_sums,$(ECO1)/1_synth.v eco/eco1/cones.py eco/eco1/netlist_json.tcl)
	$(call eco1_step,netlist_json,DESIGN=$(DESIGN) NETLIST=$(BUILD)/1_synth.v JSON=$(ECO1)/release.json \
	    yosys -c eco/eco1/netlist_json.tcl && DESIGN=$(DESIGN) NETLIST=$(ECO1)/1_synth.v \
	    JSON=$(ECO1)/patched.json yosys -c eco/eco1/netlist_json.tcl)
	$(call eco1_step,cones,$(PYTHON_EXE) eco/eco1/cones.py --before $(ECO1)/release.json \
	    --after $(ECO1)/patched.json --liberty "$(LIBERTY_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*" \
	    --edits $@.new --report $(ECO1)/reports/eco1_cones.txt && mv $@.new $@)
	@cat $(ECO1)/reports/eco1_cones.txt | head -2

# The release's hold endpoints under the stage's hold target of 3 ps, read
# one corner a session, which the stage buffers
ECO1_HOLD_TARGET_PS := 3.0
ECO1_RELEASE_HOLD := $(ECO1)/reports/release_hold_ss.txt $(ECO1)/reports/release_hold_ff.txt

# The ECO on the release's routed database
$(ECO1)/final.odb: $(ECO1)/release.sha256 $(ECO1)/reports/release_check_drc.rpt $(ECO1_RELEASE_HOLD) \
    $(call eco1_sums,$(ECO1)/eco1_edits.tcl eco/eco1/stage.tcl eco/eco1/check_route.tcl flow/eco_swaps.tcl \
    flow/eco_route.tcl flow/eco_extract.tcl flow/slices.tcl $(CORNER_SETUP))
	$(call eco1_step,eco1,BUILD=$(ECO1) START_DB=$(BUILD)/final.odb START_CHAINS=$(BUILD)/scan_chains.txt \
	    ECO1_EDITS=$(ECO1)/eco1_edits.tcl RELEASE_DRC=$(ECO1)/reports/release_check_drc.rpt \
	    RELEASE_HOLD="$(ECO1_RELEASE_HOLD)" openroad -no_splash -exit eco/eco1/stage.tcl)

$(ECO1)/hold.vars: FORCE
	@mkdir -p $(@D)
	@echo "ECO1_HOLD_TARGET_PS=$(ECO1_HOLD_TARGET_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1)/reports/release_hold_%.txt: $(ECO1)/release.sha256 $(ECO1)/hold.vars $(call eco1_sums,eco/eco1/release_hold.tcl $(CORNER_SETUP))
	@mkdir -p $(@D)
	$(call eco1_step,release_hold_$*,BUILD=$(ECO1) CORNERS=$* START_DB=$(BUILD)/final.odb \
	    START_SPEF=$(BUILD)/final.spef TARGET_PS=$(ECO1_HOLD_TARGET_PS) OUTPUT=$@ \
	    openroad -no_splash -exit eco/eco1/release_hold.tcl)

$(ECO1)/final.gds: $(call eco1_sums,$(ECO1)/final.odb flow/11_gds.py)
	$(call eco1_step,11_gds,$(PYTHON_EXE) flow/11_gds.py $(ECO1)/final.def $@)

# Hand-off views of the ECO, one session a corner
$(ECO1)/views/$(DESIGN)_ss.lib $(ECO1)/views/$(DESIGN)_ss_min.lib &: $(call eco1_sums,$(ECO1)/final.odb flow/12_views.tcl $(CORNER_SETUP))
	$(call eco1_step,12_views_ss,BUILD=$(ECO1) CORNERS=ss openroad -no_splash -exit flow/12_views.tcl)

$(ECO1)/views/$(DESIGN)_ff.lib $(ECO1)/views/$(DESIGN)_ff_min.lib &: $(call eco1_sums,$(ECO1)/final.odb flow/12_views.tcl $(CORNER_SETUP)) $(ECO1)/views/$(DESIGN)_ss.lib
	$(call eco1_step,12_views_ff,BUILD=$(ECO1) CORNERS=ff openroad -no_splash -exit flow/12_views.tcl)

$(ECO1)/views/$(DESIGN).lef: $(call eco1_sums,$(ECO1)/final.odb flow/12_abstract.tcl)
	$(call eco1_step,12_abstract,BUILD=$(ECO1) openroad -no_splash -exit flow/12_abstract.tcl)

$(ECO1)/views/$(DESIGN).gds: $(ECO1)/final.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco1-src eco1-synth eco1 eco1-views
eco1-src: $(ECO1)/design.json
eco1-synth: $(ECO1)/1_synth.v
eco1: $(ECO1)/final.odb
eco1-views: $(ECO1)/final.gds $(ECO1)/views/$(DESIGN).gds $(ECO1)/views/$(DESIGN).lef \
    $(ECO1)/views/$(DESIGN)_ss.lib $(ECO1)/views/$(DESIGN)_ss_min.lib \
    $(ECO1)/views/$(DESIGN)_ff.lib $(ECO1)/views/$(DESIGN)_ff_min.lib

# Sign-off of the ECO and every own check on its database and views. The
# tests of the checks themselves run with release 1.0's.
ECO1_CHECKS := report-scan-enable check-floorplan check-slices check-clock-skew check-scan-shift \
    check-four-state check-idle-power check-slvt integration flat-timing check-view-pin-caps \
    check-eco1-mutants test-eco1-mutants check-route-markers test-check-route-markers
ECO1_CHECK_VARS := CHECKS_PREBUILT=1 LOGS=$(ECO1_LOGS) PLACED=$(ECO1)/final.odb SLICED=$(ECO1)/final.odb \
    SKEWED=$(ECO1)/final.odb CHECKS_DB=$(ECO1)/final.odb IDLE_POWER_SPEF=$(ECO1)/final.spef \
    SCAN_ENABLE_DB=$(ECO1)/final.odb SCAN_ENABLE_SPEF=$(ECO1)/final.spef SCAN_CHAINS=$(ECO1)/scan_chains.txt \
    CHECKS_WORK=$(ECO1)/checks FOUR_STATE_RTL=$(ECO1_SRC)/rtl INTEGRATION_VIEWS=$(ECO1)/views \
    INTEGRATION_WORK=$(ECO1)/integration FLAT_VIEWS=$(ECO1)/views FLAT_WORK=$(ECO1)/flat_timing \
    VIEW_PIN_CAPS_VIEWS=$(ECO1)/views VIEW_PIN_CAPS_WORK=$(ECO1)/view_pin_caps

signoff-eco1: $(call check_inputs,eco1-views)
	@failed=""; \
	echo "signoff: signoff run $(ECO1_CONFIG)"; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in $(ECO1_CHECKS); do \
	    echo "signoff: make $$check on ECO 1"; \
	    make --no-print-directory $$check $(ECO1_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.1 FAIL:$$failed"; exit 1; fi; \
	echo "signoff: release 1.1 passed every check"

# The router's check of the release's wires, the baseline for the ECO's
$(ECO1)/reports/release_check_drc.rpt: $(ECO1)/release.sha256 $(call eco1_sums,eco/eco1/check_route.tcl)
	@mkdir -p $(@D)
	$(call eco1_step,release_check_drc,DATABASE=$(BUILD)/final.odb REPORT=$@.new \
	    openroad -no_splash -exit eco/eco1/check_route.tcl && mv $@.new $@)

# CI: the ECO configuration's lock, and its design and bench on the
# patched copy
.PHONY: ci-eco1
ci-eco1: $(ECO1)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/ci_eco1

# Hand-written mutants of the key stall logic, each run through the bench's
# key_stalls run on the patched copy; every one must be caught
ECO1_MUTANT_JOBS ?= 4
.PHONY: check-eco1-mutants test-eco1-mutants
check-eco1-mutants: $(ECO1)/design.json
	$(PYTHON_EXE) scripts/eco1_mutants/run.py --source $(ECO1_SRC) --work $(ECO1)/mutants --jobs $(ECO1_MUTANT_JOBS)

# The runner must fail on a patch that changes no logic
test-eco1-mutants: $(ECO1)/design.json
	@echo "test: eco1_mutants_no_change must fail"
	@if $(PYTHON_EXE) scripts/eco1_mutants/run.py --source $(ECO1_SRC) --work $(ECO1)/mutants_no_change \
	    tests/cases/eco1_mutants/no_change/comment_only.patch > $(ECO1)/mutants_no_change.log 2>&1; then \
	    tail -5 $(ECO1)/mutants_no_change.log; echo "test: the unchanged mutant passed as caught, which is wrong"; exit 1; \
	fi
	@grep "survived: comment_only" $(ECO1)/mutants_no_change.log
	@echo "test: eco1_mutants_no_change failed the runner"

# Classes of the router's bare check markers on the release's wires and on
# the ECO's accepted route: every marker must lie at one of the check's tile
# edges or be a clock rule's spacing, since sign-off's routing check finds
# no violation on either
ROUTE_MARKERS_WORK := $(ECO1)/route_markers
.PHONY: check-route-markers test-check-route-markers
$(ROUTE_MARKERS_WORK)/grid.json: $(call check_inputs,$(BUILD)/final.odb)
	@mkdir -p $(@D)
	DATABASE=$(BUILD)/final.odb GRID=$@ openroad -no_splash -threads 4 -exit scripts/route_markers.tcl \
	    > $(ROUTE_MARKERS_WORK)/grid.log 2>&1 || { tail -5 $(ROUTE_MARKERS_WORK)/grid.log; exit 1; }

check-route-markers: $(ROUTE_MARKERS_WORK)/grid.json
	$(PYTHON_EXE) scripts/route_markers.py --report $(ECO1)/reports/release_check_drc.rpt --grid $<
	$(PYTHON_EXE) scripts/route_markers.py --report $$(ls $(ECO1)/reports/eco1_check_drc_*.rpt | sort -V | tail -1) --grid $<

test-check-route-markers: $(ROUTE_MARKERS_WORK)/grid.json
	$(call expect_failure,route_markers_unparsed,$(PYTHON_EXE) scripts/route_markers.py \
	    --report tests/cases/route_markers_unparsed.rpt --grid $<,unparsed|line)
