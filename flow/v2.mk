# Release 2.0: release 1.1's sources through the flow, with spares and a
# scan enable tree, in release 1.0's die

V2 ?= $(patsubst %/,%,$(dir $(BUILD)))/$(DESIGN)_v2
V2_CONFIG ?= signoff/$(DESIGN)_v2.toml
V2_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_v2
V2_LOGS := $(V2)/logs

# Release 1.0's core, so that the die, macros and pins stay where they are
V2_CORE_UM := 182.250 120.960

# Targets of the routed ECO in ps. Sign-off reads hold up to 0.5 ps worse
# than the flow's two-corner reports, and release 1.0 signed off at +2.8 ps
# setup and +2.2 ps hold, so both targets sit well above those margins.
# Delay cells go only to endpoints under 0.
V2_ECO_SETUP_TARGET_PS := 6.0
V2_ECO_HOLD_TARGET_PS := 5.0
V2_ECO_HOLD_FLOOR_PS := 0.0

# The tree builder hangs two key FIFO registers on trunk nets, 25 ps ahead
# of every leaf, which takes the core clock skew over its 80 ps limit
V2_TRUNK_SINK_BUFFER := BUFx4_ASAP7_75t_L

# The release's stage rules, run on release 2.0's build folder with the
# patched RTL, the fixed core and the two extra stages before repair
V2_VARS = BUILD=$(V2) RTL="$$(ls $(ECO1_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
    FLOORPLAN_CORE_UM="$(V2_CORE_UM)" REPAIR_START=$(V2)/6_1_scan_enable.odb CTS_TRUNK_SINK_BUFFER=$(V2_TRUNK_SINK_BUFFER) \
    ECO_SETUP_TARGET_PS=$(V2_ECO_SETUP_TARGET_PS) ECO_HOLD_TARGET_PS=$(V2_ECO_HOLD_TARGET_PS) \
    ECO_HOLD_FLOOR_PS=$(V2_ECO_HOLD_FLOOR_PS)

V2_STAGES := synth floorplan pdn scan gplace stitch spares scan-enable-tree repair place cts grt route eco gds views
.PHONY: $(addprefix v2-,$(V2_STAGES))
$(addprefix v2-,$(V2_STAGES)): v2-%: $(ECO1)/design.json
	@$(MAKE) --no-print-directory $* $(V2_VARS)

# Sign-off of release 2.0 and every own check on its database and views.
# The checks run in a make of their own on release 2.0's build folder.
V2_CHECKS := check-floorplan check-abstract check-spares check-slices check-clock-skew report-scan-enable \
    check-scan-enable check-scan-shift check-four-state check-four-state-netlist check-idle-power check-slvt \
    check-view-pin-caps integration flat-timing \
    test-check-spares test-check-abstract test-check-scan-enable test-check-floorplan-spares test-stitch-spares
V2_CHECK_VARS = CHECKS_PREBUILT=1 BUILD=$(V2) CHECKS_WORK=$(V2)/checks PLACED=$(V2)/final.odb \
    SLICED=$(V2)/final.odb SKEWED=$(V2)/final.odb CHECKS_DB=$(V2)/final.odb IDLE_POWER_SPEF=$(V2)/final.spef \
    SCAN_ENABLE_DB=$(V2)/final.odb SCAN_ENABLE_SPEF=$(V2)/final.spef FOUR_STATE_RTL=$(ECO1_SRC)/rtl \
    SPARES_DB=$(V2)/final.odb SPARES_LIST=$(V2)/views/$(DESIGN)_spares.csv \
    ABSTRACT_REFERENCE=$(BUILD)/views/$(DESIGN).lef ABSTRACT_CANDIDATE=$(V2)/views/$(DESIGN).lef

.PHONY: signoff-v2
signoff-v2:
	@failed=""; \
	echo "signoff: signoff run $(V2_CONFIG)"; \
	signoff run $(V2_CONFIG) $(SIGNOFF_FLAGS) --out $(V2_SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in $(V2_CHECKS); do \
	    echo "signoff: make $$check on release 2.0"; \
	    make --no-print-directory $$check $(V2_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: release 2.0 FAIL:$$failed"; exit 1; fi; \
	echo "signoff: release 2.0 passed every check"

# CI: release 2.0's lock, design and bench, and its flow through the
# spares and the scan enable tree with the placement checks and sign-off's
# early checks. Release 1.0's flow through the stitch runs the same stage
# scripts, so CI runs them once, on release 2.0.
V2_EARLY := $(V2)/6_1_scan_enable.odb
V2_CI_VARS = BUILD=$(V2) CHECKS_WORK=$(V2)/checks PLACED=$(V2_EARLY) SLICED=$(V2_EARLY) SPARES_DB=$(V2_EARLY)
.PHONY: ci-v2
ci-v2: $(ECO1)/design.json
	signoff run $(V2_CONFIG) --only lock,design,bench --out build/signoff/ci_v2
	@$(MAKE) --no-print-directory scan-enable-tree $(V2_VARS)
	DATABASE=$(V2_EARLY) MODE=func BUILD=$(V2) openroad -no_splash -exit flow/ci_checks.tcl
	DATABASE=$(V2_EARLY) MODE=shift BUILD=$(V2) openroad -no_splash -exit flow/ci_checks.tcl
	$(call expect_failure,ci_checks_unnamed_spare,EDIT=tests/cases/spare_unnamed_placed.tcl DATABASE=$(V2_EARLY) \
	    MODE=func BUILD=$(V2) openroad -no_splash -exit flow/ci_checks.tcl,other unclocked|cluster_)
	$(call expect_failure,ci_checks_shift_unconstrained,EDIT=tests/cases/shift_output_unconstrained.tcl DATABASE=$(V2_EARLY) \
	    MODE=shift BUILD=$(V2) openroad -no_splash -exit flow/ci_checks.tcl,ci: FAIL shift.sdc: check_setup reports)
	@for check in check-floorplan test-check-floorplan test-check-floorplan-spares test-stitch-spares \
	    check-slices test-check-slices check-spares test-check-spares; do \
	    $(MAKE) --no-print-directory $$check $(V2_VARS) $(V2_CI_VARS) || exit 1; \
	done
	signoff run $(V2_CONFIG) --early $(V2_EARLY) --out build/signoff/v2_early
