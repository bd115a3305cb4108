.PHONY: views

# GDS, abstract LEF, Liberty and SPEF at the slow and fast corners, the final netlist, the
# constraints of both modes and the pin order, in one folder.
VIEWS_DIR := $(BUILD)/views
views: $(FLOW_RESULTS)/7_final.odb $(FLOW_RESULTS)/7_final.gds
	$(call run_layout_script,flow/views.tcl,views_slow,VIEW_CORNER=slow VIEW_DIR=$(VIEWS_DIR))
	$(call run_layout_script,flow/views.tcl,views_fast,VIEW_CORNER=fast VIEW_DIR=$(VIEWS_DIR))
	cp $(FLOW_RESULTS)/7_final.gds $(VIEWS_DIR)/$(TOP).gds
