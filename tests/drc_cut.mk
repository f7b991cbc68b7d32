DRC_CUT_DIR := $(BUILD)/drc_cut
DRC_CUT_RUN = python3 tests/drc_cut.py --top $(TOP) --def $(ECO_DIR)/$(TOP).def
# the rows' gap of release 1.2, whose n-wells of the two domains stood 1.44 um apart
DRC_CUT_BAD_GAP := 1.92

.PHONY: drc-cut drc-cut-bad

# the kit's main and maximal decks in deep mode on cut-outs along the edges between the domains
drc-cut: $(GDS) $(ECO_DIR)/$(TOP).def tests/drc_cut.py
	@mkdir -p $(DRC_CUT_DIR)
	$(call run_logged,drc-cut,$(DRC_CUT_RUN) --gds $(GDS) --run-dir $(DRC_CUT_DIR)/layout \
		--report $(DRC_CUT_DIR)/layout.rpt,$(DRC_CUT_DIR)/layout.log)
	@cat $(DRC_CUT_DIR)/layout.rpt

# the same check must refuse the layout with the rows of the two domains as close as in release 1.2
drc-cut-bad: $(GDS) $(ECO_DIR)/$(TOP).def tests/drc_cut.py
	@mkdir -p $(DRC_CUT_DIR)
	@if $(DRC_CUT_RUN) --gds $(GDS) --run-dir $(DRC_CUT_DIR)/bad --report $(DRC_CUT_DIR)/bad.rpt \
		--narrow-gap $(DRC_CUT_BAD_GAP) > $(DRC_CUT_DIR)/bad.log 2>&1; then \
		cat $(DRC_CUT_DIR)/bad.rpt; echo "drc-cut-bad: the narrowed gaps passed"; exit 1; \
	fi
	@for side in west east; do \
		if ! grep -q "^FAIL $$side: NW.b1:" $(DRC_CUT_DIR)/bad.rpt; then \
			tail -20 $(DRC_CUT_DIR)/bad.log; echo "drc-cut-bad: NW.b1 was not found in the $$side cut-out"; exit 1; \
		fi; \
		grep -m1 "^FAIL $$side: NW.b1:" $(DRC_CUT_DIR)/bad.rpt; \
	done
	@echo "drc-cut-bad: the narrowed gaps were refused, as they must be"
