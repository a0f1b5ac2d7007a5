# Spare cells and the abstract against release 1.0

# Spare clusters, mix, ties, protection, share and reach on a placed or
# routed database. REACH_UM and SHARE, set on the command line, change the
# limits of 25 um and 1%.
SPARES_DB ?= $(BUILD)/final.odb
SPARES_LIST ?=
SPARES_CHECK = DATABASE=$(SPARES_DB) openroad -no_splash -threads 4 -exit scripts/spare_report.tcl

# Abstract outline and pins of release 2.0 against release 1.0's
ABSTRACT_REFERENCE ?= build/yumberry_ks/views/yumberry_ks.lef
ABSTRACT_CANDIDATE ?= build/yumberry_ks_v2/views/yumberry_ks.lef
ABSTRACT_PYTHON ?= python3
ABSTRACT_CHECK = $(ABSTRACT_PYTHON) scripts/abstract_compare.py --reference $(ABSTRACT_REFERENCE)

.PHONY: check-spares test-check-spares check-abstract test-check-abstract

check-spares: $(call check_inputs,$(SPARES_DB))
	$(if $(SPARES_LIST),LIST=$(SPARES_LIST)) $(SPARES_CHECK)

# Each bad case must fail on its own rule, not on a fault of the database
test-check-spares: $(call check_inputs,$(SPARES_DB))
	$(call expect_failure,spares_cluster_removed,EDIT=tests/cases/spares_cluster_removed.tcl $(SPARES_CHECK),case:|FAIL)
	@grep -qE "FAIL ([0-9]+ cells lie beyond|spare share)" $(CHECKS_WORK)/cases/spares_cluster_removed.log \
	    || { echo "test: spares_cluster_removed failed on neither reach nor share"; exit 1; }
	$(call expect_failure,spares_output_used,EDIT=tests/cases/spares_output_used.tcl $(SPARES_CHECK),case:|FAIL)
	@grep -q "FAIL spare_[0-9]*_[a-z0-9_]*/[A-Z0-9]* drives net spare_case_net" $(CHECKS_WORK)/cases/spares_output_used.log \
	    || { echo "test: spares_output_used did not fail on the used output"; exit 1; }
	@grep -q "FAIL spare_[0-9]*_[a-z0-9_]* has no dont_touch" $(CHECKS_WORK)/cases/spares_output_used.log \
	    || { echo "test: spares_output_used did not fail on the missing dont_touch"; exit 1; }
	@echo "test: every spare bad case failed its check"

check-abstract:
	$(ABSTRACT_CHECK) --candidate $(ABSTRACT_CANDIDATE)

# A pin moved by one track must fail
test-check-abstract:
	@mkdir -p $(CHECKS_WORK)/cases
	$(ABSTRACT_PYTHON) tests/cases/abstract_pin_moved.py $(ABSTRACT_REFERENCE) $(CHECKS_WORK)/cases/abstract_pin_moved.lef
	$(call expect_failure,abstract_pin_moved,$(ABSTRACT_CHECK) --candidate $(CHECKS_WORK)/cases/abstract_pin_moved.lef,pin )
	@grep -q "pin s_key_tdata\[17\]: M5 RECT" $(CHECKS_WORK)/cases/abstract_pin_moved.log \
	    || { echo "test: abstract_pin_moved did not fail on s_key_tdata[17]"; exit 1; }
