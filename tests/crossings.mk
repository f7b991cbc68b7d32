CROSSINGS_DIR := $(BUILD)/crossings
DATABASE ?= $(BUILD)/eco/$(TOP).odb
CROSSINGS_STAGE = $(notdir $(patsubst %/,%,$(dir $(DATABASE))))
CROSSINGS_BAD_DIR := $(CROSSINGS_DIR)/bad

.PHONY: crossings crossings-bad

# every net between the domains with its clamp and rows
crossings: $(DATABASE)
	@mkdir -p $(CROSSINGS_DIR)
	$(call run_logged,crossings,env DATABASE=$(DATABASE) REPORT=$(CROSSINGS_DIR)/$(CROSSINGS_STAGE).rpt \
		$(PNR_RUN) flow/crossings.tcl,$(CROSSINGS_DIR)/$(CROSSINGS_STAGE).log)
	@grep '^crossings:' $(CROSSINGS_DIR)/$(CROSSINGS_STAGE).log

# the report must fail on a placed design with a clamp and an always-on buffer in switched rows
crossings-bad: $(PLACE_DIR)/$(TOP).odb
	@mkdir -p $(CROSSINGS_BAD_DIR)
	$(call run_logged,crossings-bad,env SOURCE=$(PLACE_DIR)/$(TOP).odb OUTPUT=$(CROSSINGS_BAD_DIR)/$(TOP).odb \
		EXPECTED=$(CROSSINGS_BAD_DIR)/expected.txt $(PNR_RUN) tests/cases/crossings_bad/make_case.tcl,$(CROSSINGS_BAD_DIR)/make_case.log)
	@if env DATABASE=$(CROSSINGS_BAD_DIR)/$(TOP).odb REPORT=$(CROSSINGS_BAD_DIR)/crossings.rpt \
		$(PNR_RUN) flow/crossings.tcl > $(CROSSINGS_BAD_DIR)/crossings.log 2>&1; then \
		grep '^crossings:' $(CROSSINGS_BAD_DIR)/crossings.log; echo "crossings-bad: the bad case passed"; exit 1; \
	fi
	@while read -r label name; do \
		if ! grep -qF "exception $$label $$name " $(CROSSINGS_BAD_DIR)/crossings.rpt; then \
			tail -5 $(CROSSINGS_BAD_DIR)/crossings.log; echo "crossings-bad: $$label $$name not reported"; exit 1; \
		fi; \
		grep -F "exception $$label $$name " $(CROSSINGS_BAD_DIR)/crossings.rpt; \
	done < $(CROSSINGS_BAD_DIR)/expected.txt
	@echo "crossings-bad: the bad case was rejected, as it must be"
