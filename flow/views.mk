include tools/views_tools.mk

.PHONY: views views-commit

# The committed views: abstract, timing models, constraints, pin order, spare-cell map and the
# spares' clock and reset taps. The sign-off's [[rebuilt]] entries compare them with the ones that
# each run builds.
COMMITTED_VIEWS := $(addprefix $(TOP).,lef slow.lib fast.lib func.sdc shift.sdc pins spares.csv spare_taps.csv)

# GDS, abstract LEF, Liberty at the slow and fast corners, one SPEF, the final netlist with and
# without supply pins, the constraints of both modes, the pin order, the spare-cell map and the
# spares' taps, in one folder.
# The ECO variant's views are built apart from the release's, which are committed in views/.
VIEWS_DIR := $(BUILD)/views$(if $(filter eco,$(RELEASE)),_eco)
COMMITTED_VIEWS_DIR := views$(if $(filter eco,$(RELEASE)),/eco)

# The source constraints and the hand-off ones are timed alike on the hand-off netlist, and every
# port slack must agree. $(1) mode
define check_handoff_sdc
	$(call run_timer_script,scripts/check_handoff_sdc.tcl,views_sdc_$(1)_source,SDC_CHECK_SDC=constraints/$(1).sdc \
	    SDC_CHECK_SLACKS=$(FLOW_REPORTS)/views_$(1)_source.slacks SDC_CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	    SDC_CHECK_SPEF=$(VIEWS_DIR)/$(TOP).spef)
	$(call run_timer_script,scripts/check_handoff_sdc.tcl,views_sdc_$(1),SDC_CHECK_SDC=$(VIEWS_DIR)/$(TOP).$(1).sdc \
	    SDC_CHECK_SLACKS=$(FLOW_REPORTS)/views_$(1).slacks SDC_CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	    SDC_CHECK_SPEF=$(VIEWS_DIR)/$(TOP).spef SDC_CHECK_REFERENCE=$(FLOW_REPORTS)/views_$(1)_source.slacks)
	tail -1 $(FLOW_LOGS)/views_sdc_$(1).log
endef

views: $(FLOW_RESULTS)/7_final.odb $(FLOW_RESULTS)/7_final.gds
	rm -rf $(VIEWS_DIR)
	$(call run_layout_script,flow/views.tcl,views_layout,VIEW_STEP=layout VIEW_DIR=$(VIEWS_DIR))
	$(call run_layout_script,flow/views.tcl,views_slow,VIEW_STEP=timing VIEW_CORNER=slow VIEW_DIR=$(VIEWS_DIR))
	$(call run_layout_script,flow/views.tcl,views_fast,VIEW_STEP=timing VIEW_CORNER=fast VIEW_DIR=$(VIEWS_DIR))
	$(call run_layout_script,flow/views.tcl,views_func,VIEW_STEP=constraints VIEW_MODE=func VIEW_DIR=$(VIEWS_DIR))
	$(call run_layout_script,flow/views.tcl,views_shift,VIEW_STEP=constraints VIEW_MODE=shift VIEW_DIR=$(VIEWS_DIR))
	cp $(FLOW_RESULTS)/7_final.gds $(VIEWS_DIR)/$(TOP).gds
	cp flow/$(TOP).pins $(VIEWS_DIR)/$(TOP).pins
	python3 scripts/spare_map.py --def $(FLOW_RESULTS)/7_final.def --islands flow/spare_islands.tcl --out $(VIEWS_DIR)/$(TOP).spares.csv \
	    --taps $(VIEWS_DIR)/$(TOP).spare_taps.csv $(if $(filter eco,$(RELEASE)),--eco-change $(ECO_CHANGE))
	$(call neutral_header,$(addprefix $(VIEWS_DIR)/$(TOP).,lef slow.lib fast.lib func.sdc shift.sdc))
	$(call check_handoff_sdc,func)
	$(call check_handoff_sdc,shift)
	python3 scripts/check_views.py --views $(VIEWS_DIR) --top $(TOP) --def $(FLOW_RESULTS)/7_final.def
	env FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) VIEW_TIMER='$(VIEW_TIMER)' \
	    bash scripts/test_check_views.sh $(VIEWS_DIR) $(FLOW_RESULTS)/7_final.def $(FLOW_REPORTS)

# Copies the built views into the committed folder; run it after make views.
views-commit:
	mkdir -p $(COMMITTED_VIEWS_DIR)
	for view in $(COMMITTED_VIEWS); do cp $(VIEWS_DIR)/$$view $(COMMITTED_VIEWS_DIR)/$$view; done
