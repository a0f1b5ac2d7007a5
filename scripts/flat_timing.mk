# Flat timing of neighbouring copies and the timing models against it

FLAT_VIEWS ?= $(VIEWS)
FLAT_COPIES ?= 8
FLAT_JOBS ?= 2
FLAT_WORK ?= $(BUILD)/flat_timing
FLAT_PYTHON ?= python3
FLAT_CORNERS := ss ff
FLAT_MODES := func shift
FLAT_FILES := $(DESIGN).v $(DESIGN)_ss.spef $(DESIGN)_ff.spef \
    $(foreach corner,$(FLAT_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner)_min.lib)

# The models are written for the functional mode only, so the shift mode
# is timed flat alone. A model session takes the flat session's clock
# latency, so it waits for that session.
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),\
    $(foreach mode,$(FLAT_MODES),flat_$(corner)_$(mode)) model_$(corner)_func)
$(foreach corner,$(FLAT_CORNERS),\
    $(eval flat-session-model_$(corner)_func: flat-session-flat_$(corner)_func))

.PHONY: flat-timing flat-sessions test-flat-timing

# Time the row flat and on the models, then compare
flat-timing:
	@mkdir -p $(FLAT_WORK)
	@for file in $(FLAT_FILES); do \
	    test -s $(FLAT_VIEWS)/$$file || { echo "check-flat-timing: FAIL missing $(FLAT_VIEWS)/$$file"; exit 1; }; \
	done
	@echo "flat-timing: $(FLAT_COPIES) copies, $(FLAT_JOBS) sessions at a time"
	@start=$$(date +%s); \
	$(FLAT_PYTHON) integration/row_netlist.py --copies $(FLAT_COPIES) \
	    --block-netlist $(FLAT_VIEWS)/$(DESIGN).v --out $(FLAT_WORK)/row.v || exit 1; \
	for corner in $(FLAT_CORNERS); do \
	    $(FLAT_PYTHON) scripts/flat_timing/port_parasitics.py --spef $(FLAT_VIEWS)/$(DESIGN)_$$corner.spef \
	        --row $(FLAT_WORK)/row.v --out $(FLAT_WORK)/ports_$$corner.spef || exit 1; \
	done; \
	$(FLAT_PYTHON) scripts/flat_timing/port_parasitics.py --model --spef $(FLAT_VIEWS)/$(DESIGN)_ff.spef \
	    --row $(FLAT_WORK)/row.v --out $(FLAT_WORK)/ports_model.spef || exit 1; \
	$(MAKE) --no-print-directory -j$(FLAT_JOBS) flat-sessions || exit 1; \
	$(FLAT_PYTHON) scripts/flat_timing/check_row.py \
	    --flat $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	        $(corner):$(mode)=$(FLAT_WORK)/flat_$(corner)_$(mode).tsv)) \
	    --model $(foreach corner,$(FLAT_CORNERS),$(corner):func=$(FLAT_WORK)/model_$(corner)_func.tsv) || exit 1; \
	echo "flat-timing: took $$(( $$(date +%s) - start )) s"

flat-sessions: $(addprefix flat-session-,$(FLAT_SESSIONS))

# Run one row session
flat-session-%:
	@echo "flat-timing: $* started"
	@rm -f $(FLAT_WORK)/$*.tsv
	@start=$$(date +%s); \
	set -- $(subst _, ,$*); \
	ROW_VIEW=$$1 ROW_CORNER=$$2 ROW_MODE=$$3 ROW_VIEWS=$(FLAT_VIEWS) ROW_WORK=$(FLAT_WORK) \
	ROW_NETLIST=$(FLAT_WORK)/row.v ROW_LATENCY=$(FLAT_WORK)/flat_$$2_$$3.tsv \
	ROW_PORT_SPEF=$(FLAT_WORK)/ports_$$( [ $$1 = model ] && echo model || echo $$2 ).spef \
	ROW_RESULTS=$(FLAT_WORK)/$*.tsv \
	    sta -no_splash -threads 1 -exit scripts/flat_timing/row_timing.tcl > $(FLAT_WORK)/$*.log 2>&1 \
	    || { tail -20 $(FLAT_WORK)/$*.log; echo "check-flat-timing: FAIL $* did not run"; exit 1; }; \
	echo "flat-timing: $* took $$(( $$(date +%s) - start )) s"

# The check must fail on models whose m_lwe_tdata clock-to-output arcs
# are 6 ps early at FF, and name only those ports. A 3 ps shift stays
# within 1% of these arcs (365 to 420 ps), so it would rightly pass.
FLAT_CASE := $(FLAT_WORK)/cases/flat_shifted_arc
test-flat-timing:
	@mkdir -p $(FLAT_CASE)/views
	@for file in $(FLAT_FILES); do \
	    ln -sf $(abspath $(FLAT_VIEWS))/$$file $(FLAT_CASE)/views/$$file; \
	done
	@for model in $(DESIGN)_ff.lib $(DESIGN)_ff_min.lib; do \
	    rm -f $(FLAT_CASE)/views/$$model; \
	    $(FLAT_PYTHON) tests/cases/flat_shifted_arc.py --pin m_lwe_tdata --shift -6 \
	        $(FLAT_VIEWS)/$$model $(FLAT_CASE)/views/$$model || exit 1; \
	done
	$(call expect_failure,flat_shifted_arc,$(MAKE) --no-print-directory flat-timing \
	    FLAT_VIEWS=$(FLAT_CASE)/views FLAT_WORK=$(FLAT_CASE)/work FLAT_CORNERS=ff,differ by)
	@grep -q "FAIL ff:func unit[0-9]*_m_lwe_tdata.*differ by" $(CHECKS_WORK)/cases/flat_shifted_arc.log \
	    || { echo "test: flat_shifted_arc did not fail at m_lwe_tdata"; exit 1; }
	@! grep "differ by" $(CHECKS_WORK)/cases/flat_shifted_arc.log | grep -v "_m_lwe_tdata" \
	    || { echo "test: flat_shifted_arc failed at other ports too"; exit 1; }

# Run both in make signoff
SIGNOFF_CHECKS += flat-timing test-flat-timing
