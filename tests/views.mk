VIEW_DIR := $(BUILD)/views
VIEW_RAW := $(VIEW_DIR)/raw
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
# a timing view for each mode at each corner
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
LIMITS := signoff/$(TOP).limits.toml
VIEW_SCRIPTS := flow/views.tcl flow/views_extract.tcl flow/views_liberty.tcl flow/views.py $(SETTINGS) flow/libraries.tcl
VIEW_NETLIST := $(VIEW_DIR)/$(TOP).v
VIEW_FILES := $(VIEW_DIR)/$(TOP).lef $(VIEW_NETLIST) $(VIEW_DIR)/$(TOP)_pg.v $(VIEW_DIR)/$(TOP).def $(VIEW_DIR)/$(TOP).gds \
	$(VIEW_DIR)/$(TOP).upf $(VIEW_DIR)/$(TOP)_pins.csv $(VIEW_DIR)/$(TOP)_scan.csv $(VIEW_DIR)/$(TOP)_spares.csv \
	$(foreach view,$(VIEW_TIMING),$(VIEW_DIR)/$(TOP)_$(view).lib) \
	$(foreach corner,$(SPEF_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
VIEWS_PY = python3 flow/views.py

.SECONDARY: $(foreach view,$(VIEW_TIMING),$(VIEW_RAW)/$(TOP)_$(view).lib $(VIEW_RAW)/$(TOP)_$(view).arrival) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_RAW)/$(TOP)_$(mode)_model.sdc)

.PHONY: views check-views check-views-bad

# one tool session at a time, also under make -j
.NOTPARALLEL: $(VIEW_DIR)/manifest.txt check-views check-views-bad

# hand-off views of the ECO layout
views: $(VIEW_DIR)/manifest.txt

$(VIEW_DIR)/manifest.txt: $(VIEW_FILES) flow/views.py
	$(VIEWS_PY) manifest --files $(VIEW_FILES) --out $@
	@grep -E ' $(TOP)\.(gds|lef)$$' $@

$(VIEW_DIR)/inputs.sha: $(ECO_DIR)/$(TOP).odb $(VIEW_SCRIPTS) FORCE
	$(content_stamp)

$(VIEW_RAW)/$(TOP).lef $(VIEW_RAW)/$(TOP).v $(VIEW_RAW)/$(TOP)_pg.v &: $(VIEW_DIR)/inputs.sha
	@mkdir -p $(VIEW_RAW)
	$(call run_logged,views,env ECO_DIR=$(ECO_DIR) RAW_DIR=$(VIEW_RAW) $(PNR_RUN) flow/views.tcl,$(VIEW_DIR)/views.log)

# the wires as sign-off extracts them
EXTRACT_RUN ?= $(VIEWER) -threads $(THREADS) -no_splash -exit

$(VIEW_RAW)/$(TOP).spef: $(ECO_DIR)/$(TOP).def $(VIEW_DIR)/inputs.sha
	@mkdir -p $(VIEW_RAW)
	$(call run_logged,extraction,env DEF=$(ECO_DIR)/$(TOP).def SPEF=$@.partial $(EXTRACT_RUN) flow/views_extract.tcl,$(VIEW_DIR)/extract.log)
	@mv $@.partial $@

$(VIEW_DIR)/$(TOP).lef: $(VIEW_RAW)/$(TOP).lef flow/views.py
	$(VIEWS_PY) lef --raw $< --tech-lef $(KIT_LEF)/sg13g2_tech.lef --out $@

$(VIEW_DIR)/$(TOP).v: $(VIEW_RAW)/$(TOP).v flow/views.py
	$(VIEWS_PY) copy --raw $< --comment // --what "final netlist, from the ECO layout" --out $@

$(VIEW_DIR)/$(TOP)_pg.v: $(VIEW_RAW)/$(TOP)_pg.v flow/views.py
	$(VIEWS_PY) copy --raw $< --comment // --what "final netlist with supply pins, from the ECO layout" --out $@

$(VIEW_DIR)/$(TOP).def: $(ECO_DIR)/$(TOP).def flow/views.py
	$(VIEWS_PY) copy --raw $< --comment "#" --what "routed layout of the ECO stage" --out $@

$(VIEW_DIR)/$(TOP).gds: $(GDS)
	cp $< $@

$(VIEW_DIR)/$(TOP)_spares.csv: $(ECO_DIR)/spares.csv
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_RAW)/$(TOP).spef flow/views.py
	$(VIEWS_PY) spef --raw $< --corner $* --out $@

# the timing views' constraints
$(VIEW_RAW)/$(TOP)_%_model.sdc: constraints/$(TOP)_%.sdc flow/views.py
	@mkdir -p $(VIEW_RAW)
	$(VIEWS_PY) model-sdc --sdc $< --out $@

# timing views, one session for each mode at each corner
# A mode's hand-off constraints count port delays from the mean clock arrival of its own sessions.
define mode_views
$$(VIEW_RAW)/$$(TOP)_$(1)_%.lib $$(VIEW_RAW)/$$(TOP)_$(1)_%.arrival: $$(VIEW_DIR)/$$(TOP)_%.spef $$(VIEW_RAW)/$$(TOP)_$(1)_model.sdc \
		$$(VIEW_DIR)/inputs.sha
	$$(call run_logged,views $(1) $$*,env ECO_DIR=$$(ECO_DIR) RAW_DIR=$$(VIEW_RAW) MODE=$(1) CORNER=$$* SPEF=$$< \
		SDC=$$(VIEW_RAW)/$$(TOP)_$(1)_model.sdc $$(PNR_RUN) flow/views_liberty.tcl,$$(VIEW_DIR)/views_$(1)_$$*.log)

$$(VIEW_DIR)/$$(TOP)_$(1)_%.lib: $$(VIEW_RAW)/$$(TOP)_$(1)_%.lib $$(VIEW_DIR)/$$(TOP).lef flow/views.py
	$$(VIEWS_PY) liberty --raw $$< --lef $$(VIEW_DIR)/$$(TOP).lef --mode $(1) --corner $$* --out $$@

# hand-off constraints, with the port budgets checked against the limits
$$(VIEW_DIR)/$$(TOP)_$(1).sdc: constraints/$$(TOP)_$(1).sdc $$(LIMITS) $$(VIEW_NETLIST) \
		$$(foreach corner,$$(VIEW_CORNERS),$$(VIEW_RAW)/$$(TOP)_$(1)_$$(corner).arrival) flow/views.py
	$$(VIEWS_PY) sdc --sdc $$< --mode $(1) --limits $$(LIMITS) --netlist $$(VIEW_NETLIST) \
		--arrival $$(foreach corner,$$(VIEW_CORNERS),$$(VIEW_RAW)/$$(TOP)_$(1)_$$(corner).arrival) --out $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_views,$(mode))))

$(VIEW_DIR)/$(TOP).upf: upf/$(TOP).upf $(VIEW_NETLIST) flow/views.py
	$(VIEWS_PY) upf --upf $< --netlist $(VIEW_NETLIST) --out $@

$(VIEW_DIR)/$(TOP)_pins.csv $(VIEW_DIR)/$(TOP)_scan.csv &: $(VIEW_NETLIST) $(VIEW_DIR)/$(TOP).def $(ECO_DIR)/scan_chains.txt \
		$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) flow/views.py
	$(VIEWS_PY) tables --netlist $(VIEW_NETLIST) --def $(VIEW_DIR)/$(TOP).def --chains $(ECO_DIR)/scan_chains.txt \
		--modes $(VIEW_MODES) --sdc $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) \
		--pins $(VIEW_DIR)/$(TOP)_pins.csv --scan $(VIEW_DIR)/$(TOP)_scan.csv

# the ports timed in a plain session on sign-off's own extraction, one mode and corner at a time
SIGNOFF_RUN ?= $(SIGNOFF_DIR)/whole
STA_RUN ?= sta -no_splash -exit
PORT_TIMING_DIR := $(VIEW_DIR)/check
PORT_TIMING := $(foreach view,$(VIEW_TIMING),$(PORT_TIMING_DIR)/ports_$(view).tsv)

define mode_port_timing
$$(PORT_TIMING_DIR)/ports_$(1)_%.tsv: $$(VIEW_NETLIST) $$(VIEW_RAW)/$$(TOP)_$(1)_model.sdc $$(SIGNOFF_RUN)/parasitics/%.spef \
		tests/port_timing.tcl tests/annotation.tcl
	@mkdir -p $$(PORT_TIMING_DIR)
	$$(call run_logged,port timing $(1) $$*,env NETLIST=$$(VIEW_NETLIST) SDC=$$(VIEW_RAW)/$$(TOP)_$(1)_model.sdc \
		SPEF=$$(SIGNOFF_RUN)/parasitics/$$*.spef MODE=$(1) CORNER=$$* OUT=$$@ $$(STA_RUN) tests/port_timing.tcl,$$(PORT_TIMING_DIR)/ports_$(1)_$$*.log)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_port_timing,$(mode))))

VIEW_CHECK_ARGS = --taps $(FLOORPLAN_DIR)/taps.txt $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	--timing $(mode)/$(corner)=$(PORT_TIMING_DIR)/ports_$(mode)_$(corner).tsv))

check-views: views $(PORT_TIMING) tests/check_views.py
	python3 tests/check_views.py --views $(VIEW_DIR) $(VIEW_CHECK_ARGS)

# each check must reject its own fault in an edited copy of the views
VIEWS_BAD_DIR := $(BUILD)/views_bad

check-views-bad: views $(PORT_TIMING) tests/check_views.py \
		tests/cases/views_bad/make_case.py
	@python3 tests/cases/views_bad/make_case.py --views $(VIEW_DIR) --out $(VIEWS_BAD_DIR)
	@if python3 tests/check_views.py --views $(VIEWS_BAD_DIR) $(VIEW_CHECK_ARGS) > $(VIEWS_BAD_DIR)/check.log 2>&1; then \
		cat $(VIEWS_BAD_DIR)/check.log; echo "check-views-bad: the bad case passed"; exit 1; \
	fi
	@while read -r check; do \
		if ! grep -q "^FAIL $$check:" $(VIEWS_BAD_DIR)/check.log; then \
			tail -20 $(VIEWS_BAD_DIR)/check.log; echo "check-views-bad: $$check did not fail"; exit 1; \
		fi; \
		grep -m2 "^FAIL $$check:" $(VIEWS_BAD_DIR)/check.log; \
	done < $(VIEWS_BAD_DIR)/expected.txt
	@echo "check-views-bad: every check rejected its fault, as it must"
