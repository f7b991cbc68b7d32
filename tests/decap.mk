DECAP_DIR := $(BUILD)/decap_probe
DECAP_RUN = python3 tests/decap_probe.py --threads 2
DECAP_BAD := tests/cases/decap_probe_bad/placement.txt

.PHONY: decap-probe decap-probe-bad

# one deck at a time, also under make -j
.NOTPARALLEL: decap-probe decap-probe-bad

# every cell that the flow may place, abutted to decap cells, under the kit's main and extra rules
decap-probe: tests/decap_probe.py $(SETTINGS)
	@mkdir -p $(DECAP_DIR)
	$(call run_logged,decap probe,$(DECAP_RUN) --run-dir $(DECAP_DIR)/cells,$(DECAP_DIR)/cells.log)
	@grep '^decap probe: ' $(DECAP_DIR)/cells.log | grep -v run_drc.py

# the same check must refuse a decap that overlaps the last site of an inverter, on M1.b
decap-probe-bad: tests/decap_probe.py $(DECAP_BAD)
	@mkdir -p $(DECAP_DIR)
	@if $(DECAP_RUN) --placement $(DECAP_BAD) --run-dir $(DECAP_DIR)/bad > $(DECAP_DIR)/bad.log 2>&1; then \
		tail -3 $(DECAP_DIR)/bad.log; echo "decap-probe-bad: the overlapping decap passed"; exit 1; \
	fi
	@grep -m1 '^FAIL M1\.b at .*sg13g2_inv_1 (test, .*sg13g2_decap_8 (right, ' $(DECAP_DIR)/bad.log || { \
		tail -20 $(DECAP_DIR)/bad.log; echo "decap-probe-bad: no M1.b found between the inverter and the decap"; exit 1; }
	@echo "decap-probe-bad: the overlapping decap was refused, as it must be"
