# Own sign-off checks

CHECKS_WORK ?= build/checks
CHECKS_PYTHON ?= python3
CHECKS_DB ?= $(or $(BUILD),build/yumberry_ks)/7_dplace.odb

# Scan shift through every chain, on a given netlist or else the database's
SCAN_SHIFT_DB ?= $(CHECKS_DB)
SCAN_SHIFT_NETLIST ?=
SCAN_CHAINS ?= $(or $(BUILD),build/yumberry_ks)/scan_chains.txt

# Idle power against full load, the specification's 15%
IDLE_POWER_DB ?= $(CHECKS_DB)
IDLE_POWER_SPEF ?=
IDLE_POWER_LIMIT ?= 0.15

# SLVT share of the standard cells, the specification's 35%
SLVT_DB ?= $(CHECKS_DB)
SLVT_LIMIT ?= 0.35

# Four-state check on a netlist, with the clock of every register watched
FOUR_STATE_DB ?= $(CHECKS_DB)
FOUR_STATE_NETLIST ?=

.PHONY: check-scan-shift check-four-state check-four-state-netlist check-idle-power check-slvt test-own-checks \
    test-check-floorplan-spares test-stitch-spares

# Run them all in make signoff
SIGNOFF_CHECKS += check-scan-shift check-four-state check-four-state-netlist check-idle-power check-slvt \
    test-own-checks test-check-floorplan-spares test-stitch-spares

check-scan-shift:
	$(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py --database $(SCAN_SHIFT_DB) \
	    $(if $(SCAN_SHIFT_NETLIST),--netlist $(SCAN_SHIFT_NETLIST)) --chains $(SCAN_CHAINS) --work $(CHECKS_WORK)/scan_shift

FOUR_STATE_RTL ?= rtl

check-four-state:
	$(CHECKS_PYTHON) scripts/four_state/four_state.py --rtl $(FOUR_STATE_RTL) --work $(CHECKS_WORK)/four_state

check-four-state-netlist:
	$(CHECKS_PYTHON) scripts/four_state/four_state.py --database $(FOUR_STATE_DB) \
	    $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST)) --work $(CHECKS_WORK)/four_state_netlist

check-idle-power:
	$(CHECKS_PYTHON) scripts/idle_power/idle_power.py --database $(IDLE_POWER_DB) \
	    --spef "$(IDLE_POWER_SPEF)" --limit $(IDLE_POWER_LIMIT) --work $(CHECKS_WORK)/idle_power

check-slvt:
	DATABASE=$(SLVT_DB) SLVT_LIMIT=$(SLVT_LIMIT) openroad -no_splash -threads 4 -exit scripts/slvt_share.tcl

# Run one bad case, which must end in its check's FAIL line
define expect_failure
	@echo "test: $(1) must fail"
	@mkdir -p $(CHECKS_WORK)/cases
	@if $(2) > $(CHECKS_WORK)/cases/$(1).log 2>&1; then \
	    tail -5 $(CHECKS_WORK)/cases/$(1).log; \
	    echo "test: $(1) passed its check, which is wrong"; exit 1; \
	fi
	@grep -q "^check-.*: FAIL" $(CHECKS_WORK)/cases/$(1).log || \
	    { tail -5 $(CHECKS_WORK)/cases/$(1).log; echo "test: $(1) stopped before its check"; exit 1; }
	@grep -E "$(3)" $(CHECKS_WORK)/cases/$(1).log | sed 's/^/test:   /'
	@echo "test: $(1) failed its check"
endef

# Every bad case in tests/cases must fail its check
test-own-checks:
	@mkdir -p $(CHECKS_WORK)/cases
	@DATABASE=$(SCAN_SHIFT_DB) NETLIST=$(CHECKS_WORK)/cases/scan_shift_good.v \
	    openroad -no_splash -threads 4 -exit scripts/netlist_sim/write_netlist.tcl > $(CHECKS_WORK)/cases/netlist.log 2>&1
	@for mode in swap cut unnamed_spare; do \
	    $(CHECKS_PYTHON) tests/cases/scan_shift_break.py $$mode $(CHECKS_WORK)/cases/scan_shift_good.v \
	        $(SCAN_CHAINS) $(CHECKS_WORK)/cases/scan_shift_$$mode.v || exit 1; \
	done
	$(call expect_failure,scan_shift_swap,$(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py \
	    --netlist $(CHECKS_WORK)/cases/scan_shift_swap.v --chains $(SCAN_CHAINS) \
	    --work $(CHECKS_WORK)/cases/scan_shift_swap,first at cycle|chains fail)
	$(call expect_failure,scan_shift_cut,$(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py \
	    --netlist $(CHECKS_WORK)/cases/scan_shift_cut.v --chains $(SCAN_CHAINS) \
	    --work $(CHECKS_WORK)/cases/scan_shift_cut,first at cycle|chains fail)
	$(call expect_failure,scan_shift_unnamed_spare,$(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py \
	    --netlist $(CHECKS_WORK)/cases/scan_shift_unnamed_spare.v --chains $(SCAN_CHAINS) \
	    --work $(CHECKS_WORK)/cases/scan_shift_unnamed_spare,skipped by name|not in the chains)
	$(call expect_failure,four_state_short_reset,$(CHECKS_PYTHON) scripts/four_state/four_state.py \
	    --case tests/cases/four_state_short_reset.txt --work $(CHECKS_WORK)/cases/four_state_short_reset,unknown values)
	$(call expect_failure,four_state_no_reset,$(CHECKS_PYTHON) scripts/four_state/four_state.py \
	    --patch tests/cases/four_state_no_reset.patch --work $(CHECKS_WORK)/cases/four_state_no_reset,unknown values)
	$(call expect_failure,four_state_netlist_unnamed_spare,$(CHECKS_PYTHON) scripts/four_state/four_state.py \
	    --netlist $(CHECKS_WORK)/cases/scan_shift_unnamed_spare.v \
	    --work $(CHECKS_WORK)/cases/four_state_netlist_unnamed_spare,skipped by name|never clocked)
	$(call expect_failure,idle_power_idle_window,$(CHECKS_PYTHON) scripts/idle_power/idle_power.py \
	    --database $(IDLE_POWER_DB) --spef "$(IDLE_POWER_SPEF)" --limit $(IDLE_POWER_LIMIT) \
	    --work $(CHECKS_WORK)/idle_power --case tests/cases/idle_power_idle_window.txt,of full load)
	$(call expect_failure,idle_power_lowered_limit,$(CHECKS_PYTHON) scripts/idle_power/idle_power.py \
	    --database $(IDLE_POWER_DB) --spef "$(IDLE_POWER_SPEF)" --limit $(IDLE_POWER_LIMIT) \
	    --work $(CHECKS_WORK)/idle_power --case tests/cases/idle_power_lowered_limit.txt,of full load)
	$(call expect_failure,slvt_swapped,DATABASE=$(SLVT_DB) SLVT_LIMIT=$(SLVT_LIMIT) EDIT=tests/cases/slvt_swapped.tcl \
	    openroad -no_splash -threads 4 -exit scripts/slvt_share.tcl,SLVT share)
	@echo "test: every bad case failed its check"

# The floorplan and scan check must fail on a spare flip-flop without its
# spare_* name, which it counts as a scan register outside the chains
test-check-floorplan-spares: $(call check_inputs,$(BUILD)/2_floorplan.odb $(PLACED))
	$(call expect_failure,spare_unnamed_placed,FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(PLACED) \
	    SETTINGS=$(FLOORPLAN_SETTINGS) EDIT=tests/cases/spare_unnamed_placed.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl,case:|skipped by name|check: FAIL)
	@grep -q "check: FAIL .* scan registers are in the chains" $(CHECKS_WORK)/cases/spare_unnamed_placed.log || \
	    { echo "test: spare_unnamed_placed failed on something other than the chain count"; exit 1; }

# The stitch must stop on a spare flip-flop without its spare_* name and
# pass over one with it. Each run has a scratch build folder that holds a
# link to the placed database, so that the build itself is never written.
STITCH_SPARES_WORK := $(CHECKS_WORK)/stitch_spares

test-stitch-spares: $(call check_inputs,$(BUILD)/5_gplace.odb)
	@test -f $(BUILD)/5_gplace.odb || { echo "test: no database at $(BUILD)/5_gplace.odb"; exit 1; }
	@for case in unnamed named; do \
	    rm -rf $(STITCH_SPARES_WORK)/$$case; \
	    mkdir -p $(STITCH_SPARES_WORK)/$$case; \
	    ln -s $(abspath $(BUILD)/5_gplace.odb) $(STITCH_SPARES_WORK)/$$case/5_gplace.odb; \
	done
	@echo "test: tests/cases/spare_unnamed_stitch.tcl must stop the stitch"
	@if BUILD=$(STITCH_SPARES_WORK)/unnamed THREADS=4 EDIT=tests/cases/spare_unnamed_stitch.tcl \
	    openroad -no_splash -exit flow/6_1_stitch.tcl > $(STITCH_SPARES_WORK)/unnamed/stitch.log 2>&1; then \
	    echo "test: the stitch passed over the unnamed spare, which is wrong"; exit 1; \
	fi
	@grep -q "no clock port found behind" $(STITCH_SPARES_WORK)/unnamed/stitch.log || \
	    { tail -5 $(STITCH_SPARES_WORK)/unnamed/stitch.log; echo "test: the stitch stopped for another reason"; exit 1; }
	@grep "no clock port found behind" $(STITCH_SPARES_WORK)/unnamed/stitch.log | sed 's/^/test:   /'
	@echo "test: tests/cases/spare_named_stitch.tcl must pass the stitch"
	@BUILD=$(STITCH_SPARES_WORK)/named THREADS=4 EDIT=tests/cases/spare_named_stitch.tcl \
	    openroad -no_splash -exit flow/6_1_stitch.tcl > $(STITCH_SPARES_WORK)/named/stitch.log 2>&1 || \
	    { tail -5 $(STITCH_SPARES_WORK)/named/stitch.log; echo "test: the stitch stopped on a named spare"; exit 1; }
	@grep -q "1 spare flip-flops skipped by name" $(STITCH_SPARES_WORK)/named/stitch.log || \
	    { echo "test: the stitch did not skip the named spare"; exit 1; }
	@grep "spare flip-flops skipped by name" $(STITCH_SPARES_WORK)/named/stitch.log | sed 's/^/test:   /'
	@if grep -q spare_ $(STITCH_SPARES_WORK)/named/scan_chains.txt; then \
	    echo "test: the named spare is in a chain"; exit 1; \
	fi
	@echo "test: the stitch stopped on the unnamed spare and skipped the named one"
