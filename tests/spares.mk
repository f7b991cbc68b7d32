SPARES_VIEW := views/$(TOP)_spares.csv
SPARES_BAD_DIR := $(BUILD)/check_spares_bad

.PHONY: check-spares check-spares-bad

# the committed spare table against the final layout and netlist
check-spares: $(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).v tests/check_spares.py flow/spare_table.py
	python3 tests/check_spares.py --table $(SPARES_VIEW) --def $(ECO_DIR)/$(TOP).def --netlist $(ECO_DIR)/$(TOP).v

# $(1) case folder, $(2) log
define spares_case
	python3 tests/check_spares.py --table $(SPARES_BAD_DIR)/spares.csv --def $(1)/design.def --netlist $(1)/design.v > $(2) 2>&1
endef

# The small layout must pass, and its faulty copy must fail each reason exactly on its own faults.
check-spares-bad: tests/check_spares.py flow/spare_table.py tests/cases/spares_bad/make_case.py
	@python3 tests/cases/spares_bad/make_case.py $(SPARES_BAD_DIR)
	@python3 flow/spare_table.py --def $(SPARES_BAD_DIR)/good/design.def --out $(SPARES_BAD_DIR)/spares.csv
	@if ! $(call spares_case,$(SPARES_BAD_DIR)/good,$(SPARES_BAD_DIR)/good.log); then \
		cat $(SPARES_BAD_DIR)/good.log; echo "check-spares-bad: the good case failed"; exit 1; \
	fi
	@if $(call spares_case,$(SPARES_BAD_DIR)/bad,$(SPARES_BAD_DIR)/bad.log); then \
		cat $(SPARES_BAD_DIR)/bad.log; echo "check-spares-bad: the bad case passed"; exit 1; \
	fi
	@while read -r reason count; do \
		if ! grep -q "^FAIL  $$reason: .* ($$count not" $(SPARES_BAD_DIR)/bad.log; then \
			cat $(SPARES_BAD_DIR)/bad.log; echo "check-spares-bad: $$reason did not fail $$count times"; exit 1; \
		fi; \
		grep "^FAIL  $$reason:" $(SPARES_BAD_DIR)/bad.log; \
	done < $(SPARES_BAD_DIR)/bad/expected.txt
	@echo "check-spares-bad: the good case passed and each reason failed on its own faults, as it must"
