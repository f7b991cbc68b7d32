SEQUENCE_DIR = $(BUILD)/sequence
SEQUENCE_TIMEOUT = 300
SEQUENCE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SEQUENCE_BENCH = tests/sequence/adana_mtk_sequence_tb.sv
SEQUENCE_BAD_RTL = $(SEQUENCE_DIR)/bad_input/pwr_seq.sv

.PHONY: sequence sequence-bad

# RTL files, run folder; the exit status lands in the folder's status file
define sequence_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@printf '%s\n' $(GATE_MODELS) $(1) $(SEQUENCE_BENCH) > $(2)/files.f
	@timeout $(SEQUENCE_TIMEOUT) $(call GATE_SIM_RUN,$(2)/files.f,tests/sequence,adana_mtk_sequence_tb,1) \
		> $(2)/sim.log 2>&1; echo $$? > $(2)/status
	@grep -E '^ROW .* FAIL$$' $(2)/sim.log | head -20 || true
	@echo "sequence: exit $$(cat $(2)/status) (124 is the time-out), $$(grep -c '^ROW ' $(2)/sim.log) rows," \
		"$$(grep -E -m1 '^SEQUENCE (PASS|FAIL)' $(2)/sim.log || echo 'no verdict'), log in $(2)/sim.log"
endef

# cycle counts of the integration note, measured on the RTL
sequence:
	$(call sequence_run,$(SEQUENCE_RTL),$(SEQUENCE_DIR)/rtl)
	@if [ "$$(cat $(SEQUENCE_DIR)/rtl/status)" = 0 ] && grep -qx 'SEQUENCE PASS' $(SEQUENCE_DIR)/rtl/sim.log; then \
		echo "sequence: passed"; \
	else \
		echo "sequence: failed"; exit 1; \
	fi

# a memory clear one cycle longer must fail the row that counts it
sequence-bad:
	@mkdir -p $(dir $(SEQUENCE_BAD_RTL))
	sed -E 's/(CLEAR_CYCLES = )520;/\1521;/' rtl/pwr_seq.sv > $(SEQUENCE_BAD_RTL)
	@grep -q 'CLEAR_CYCLES = 521;' $(SEQUENCE_BAD_RTL) || { echo "sequence-bad: no clear count found to stretch"; exit 1; }
	$(call sequence_run,$(filter-out rtl/pwr_seq.sv,$(SEQUENCE_RTL)) $(SEQUENCE_BAD_RTL),$(SEQUENCE_DIR)/bad)
	@if grep -qx 'SEQUENCE PASS' $(SEQUENCE_DIR)/bad/sim.log || [ "$$(cat $(SEQUENCE_DIR)/bad/status)" = 0 ]; then \
		echo "sequence-bad: the stretched clear passed"; exit 1; \
	elif ! grep -q '^ROW .*520 cycles of clear.* FAIL$$' $(SEQUENCE_DIR)/bad/sim.log; then \
		echo "sequence-bad: the run failed, but not on the clear count"; exit 1; \
	else \
		echo "sequence-bad: the stretched clear failed its row, as it must"; \
	fi
