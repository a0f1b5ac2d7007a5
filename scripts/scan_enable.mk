# Scan enable tree check

# Depth counted from the port, its buffer included, and latest arrival at
# an SE pin after the port, in shift mode at SS
SCAN_ENABLE_MAX_LEVELS ?= 6
SCAN_ENABLE_MAX_DELAY_PS ?= 1000
SCAN_ENABLE_THREADS ?= 4
SCAN_ENABLE_WORK ?= $(CHECKS_WORK)/scan_enable

scan_enable_run = DATABASE=$(SCAN_ENABLE_DB) SPEF=$(SCAN_ENABLE_SPEF) MODE=shift CORNERS=ss \
    THREADS=$(SCAN_ENABLE_THREADS) openroad -no_splash -threads $(SCAN_ENABLE_THREADS) -exit scripts/scan_enable.tcl

.PHONY: check-scan-enable test-check-scan-enable

check-scan-enable: $(call check_inputs,$(SCAN_ENABLE_DB))
	MAX_LEVELS=$(SCAN_ENABLE_MAX_LEVELS) MAX_DELAY_PS=$(SCAN_ENABLE_MAX_DELAY_PS) $(scan_enable_run)

# The check must fail once two buffers stand between the port and the
# tree. The edited tree is held to the unedited tree's own depth and latest
# arrival, so that the case fails on the two buffers alone, also where the
# tree has room under the limits.
test-check-scan-enable: $(call check_inputs,$(SCAN_ENABLE_DB))
	@mkdir -p $(SCAN_ENABLE_WORK)
	@echo "test: measuring the unedited tree on $(SCAN_ENABLE_DB)"
	@$(scan_enable_run) > $(SCAN_ENABLE_WORK)/unedited.log 2>&1 || { tail -5 $(SCAN_ENABLE_WORK)/unedited.log; exit 1; }
	@sed -n 's/^scan_en: shift ss: .* to \([0-9]*\) levels, .* to \([0-9.]*\) ps after the port,.*/\1 \2/p' \
	    $(SCAN_ENABLE_WORK)/unedited.log > $(SCAN_ENABLE_WORK)/unedited.txt
	@read levels delay < $(SCAN_ENABLE_WORK)/unedited.txt && [ -n "$$delay" ] || \
	    { echo "test: no levels and arrival found in $(SCAN_ENABLE_WORK)/unedited.log"; exit 1; }
	@echo "test: unedited tree $$(cut -d' ' -f1 $(SCAN_ENABLE_WORK)/unedited.txt) levels, latest $$(cut -d' ' -f2 $(SCAN_ENABLE_WORK)/unedited.txt) ps after the port"
	$(call expect_failure,scan_enable_deeper,MAX_LEVELS=$$(cut -d' ' -f1 $(SCAN_ENABLE_WORK)/unedited.txt) \
	    MAX_DELAY_PS=$$(cut -d' ' -f2 $(SCAN_ENABLE_WORK)/unedited.txt) EDIT=tests/cases/scan_enable_deeper.tcl \
	    $(scan_enable_run),^case:|^scan_en: shift ss:|FAIL)
	@grep -q "FAIL .* levels at" $(CHECKS_WORK)/cases/scan_enable_deeper.log && \
	    grep -q "FAIL latest arrival" $(CHECKS_WORK)/cases/scan_enable_deeper.log || \
	    { echo "test: the deeper tree did not fail on both its levels and its arrival"; exit 1; }
	@echo "test: the deeper tree failed on its levels and on its arrival"
