INTEGRATION_DIR := $(BUILD)/integration
INTEGRATION_BAD_DIR := $(INTEGRATION_DIR)/bad
INTEGRATION_CORNERS := slow_1p08V_125C fast_1p32V_m40C
INTEGRATION_MODES := func shift
INTEGRATION_VIEWS := views/$(TOP).lef $(foreach corner,$(INTEGRATION_CORNERS),views/$(TOP)_func_$(corner).lib)
INTEGRATION_TOP := $(INTEGRATION_DIR)/integration_top.odb
INTEGRATION_REPORTS := $(foreach mode,$(INTEGRATION_MODES),$(foreach corner,$(INTEGRATION_CORNERS),\
	$(INTEGRATION_DIR)/timing_$(mode)_$(corner).txt))

.PHONY: integration integration-bad

# the top's sessions run one at a time, on two threads
.NOTPARALLEL: integration integration-bad
integration integration-bad $(INTEGRATION_DIR)/%: THREADS = 2

# a top of the hand-off views: link, straps on every tap, and timing in each mode at each corner
integration: $(INTEGRATION_REPORTS)
	@cat $^
	@echo "integration: the top links, every tap has a strap, and both modes meet timing at both corners"

$(INTEGRATION_TOP): tests/integration/top.v tests/integration/top.tcl tests/integration/top.sdc $(INTEGRATION_VIEWS)
	@mkdir -p $(INTEGRATION_DIR)
	$(call run_logged,integration top,env OUT_DIR=$(INTEGRATION_DIR) BLOCK_LEF=views/$(TOP).lef BLOCK_LIB_DIR=views \
		$(PNR_RUN) tests/integration/top.tcl,$(INTEGRATION_DIR)/top.log)
	@grep '^integration:' $(INTEGRATION_DIR)/top.log

# one mode and corner a session, on the mode's own view
define integration_timing
$$(INTEGRATION_DIR)/timing_$(1)_%.txt: $$(INTEGRATION_TOP) views/$$(TOP)_$(1)_%.lib tests/integration/timing.tcl tests/integration/top.sdc
	$$(call run_logged,integration timing $(1) $$*,env DATABASE=$$(INTEGRATION_TOP) MODE=$(1) CORNER=$$* \
		BLOCK_LIB=views/$$(TOP)_$(1)_$$*.lib SPEF=$$(INTEGRATION_DIR)/$(1)_$$*.spef REPORT=$$@.partial $$(PNR_RUN) \
		tests/integration/timing.tcl,$$(INTEGRATION_DIR)/timing_$(1)_$$*.log)
	@mv $$@.partial $$@
endef
$(foreach mode,$(INTEGRATION_MODES),$(eval $(call integration_timing,$(mode))))

# The top must refuse a LEF whose VDD_TRK tap lies off its strap, and timing must refuse a
# Liberty that leaves a lane input without its setup arc in func, or scan_en without its
# setup arc in shift.
integration-bad: $(INTEGRATION_TOP) tests/integration/make_bad.py tests/integration/top.tcl tests/integration/timing.tcl
	@python3 tests/integration/make_bad.py --views views --top $(TOP) --corner slow_1p08V_125C --out $(INTEGRATION_BAD_DIR)
	@if env OUT_DIR=$(INTEGRATION_BAD_DIR)/tap BLOCK_LEF=$(INTEGRATION_BAD_DIR)/$(TOP).lef BLOCK_LIB_DIR=views \
		$(PNR_RUN) tests/integration/top.tcl > $(INTEGRATION_BAD_DIR)/tap.log 2>&1; then \
		echo "integration-bad: the moved tap passed"; exit 1; \
	fi
	@grep -q 'integration: 1 of 16 taps have no strap' $(INTEGRATION_BAD_DIR)/tap.log || \
		{ tail -5 $(INTEGRATION_BAD_DIR)/tap.log; echo "integration-bad: the moved tap failed for another reason"; exit 1; }
	@grep 'strap no' $(INTEGRATION_BAD_DIR)/tap/taps.rpt
	@for case in 'func ev0_data[5]' 'shift scan_en'; do \
		set -- $$case; \
		if env DATABASE=$(INTEGRATION_TOP) MODE=$$1 CORNER=slow_1p08V_125C \
			BLOCK_LIB=$(INTEGRATION_BAD_DIR)/$(TOP)_$$1_slow_1p08V_125C.lib SPEF=$(INTEGRATION_BAD_DIR)/arc_$$1.spef \
			REPORT=$(INTEGRATION_BAD_DIR)/arc_$$1.txt $(PNR_RUN) tests/integration/timing.tcl > $(INTEGRATION_BAD_DIR)/arc_$$1.log 2>&1; then \
			echo "integration-bad: $$1 without the arc of $$2 passed"; exit 1; \
		fi; \
		grep -qF "endpoints without a timed path: 1 (u_mtk/$$2)" $(INTEGRATION_BAD_DIR)/arc_$$1.log || \
			{ tail -5 $(INTEGRATION_BAD_DIR)/arc_$$1.log; echo "integration-bad: $$1 without the arc of $$2 failed for another reason"; exit 1; }; \
		grep 'unconstrained' $(INTEGRATION_BAD_DIR)/arc_$$1.txt; \
	done
	@echo "integration-bad: the moved tap and both missing arcs were rejected, as they must be"
