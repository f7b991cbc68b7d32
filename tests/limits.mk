LIMIT_RATIO_DIR := $(BUILD)/limit_ratio
LIMIT_RATIO_SIGNOFF ?= $(SIGNOFF_DIR)/whole
LIMIT_RATIO_MODES := func shift
LIMIT_RATIO_CASE := tests/cases/limit_ratio_bad
LIMIT_RATIO_BAD_DIR := $(LIMIT_RATIO_DIR)/bad
STA_RUN ?= sta -no_splash -exit

.PHONY: limit-ratio limit-ratio-bad $(addprefix limit-ratio-,$(LIMIT_RATIO_MODES))

# every net within 90% of its load limit and every pin within 90% of its slew limit, at slow on sign-off's extraction
limit-ratio: $(addprefix limit-ratio-,$(LIMIT_RATIO_MODES))

$(addprefix limit-ratio-,$(LIMIT_RATIO_MODES)): limit-ratio-%:
	@mkdir -p $(LIMIT_RATIO_DIR)
	@echo "limit ratio $*: $(LIMIT_RATIO_SIGNOFF)"
	@env NETLIST=$(LIMIT_RATIO_SIGNOFF)/layout/final.v SPEF=$(LIMIT_RATIO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		SDC=constraints/$(TOP)_$*.sdc REPORT=$(LIMIT_RATIO_DIR)/$*.rpt $(STA_RUN) tests/limit_ratio.tcl \
		> $(LIMIT_RATIO_DIR)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && ! grep -q '^limit ratio: FAIL' $(LIMIT_RATIO_DIR)/$*.log; then \
		tail -20 $(LIMIT_RATIO_DIR)/$*.log; echo "limit ratio $*: the check did not run, see $(LIMIT_RATIO_DIR)/$*.log"; \
	else \
		grep -v '^over ' $(LIMIT_RATIO_DIR)/$*.rpt; grep -m20 '^over ' $(LIMIT_RATIO_DIR)/$*.rpt; tail -1 $(LIMIT_RATIO_DIR)/$*.log; \
	fi; \
	exit $$status

# the check must fail on a small case with a net at 94% of its load once the SPEF's 1.12 scale is applied and a pin
# over the SDC's slew limit, on a missing parasitics file, and on a driver whose net the SPEF leaves out
limit-ratio-bad:
	@mkdir -p $(LIMIT_RATIO_BAD_DIR)
	@if env DESIGN=limit_case NETLIST=$(LIMIT_RATIO_CASE)/limit_case.v SPEF=$(LIMIT_RATIO_CASE)/limit_case.spef \
		SDC=$(LIMIT_RATIO_CASE)/limit_case.sdc REPORT=$(LIMIT_RATIO_BAD_DIR)/case.rpt $(STA_RUN) tests/limit_ratio.tcl \
		> $(LIMIT_RATIO_BAD_DIR)/case.log 2>&1; then \
		cat $(LIMIT_RATIO_BAD_DIR)/case.log; echo "limit-ratio-bad: the bad case passed"; exit 1; \
	fi
	@while read -r line; do \
		if ! grep -qxF "$$line" $(LIMIT_RATIO_BAD_DIR)/case.rpt; then \
			tail -20 $(LIMIT_RATIO_BAD_DIR)/case.log; echo "limit-ratio-bad: '$$line' not reported"; exit 1; \
		fi; \
		echo "$$line"; \
	done < $(LIMIT_RATIO_CASE)/expected.txt
	@if env DESIGN=limit_case NETLIST=$(LIMIT_RATIO_CASE)/limit_case.v SPEF=$(LIMIT_RATIO_BAD_DIR)/missing.spef \
		SDC=$(LIMIT_RATIO_CASE)/limit_case.sdc REPORT=$(LIMIT_RATIO_BAD_DIR)/missing.rpt $(STA_RUN) tests/limit_ratio.tcl \
		> $(LIMIT_RATIO_BAD_DIR)/missing.log 2>&1; then \
		cat $(LIMIT_RATIO_BAD_DIR)/missing.log; echo "limit-ratio-bad: a missing SPEF passed"; exit 1; \
	fi
	@grep -m1 'is missing' $(LIMIT_RATIO_BAD_DIR)/missing.log
	@awk '/^\*D_NET \*5 /{skip=1} skip && /^\*END/{skip=0; next} !skip' $(LIMIT_RATIO_CASE)/limit_case.spef \
		> $(LIMIT_RATIO_BAD_DIR)/unannotated.spef
	@if env DESIGN=limit_case NETLIST=$(LIMIT_RATIO_CASE)/limit_case.v SPEF=$(LIMIT_RATIO_BAD_DIR)/unannotated.spef \
		SDC=$(LIMIT_RATIO_CASE)/limit_case.sdc REPORT=$(LIMIT_RATIO_BAD_DIR)/unannotated.rpt $(STA_RUN) tests/limit_ratio.tcl \
		> $(LIMIT_RATIO_BAD_DIR)/unannotated.log 2>&1; then \
		cat $(LIMIT_RATIO_BAD_DIR)/unannotated.log; echo "limit-ratio-bad: a driver without parasitics passed"; exit 1; \
	fi
	@grep -m1 'parasitics not read for every net' $(LIMIT_RATIO_BAD_DIR)/unannotated.log
	@echo "limit-ratio-bad: the bad case was rejected, as it must be"
