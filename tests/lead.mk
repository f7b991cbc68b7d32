LEAD_DIR := $(BUILD)/power_good_lead
LEAD_SIGNOFF ?= $(SIGNOFF_DIR)/whole
# $(1): output folder, $(2): further environment
LEAD_RUN = env DATABASE=$(ECO_DIR)/$(TOP).odb SPEF=$(LEAD_SIGNOFF)/parasitics/slow_1p08V_125C.spef STAGE_DIR=$(1) $(2) \
	$(PNR_RUN) tests/power_good_lead.tcl

.PHONY: power-good-lead power-good-lead-bad

# the layout's part of the lead of pwr_good, on sign-off's extraction at slow, within the 40 ns lead
power-good-lead: $(ECO_DIR)/$(TOP).odb
	@mkdir -p $(LEAD_DIR)
	$(call run_logged,power good lead,$(call LEAD_RUN,$(LEAD_DIR)),$(LEAD_DIR)/lead.log)
	@cat $(LEAD_DIR)/power_good_lead.txt

# the same layout must fail against a lead of 30 ns
power-good-lead-bad: $(ECO_DIR)/$(TOP).odb
	@mkdir -p $(LEAD_DIR)/bad
	@if $(call LEAD_RUN,$(LEAD_DIR)/bad,LEAD=30) > $(LEAD_DIR)/bad/lead.log 2>&1; then \
		tail -3 $(LEAD_DIR)/bad/lead.log; echo "power-good-lead-bad: a lead of 30 ns passed"; exit 1; \
	fi
	@grep -m1 '^FAIL power good lead' $(LEAD_DIR)/bad/lead.log
	@echo "power-good-lead-bad: a lead of 30 ns was refused, as it must be"
