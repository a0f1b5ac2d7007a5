# Yumberry-KS build

DESIGN := yumberry_ks
SLOTS ?= 4
THREADS ?= 8
PERIOD_PS := 943

BUILD ?= build/$(DESIGN)
SUMS := $(BUILD)/sums
LOGS := $(BUILD)/logs
RTL ?= $(sort $(wildcard rtl/*.sv))
# The flow reads the functional constraints alone; the shift constraints
# are sign-off's
SDC := constraints/func.sdc constraints/common.sdc
SETUP := flow/setup.tcl flow/settings.tcl $(SDC)

export FLOW_HOME
export BUILD
export THREADS
export TMPDIR := /tmp

MAKEFLAGS += --no-builtin-rules
.SUFFIXES:
.DELETE_ON_ERROR:
.SECONDARY:

# Stages rerun on the content of their inputs, not on file dates. Each
# input has a checksum file, rewritten only when the checksum changes.
sums = $(addprefix $(SUMS)/,$(addsuffix .sha256,$(1)))

$(SUMS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings that change the netlist
$(BUILD)/synth.vars: FORCE
	@mkdir -p $(@D)
	@echo "SLOTS=$(SLOTS) PERIOD_PS=$(PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Run one OpenROAD stage, with its log, run time and peak memory
define openroad_stage
	@mkdir -p $(LOGS)
	@echo "make: $(1)"
	@start=$$(date +%s); \
	/usr/bin/time -f %M -o $(LOGS)/$(1).memory openroad -no_splash -exit flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	    || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(LOGS)/$(1).memory) / 1024 )) MB" > $(LOGS)/$(1).time; \
	cat $(LOGS)/$(1).time
endef

# Synthesis
$(BUILD)/1_synth.v: $(call sums,$(RTL) flow/1_synth.tcl) $(BUILD)/synth.vars
	@mkdir -p $(LOGS)
	@echo "make: 1_synth"
	@start=$$(date +%s); \
	DESIGN=$(DESIGN) SLOTS=$(SLOTS) PERIOD_PS=$(PERIOD_PS) RTL_FILES="$(RTL)" \
	OUTPUT=$@ REPORTS=$(BUILD)/reports yosys -c flow/1_synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" > $(LOGS)/1_synth.time; \
	cat $(LOGS)/1_synth.time

# Floorplan, macros, pins and taps. A fixed core size in um, as
# "width height", replaces the one sized from the netlist.
FLOORPLAN_CORE_UM ?=
export FLOORPLAN_CORE_UM

$(BUILD)/floorplan.vars: FORCE
	@mkdir -p $(@D)
	@echo "FLOORPLAN_CORE_UM=$(FLOORPLAN_CORE_UM)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/2_floorplan.odb: $(call sums,$(BUILD)/1_synth.v flow/2_floorplan.tcl flow/macros.tcl flow/pins.tcl $(SETUP)) \
    $(BUILD)/floorplan.vars
	$(call openroad_stage,2_floorplan)

# Power grid
$(BUILD)/3_pdn.odb: $(call sums,$(BUILD)/2_floorplan.odb flow/3_pdn.tcl flow/pdn_grid.tcl $(SETUP))
	$(call openroad_stage,3_pdn)

# Scan flip-flop swap
$(BUILD)/4_scan.odb: $(call sums,$(BUILD)/3_pdn.odb flow/4_scan.tcl $(SETUP))
	$(call openroad_stage,4_scan)

# Global placement around the MAC array slices
$(BUILD)/5_gplace.odb: $(call sums,$(BUILD)/4_scan.odb flow/5_gplace.tcl flow/slices.tcl $(SETUP))
	$(call openroad_stage,5_gplace)

# Scan stitching
$(BUILD)/6_1_stitch.odb: $(call sums,$(BUILD)/5_gplace.odb flow/6_1_stitch.tcl $(SETUP))
	$(call openroad_stage,6_1_stitch)

# Spare cell clusters, after the stitch
$(BUILD)/6_1_spares.odb: $(call sums,$(BUILD)/6_1_stitch.odb flow/6_1_spares.tcl flow/slices.tcl $(SETUP))
	$(call openroad_stage,6_1_spares)

# Scan enable buffer tree
$(BUILD)/6_1_scan_enable.odb: $(call sums,$(BUILD)/6_1_spares.odb flow/6_1_scan_enable.tcl $(SETUP))
	$(call openroad_stage,6_1_scan_enable)

# Placement timing repair, from the stitch or from a later database
REPAIR_START ?= $(BUILD)/6_1_stitch.odb
export REPAIR_START

$(BUILD)/6_2_repair.odb: $(call sums,$(REPAIR_START) flow/6_2_repair.tcl $(SETUP))
	$(call openroad_stage,6_2_repair)

# Detailed placement
$(BUILD)/7_dplace.odb: $(call sums,$(BUILD)/6_2_repair.odb flow/7_dplace.tcl flow/mirror_cells.tcl flow/slices.tcl $(SETUP))
	$(call openroad_stage,7_dplace)

# Stages after placement load both corners
CORNER_SETUP := flow/corners.tcl flow/settings.tcl $(SDC)

# Clock tree, with setup and hold repair at both corners. A buffer master
# in CTS_TRUNK_SINK_BUFFER gives every register on a trunk net a clock
# buffer of its own.
CTS_TRUNK_SINK_BUFFER ?=
export CTS_TRUNK_SINK_BUFFER

$(BUILD)/cts.vars: FORCE
	@mkdir -p $(@D)
	@echo "CTS_TRUNK_SINK_BUFFER=$(CTS_TRUNK_SINK_BUFFER)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/8_cts.odb: $(call sums,$(BUILD)/7_dplace.odb flow/8_cts.tcl flow/mirror_cells.tcl flow/slices.tcl $(CORNER_SETUP)) \
    $(BUILD)/cts.vars
	$(call openroad_stage,8_cts)

# Global route
$(BUILD)/9_grt.odb: $(call sums,$(BUILD)/8_cts.odb flow/9_grt.tcl $(CORNER_SETUP))
	$(call openroad_stage,9_grt)

# Detailed route and fill
$(BUILD)/10_route.odb: $(call sums,$(BUILD)/9_grt.odb flow/10_route.tcl flow/slices.tcl $(CORNER_SETUP))
	$(call openroad_stage,10_route)

# Hold ECO on the routed database
# Targets of the routed ECO in ps; an empty floor takes the script's rule
ECO_SETUP_TARGET_PS ?= 3.0
ECO_HOLD_TARGET_PS ?= 3.0
ECO_HOLD_FLOOR_PS ?=
export ECO_SETUP_TARGET_PS ECO_HOLD_TARGET_PS ECO_HOLD_FLOOR_PS

$(BUILD)/eco.vars: FORCE
	@mkdir -p $(@D)
	@echo "ECO_SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) ECO_HOLD_FLOOR_PS=$(ECO_HOLD_FLOOR_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/final.odb: $(call sums,$(BUILD)/10_route.odb flow/10_eco.tcl flow/eco_swaps.tcl flow/eco_route.tcl \
    flow/eco_extract.tcl flow/slices.tcl $(CORNER_SETUP)) $(BUILD)/eco.vars
	$(call openroad_stage,10_eco)

# GDS stream of the routed DEF
PYTHON_EXE ?= python3
$(BUILD)/final.gds: $(call sums,$(BUILD)/final.odb flow/11_gds.py)
	@mkdir -p $(LOGS)
	@echo "make: 11_gds"
	@$(PYTHON_EXE) flow/11_gds.py $(BUILD)/final.def $@ > $(LOGS)/11_gds.log 2>&1 \
	    || { tail -20 $(LOGS)/11_gds.log; exit 1; }
	@tail -1 $(LOGS)/11_gds.log

# Hand-off views, one session a corner
VIEWS := $(BUILD)/views
define views_corner
	@mkdir -p $(LOGS)
	@echo "make: 12_views $(1)"
	@start=$$(date +%s); \
	CORNERS=$(1) /usr/bin/time -f %M -o $(LOGS)/12_views_$(1).memory openroad -no_splash -exit flow/12_views.tcl \
	    > $(LOGS)/12_views_$(1).log 2>&1 || { tail -20 $(LOGS)/12_views_$(1).log; exit 1; }; \
	echo "12_views_$(1) $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(LOGS)/12_views_$(1).memory) / 1024 )) MB" \
	    > $(LOGS)/12_views_$(1).time; \
	cat $(LOGS)/12_views_$(1).time
endef

$(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ss_min.lib &: $(call sums,$(BUILD)/final.odb flow/12_views.tcl $(CORNER_SETUP))
	$(call views_corner,ss)

$(VIEWS)/$(DESIGN)_ff.lib $(VIEWS)/$(DESIGN)_ff_min.lib &: $(call sums,$(BUILD)/final.odb flow/12_views.tcl $(CORNER_SETUP)) $(VIEWS)/$(DESIGN)_ss.lib
	$(call views_corner,ff)

# Abstract view, with the M8 and M9 supply straps as pins
$(VIEWS)/$(DESIGN).lef: $(call sums,$(BUILD)/final.odb flow/12_abstract.tcl)
	$(call openroad_stage,12_abstract)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: synth floorplan pdn scan gplace stitch spares scan-enable-tree repair place cts grt route eco gds views
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
gplace: $(BUILD)/5_gplace.odb
stitch: $(BUILD)/6_1_stitch.odb
spares: $(BUILD)/6_1_spares.odb
scan-enable-tree: $(BUILD)/6_1_scan_enable.odb
repair: $(BUILD)/6_2_repair.odb
place: $(BUILD)/7_dplace.odb
cts: $(BUILD)/8_cts.odb
grt: $(BUILD)/9_grt.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ss_min.lib \
    $(VIEWS)/$(DESIGN)_ff.lib $(VIEWS)/$(DESIGN)_ff_min.lib

# The checks below build the databases they read, unless CHECKS_PREBUILT
# is set, as for ECO 1's checks, whose databases are built beforehand
check_inputs = $(if $(CHECKS_PREBUILT),,$(1))

# Floorplan and scan targets on a database, by default the latest placed one
PLACED ?= $(BUILD)/7_dplace.odb
FLOORPLAN_SETTINGS ?= flow/settings.tcl
.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(call check_inputs,$(BUILD)/2_floorplan.odb $(PLACED))
	FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(PLACED) SETTINGS=$(FLOORPLAN_SETTINGS) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on settings that the floorplan breaks
test-check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/6_1_stitch.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	    echo "test: $$case must fail"; \
	    if FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/6_1_stitch.odb SETTINGS=$$case \
	        openroad -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/test_$$(basename $$case .tcl).log 2>&1; then \
	        echo "test: $$case passed the check, which is wrong"; exit 1; \
	    fi; \
	    grep "check: FAIL" $(LOGS)/test_$$(basename $$case .tcl).log; \
	done
	@echo "test: every bad case failed the check"

# Slice placement check on a database
SLICED ?= $(BUILD)/7_dplace.odb
.PHONY: check-slices test-check-slices
check-slices: $(call check_inputs,$(SLICED))
	DATABASE=$(SLICED) openroad -no_splash -exit flow/check_slices.tcl

# The check must fail once a register leaves its slot
test-check-slices: $(BUILD)/5_gplace.odb
	@echo "test: tests/cases/slices_moved.tcl must fail"
	@if DATABASE=$(BUILD)/5_gplace.odb EDIT=tests/cases/slices_moved.tcl \
	    openroad -no_splash -exit flow/check_slices.tcl > $(LOGS)/test_slices_moved.log 2>&1; then \
	    echo "test: the moved register passed the check, which is wrong"; exit 1; \
	fi
	@grep "beyond" $(LOGS)/test_slices_moved.log
	@echo "test: the moved register failed the check"

# CI: the flow through global placement and stitching, its own checks, and
# sign-off's early checks
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
.PHONY: ci-place
ci-place: $(BUILD)/6_1_stitch.odb
	DATABASE=$(BUILD)/6_1_stitch.odb MODE=func openroad -no_splash -exit flow/ci_checks.tcl
	DATABASE=$(BUILD)/6_1_stitch.odb MODE=shift openroad -no_splash -exit flow/ci_checks.tcl
	$(MAKE) check-floorplan PLACED=$(BUILD)/6_1_stitch.odb
	$(MAKE) test-check-floorplan
	$(MAKE) check-slices SLICED=$(BUILD)/6_1_stitch.odb
	$(MAKE) test-check-slices
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_1_stitch.odb --out $(BUILD)/signoff_early

# Global route estimate on the placed database
.PHONY: route-estimate
route-estimate: $(BUILD)/7_dplace.odb
	DATABASE=$< openroad -no_splash -exit flow/route_estimate.tcl

# Layout picture
PICTURE_DB ?= $(BUILD)/7_dplace.odb
.PHONY: picture
picture: $(PICTURE_DB)
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DB) $(BUILD)/$(DESIGN).png

# Continuous integration: the function checks, then the flow through
# stitching with its own checks and sign-off's early checks
.PHONY: ci ci-function
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci: ci-function
	$(MAKE) test-signoff-dispatch
	$(MAKE) test-signoff-order
	$(MAKE) test-signoff-order-bad
	$(MAKE) ci-eco1
	$(MAKE) ci-v2

# make signoff's dispatch must reach each of the three sign-offs once. The
# bad case, tests/cases/signoff_dispatch_bad.mk, is the placeholder that
# stopped every branch of the first release run of release 2.0, and must fail.
.PHONY: test-signoff-dispatch
test-signoff-dispatch:
	@mkdir -p $(LOGS)
	@$(SIGNOFF_DISPATCH) SIGNOFF_BRANCH_DRY=1 > $(LOGS)/signoff_dispatch$(if $(TEST_DISPATCH_BAD),_inner).log 2>&1 \
	    || { cat $(LOGS)/signoff_dispatch$(if $(TEST_DISPATCH_BAD),_inner).log; echo "test-signoff-dispatch: FAIL"; exit 1; }
	@for pair in "v2 signoff-v2" "release signoff-release" "eco1 signoff-eco1"; do \
	    set -- $$pair; \
	    [ "$$(grep -c "^signoff: branch $$1 runs $$2$$" $(LOGS)/signoff_dispatch$(if $(TEST_DISPATCH_BAD),_inner).log)" = 1 ] \
	        || { cat $(LOGS)/signoff_dispatch$(if $(TEST_DISPATCH_BAD),_inner).log; echo "test-signoff-dispatch: FAIL: branch $$1"; exit 1; }; \
	done
	@echo "test-signoff-dispatch: PASS, each of $(SIGNOFF_BRANCHES) reached its sign-off once"
	@if [ -n "$(TEST_DISPATCH_BAD)" ]; then exit 0; fi; \
	if $(MAKE) --no-print-directory -f Makefile -f tests/cases/signoff_dispatch_bad.mk test-signoff-dispatch \
	    TEST_DISPATCH_BAD=1 > $(LOGS)/signoff_dispatch_bad.log 2>&1; then \
	    cat $(LOGS)/signoff_dispatch_bad.log; echo "test-signoff-dispatch: the bad placeholder passed, which is wrong"; exit 1; \
	fi
	@if [ -n "$(TEST_DISPATCH_BAD)" ]; then exit 0; fi; grep "no branch" $(LOGS)/signoff_dispatch_bad.log | head -1
	@if [ -n "$(TEST_DISPATCH_BAD)" ]; then exit 0; fi; echo "test-signoff-dispatch: the bad placeholder failed the test"

# make signoff's build order with stubs in place of the four build steps:
# ECO 1's stage must start only after release 2.0's route has ended, and
# release 2.0's route must run beside release 1.0's flow. The bad case,
# tests/cases/signoff_order_bad.mk, is the order of the first release run
# of release 2.0 (ECO 1 right after release 1.0, whatever release 2.0's
# route is doing) and must fail.
ORDER_TEST := build/test_signoff_order
ORDER_STUB = sh tests/cases/signoff_order_stub.sh $(ORDER_TEST)/order.log
ORDER_V2_ROUTE = $(ORDER_STUB) v2_route 2
ORDER_V2_FINISH = $(ORDER_STUB) v2_finish 0.2
ORDER_R1_BUILD = $(ORDER_STUB) r1_build 0.5
ORDER_ECO1_BUILD = $(ORDER_STUB) eco1_build 0.5
.PHONY: test-signoff-order test-signoff-order-bad
test-signoff-order:
	@rm -rf $(ORDER_TEST); mkdir -p $(ORDER_TEST)
	@make --no-print-directory signoff \
	    LOGS=$(ORDER_TEST)/r1 ECO1_LOGS=$(ORDER_TEST)/eco1 V2_LOGS=$(ORDER_TEST)/v2 \
	    SIGNOFF_V2_ROUTE='$(ORDER_V2_ROUTE)' SIGNOFF_V2_FINISH='$(ORDER_V2_FINISH)' \
	    SIGNOFF_R1_BUILD='$(ORDER_R1_BUILD)' SIGNOFF_ECO1_BUILD='$(ORDER_ECO1_BUILD)' \
	    SIGNOFF_DISPATCH='$(ORDER_STUB) dispatch 0' > $(ORDER_TEST)/make.log 2>&1 \
	    || { cat $(ORDER_TEST)/make.log; echo "test-signoff-order: FAIL: make signoff with stubs failed"; exit 1; }
	@python3 scripts/signoff_order.py $(ORDER_TEST)/order.log

test-signoff-order-bad:
	@if make --no-print-directory -f Makefile -f tests/cases/signoff_order_bad.mk test-signoff-order \
	    > build/test_signoff_order_bad.log 2>&1; then \
	    cat build/test_signoff_order_bad.log; echo "test-signoff-order: the bad order passed, which is wrong"; exit 1; \
	fi
	@grep "FAIL" build/test_signoff_order_bad.log | head -2
	@echo "test-signoff-order: the bad order failed the test"

# Core clock skew at SS and FF, one session a corner
SKEWED ?= $(BUILD)/final.odb
.PHONY: check-clock-skew test-check-clock-skew
check-clock-skew: $(call check_inputs,$(SKEWED))
	DATABASE=$(SKEWED) CORNERS=ss openroad -no_splash -exit scripts/clock_skew.tcl
	DATABASE=$(SKEWED) CORNERS=ff openroad -no_splash -exit scripts/clock_skew.tcl

# The check must fail once one register's clock comes late
test-check-clock-skew: $(BUILD)/8_cts.odb
	@mkdir -p $(LOGS)
	@echo "test: tests/cases/clock_skew_delayed.tcl must fail"
	@if DATABASE=$(BUILD)/8_cts.odb CORNERS=ss EDIT=tests/cases/clock_skew_delayed.tcl \
	    openroad -no_splash -exit scripts/clock_skew.tcl > $(LOGS)/test_clock_skew_delayed.log 2>&1; then \
	    echo "test: the delayed clock passed the check, which is wrong"; exit 1; \
	fi
	@grep "FAIL core_clk skew" $(LOGS)/test_clock_skew_delayed.log
	@echo "test: the delayed clock failed the check"

# Scan enable tree, arrival, slew and load at every SE pin, by mode and corner
SCAN_ENABLE_DB ?= $(BUILD)/final.odb
SCAN_ENABLE_SPEF ?= $(BUILD)/final.spef
.PHONY: report-scan-enable
report-scan-enable: $(call check_inputs,$(SCAN_ENABLE_DB))
	@mkdir -p $(LOGS)
	@for mode in func shift; do for corner in ss ff; do \
	    log=$(LOGS)/scan_enable_$${mode}_$$corner.log; \
	    DATABASE=$(SCAN_ENABLE_DB) SPEF=$(SCAN_ENABLE_SPEF) MODE=$$mode CORNERS=$$corner \
	        openroad -no_splash -exit scripts/scan_enable.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep "^scan_en: $$mode $$corner:" $$log || { tail -5 $$log; exit 1; }; \
	done; done

# Sign-off of both releases: release 1.0's flow to GDS and views with its
# sign-off run and every own check, and beside its checks ECO 1 on its
# database with the same. The checks all run, and each failure is listed
# at the end. The checks are called as plain make, not $(MAKE), so that
# make -n prints this recipe instead of running sign-off.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release applies the
# release bars against the committed record. Sign-off takes one or the other.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := report-scan-enable check-floorplan check-slices check-clock-skew \
    test-check-floorplan test-check-slices test-check-clock-skew
.PHONY: signoff signoff-release signoff-eco1 signoff-branch
# Every whole-die router run is heavy (a detailed route takes 16 to 19 GB,
# the router's check 13 to 27 GB, and each sign-off's routing check is that
# check again), and at most two run at once on the 47 GB machine. Release
# 2.0 is built through its route beside release 1.0's flow. ECO 1's stage,
# whose router check runs beside the stage's own process (44 GB used in
# R24), starts only once release 2.0's route has ended, and runs beside
# release 2.0's last, light stages. The three sign-offs with their own
# checks then run two at a time. The four build steps are variables so
# that test-signoff-order can put stubs in their place.
SIGNOFF_V2_ROUTE = make --no-print-directory v2-route
SIGNOFF_V2_FINISH = make --no-print-directory v2-eco v2-gds v2-views
SIGNOFF_R1_BUILD = make --no-print-directory $(BUILD)/final.gds views
SIGNOFF_ECO1_BUILD = make --no-print-directory eco1 eco1-views
signoff:
	@mkdir -p $(LOGS) $(ECO1_LOGS) $(V2_LOGS)
	@failed=""; \
	echo "signoff: release 2.0 builds through its route beside release 1.0, its output in $(V2_LOGS)/build.log"; \
	( $(SIGNOFF_V2_ROUTE) > $(V2_LOGS)/build.log 2>&1 ) & v2=$$!; \
	$(SIGNOFF_R1_BUILD) || failed="$$failed build-1.0"; \
	echo "signoff: ECO 1's stage waits for release 2.0's route"; \
	wait $$v2 || failed="$$failed build-2.0-route"; \
	( $(SIGNOFF_V2_FINISH) >> $(V2_LOGS)/build.log 2>&1 ) & v2=$$!; \
	if [ -z "$$failed" ]; then $(SIGNOFF_ECO1_BUILD) || failed="$$failed build-1.1"; fi; \
	wait $$v2 || failed="$$failed build-2.0"; \
	echo "signoff: release 2.0's build"; \
	cat $(V2_LOGS)/build.log; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: the three sign-offs run two at a time, each output in its build folder's logs/signoff.log"; \
	$(SIGNOFF_DISPATCH) || failed="$$failed sign-off"; \
	for branch in $(V2_LOGS) $(LOGS) $(ECO1_LOGS); do cat $$branch/signoff.log; done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: the three releases passed every check"

# The three sign-offs, two at a time. xargs -I replaces its placeholder
# wherever it stands in an argument, so the placeholder is {} and never a
# word of the command (with BRANCH, BRANCH=BRANCH became v2=v2 and every
# branch stopped on "no branch").
SIGNOFF_BRANCHES := v2 release eco1
SIGNOFF_DISPATCH = printf '%s\n' $(SIGNOFF_BRANCHES) | xargs -P 2 -I {} make --no-print-directory signoff-branch BRANCH={}

# One sign-off with its own checks, its output kept in its logs.
# SIGNOFF_BRANCH_DRY=1 names the branch's target and runs nothing.
BRANCH ?=
SIGNOFF_BRANCH_DRY ?=
signoff-branch:
	@case "$(BRANCH)" in \
	    release) target=signoff-release; log=$(LOGS)/signoff.log ;; \
	    eco1) target=signoff-eco1; log=$(ECO1_LOGS)/signoff.log ;; \
	    v2) target=signoff-v2; log=$(V2_LOGS)/signoff.log ;; \
	    *) echo "signoff: no branch $(BRANCH)"; exit 1 ;; \
	esac; \
	if [ -n "$(SIGNOFF_BRANCH_DRY)" ]; then echo "signoff: branch $(BRANCH) runs $$target"; exit 0; fi; \
	echo "signoff: $$target starts at $$(date +%H:%M:%S)"; \
	make --no-print-directory $$target CHECKS_PREBUILT=1 > $$log 2>&1; status=$$?; \
	echo "signoff: $$target ends at $$(date +%H:%M:%S) with status $$status"; \
	exit $$status

signoff-release: $(call check_inputs,$(BUILD)/final.gds views)
	@failed=""; \
	echo "signoff: signoff run $(SIGNOFF_CONFIG)"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: make $$check"; \
	    make --no-print-directory $$check PLACED=$(BUILD)/final.odb SLICED=$(BUILD)/final.odb \
	        SKEWED=$(BUILD)/final.odb CHECKS_DB=$(BUILD)/final.odb IDLE_POWER_SPEF=$(BUILD)/final.spef \
	        || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.0 FAIL:$$failed"; exit 1; fi; \
	echo "signoff: release 1.0 passed every check"

# Checks kept by the verification side add their targets to SIGNOFF_CHECKS
-include scripts/checks.mk
-include scripts/spares.mk
-include scripts/scan_enable.mk
-include scripts/integration.mk
-include scripts/flat_timing.mk
-include scripts/view_pin_caps.mk
-include eco/eco1/eco1.mk
-include flow/v2.mk
