include tools/backend_tools.mk

.PHONY: cts route eco finish gds eco-base clock-report reset-report backend layout-cells scan-enable-timing mbist-timing spare-plan \
        spare-wire-delay

KIT_GDS   := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
             $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
LAYOUT_LEFS := $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
               $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
GDS_MAP   := $(PLATFORM_DIR)/sg13g2.map

# INPUT STAMPS
ifeq ($(RELEASE),3.1)
$(STAMPS)/cts.sha: $(FLOW_RESULTS)/4_place.odb FORCE
	$(call stamp,cts,$(FLOW_RESULTS)/4_place.odb flow/cts.tcl $(FLOW_SETTINGS) $(FUNC_SDC),$(CTS_TOOL_ARGS))
$(STAMPS)/route.sha: $(FLOW_RESULTS)/5_cts.odb FORCE
	$(call stamp,route,$(FLOW_RESULTS)/5_cts.odb flow/route.tcl $(FLOW_SETTINGS) $(FUNC_SDC),)
$(STAMPS)/eco.sha: $(FLOW_RESULTS)/6_route.odb FORCE
	$(call stamp,eco,$(FLOW_RESULTS)/6_route.odb flow/eco.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC),)
$(STAMPS)/finish.sha: $(FLOW_RESULTS)/6_eco.odb FORCE
	$(call stamp,finish,$(FLOW_RESULTS)/6_eco.odb flow/finish.tcl $(FLOW_SETTINGS) $(FUNC_SDC),)
endif
$(STAMPS)/gds.sha: $(FLOW_RESULTS)/7_final.odb FORCE
	$(call stamp,gds,$(FLOW_RESULTS)/7_final.def flow/gds.py $(KIT_GDS) $(LAYOUT_LEFS) $(GDS_MAP),)

# CLOCK TREE, ROUTING, ECO AND FINISH
ifeq ($(RELEASE),3.1)
# The ECO stage repairs the routed database on extracted wires in both modes and routes the
# changes again.
$(FLOW_RESULTS)/5_cts.odb: FLOW_ENV += CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)'
$(FLOW_RESULTS)/5_cts.odb: $(STAMPS)/cts.sha
	$(call run_layout,cts)
$(FLOW_RESULTS)/6_route.odb: $(STAMPS)/route.sha
	$(call run_layout,route)
$(FLOW_RESULTS)/6_eco.odb: $(STAMPS)/eco.sha
	$(call run_layout,eco)
$(FLOW_RESULTS)/7_final.odb: $(STAMPS)/finish.sha
	$(call run_layout,finish)
else
# METAL-ONLY ECO
# The release's layout is built first, in its own make run. Before the change, the start's placed
# cells must match the committed digest of release 3.0's, and after it the final layout's too, so
# the variant runs at commit d6414dd, whose layout is release 3.0's.
ECO_DIGEST := eco/release_3_0_cells.digest

eco-base:
	$(MAKE) --no-print-directory RELEASE=3.1 gds

$(STAMPS)/eco_metal.sha: eco-base FORCE
	$(call stamp,eco_metal,$(ECO_START)/7_final.def $(ECO_START)/scan_chains.txt flow/eco_metal.tcl $(ECO_CHANGE) \
	    $(FLOW_SETTINGS) $(FUNC_SDC) $(ECO_DIGEST),)

$(FLOW_RESULTS)/7_final.odb: FLOW_ENV += ECO_START=$(ECO_START) ECO_CHANGE=$(ECO_CHANGE)
$(FLOW_RESULTS)/7_final.odb: $(STAMPS)/eco_metal.sha
	python3 scripts/cell_digest.py check --def $(ECO_START)/7_final.def --digest $(ECO_DIGEST)
	$(call run_layout,eco_metal)
	python3 scripts/cell_digest.py check --def $(FLOW_RESULTS)/7_final.def --digest $(ECO_DIGEST)
endif

# The merge reads the final DEF with absolute LEF paths, so vias do not depend on the DEF's folder.
$(FLOW_RESULTS)/7_final.gds: $(STAMPS)/gds.sha
	mkdir -p $(FLOW_LOGS)
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_RESULTS)/7_final.def --map $(GDS_MAP) --top $(TOP) \
	    $(foreach lef,$(LAYOUT_LEFS),--lef $(abspath $(lef))) $(foreach gds,$(KIT_GDS),--cells $(gds)) \
	    --out $@ > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }

cts: $(FLOW_RESULTS)/5_cts.odb
route: $(FLOW_RESULTS)/6_route.odb
eco: $(FLOW_RESULTS)/6_eco.odb
finish: $(FLOW_RESULTS)/7_final.odb
gds: $(FLOW_RESULTS)/7_final.gds
backend: gds clock-report reset-report

# CLOCK REPORT
# Skew and insertion delay of each clock in each mode, on the tree stage and on the final database.
# $(1) stage, $(2) mode, $(3) parasitics (placement or extracted)
define clock_report
	$(call run_layout_script,scripts/clock_report.tcl,clock_report_$(1)_$(2),CLOCK_REPORT_DB=$(FLOW_RESULTS)/$(1).odb CLOCK_REPORT_MODE=$(2) CLOCK_REPORT_SDC=constraints/$(2).sdc CLOCK_REPORT_PARASITICS=$(3) CLOCK_REPORT_FILE=$(FLOW_REPORTS)/clock_$(1)_$(2).rpt)
endef

# SCAN ENABLE TIMING
# scan_en and scan_mode are held by case analysis in both modes, so their delays to the pins are
# reported here, one corner a session, against the shift clock with the scan inputs' budget.
scan-enable-timing: $(FLOW_RESULTS)/7_final.odb
	$(call run_layout_script,scripts/scan_enable_timing.tcl,scan_enable_timing_slow,SCAN_TIMING_DB=$(FLOW_RESULTS)/7_final.odb SCAN_TIMING_CORNER=slow SCAN_TIMING_FILE=$(FLOW_REPORTS)/scan_enable_timing_slow.rpt)
	$(call run_layout_script,scripts/scan_enable_timing.tcl,scan_enable_timing_fast,SCAN_TIMING_DB=$(FLOW_RESULTS)/7_final.odb SCAN_TIMING_CORNER=fast SCAN_TIMING_FILE=$(FLOW_REPORTS)/scan_enable_timing_fast.rpt)
	cat $(FLOW_REPORTS)/scan_enable_timing_slow.rpt $(FLOW_REPORTS)/scan_enable_timing_fast.rpt

# SELF-TEST TIMING
# The setup of the memory self-test's paths beside the functional ones, slow corner, func.
mbist-timing: $(FLOW_RESULTS)/7_final.odb
	$(call run_layout_script,scripts/mbist_timing.tcl,mbist_timing,MBIST_TIMING_DB=$(FLOW_RESULTS)/7_final.odb MBIST_TIMING_FILE=$(FLOW_REPORTS)/mbist_timing.rpt)
	cat $(FLOW_REPORTS)/mbist_timing.rpt

# The ECO variant has no tree stage of its own.
TREE_STAGE := $(if $(filter 3.1,$(RELEASE)),5_cts)
clock-report: $(FLOW_RESULTS)/7_final.odb $(if $(TREE_STAGE),$(FLOW_RESULTS)/5_cts.odb)
	$(if $(TREE_STAGE),$(call clock_report,5_cts,func,placement))
	$(if $(TREE_STAGE),$(call clock_report,5_cts,shift,placement))
	$(call clock_report,7_final,func,extracted)
	$(call clock_report,7_final,shift,extracted)

# RESET REPORT
# Depth, arrival spread, recovery and removal slack and the port bound of each reset tree, on the
# final database with the layout tool's extraction and no derate.
define reset_report
	$(call run_layout_script,scripts/reset_report.tcl,reset_report_$(1),RESET_REPORT_DB=$(FLOW_RESULTS)/7_final.odb RESET_REPORT_MODE=$(1) RESET_REPORT_FILE=$(FLOW_REPORTS)/reset_7_final_$(1).rpt)
endef

reset-report: $(FLOW_RESULTS)/7_final.odb
	$(call reset_report,func)
	$(call reset_report,shift)

# HAND-OFF VIEWS
include flow/views.mk

# CELLS THE LAYOUT ADDS
# Each saved stage's instances are written out, and scripts/layout_cells.py counts the cells that the
# layout adds to the synthesized netlist by the step that inserted them and by unit and net class.
CELL_STAGES := 3_pdn 4_0_spares 4_1_global_place 4_2_scan_stitch 4_3_repair_design 4_4_repair_timing 4_place \
               5_1_cts_tree 5_2_channel_bands 5_cts 6_route 6_eco 7_final

$(FLOW_DIR)/cells/%.tsv: $(FLOW_RESULTS)/%.odb scripts/cell_dump.tcl
	mkdir -p $(FLOW_DIR)/cells
	$(call run_layout_script,scripts/cell_dump.tcl,cell_dump_$*,CELL_DUMP_DB=$< CELL_DUMP_FILE=$@)

layout-cells: $(foreach stage,$(CELL_STAGES),$(FLOW_DIR)/cells/$(stage).tsv) scripts/layout_cells.py
	python3 scripts/layout_cells.py $(foreach stage,$(CELL_STAGES),--dump $(stage)=$(FLOW_DIR)/cells/$(stage).tsv) \
	    --out $(FLOW_REPORTS)/layout_cells.rpt --csv $(FLOW_DIR)/cells/layout_cells.csv
	grep -v '^class_master\|^unit_class' $(FLOW_REPORTS)/layout_cells.rpt

# SPARE PLAN
# The islands are planned from a routed layout and a sign-off's timing. For the committed plan,
# SPARE_PLAN_DEF is the final DEF of commit 9e78062's build (release 3.1's RTL with release 3.0's
# islands), SPARE_PLAN_SLACK the endpoint slacks of that build's sign-off, func at the slow corner
# (timing/func/slow_1p08V_125C/sta.tsv in its sign-off folder). SPARE_PLAN_CELLS sets the island
# count at the share aim: 47,585 (release 2.1's placed cells) gives 38 islands, whose layout routed
# without overflow, where 49,619 (that build's placed cells without spares) gave 40 and left a track
# of global-route overflow at the burst buffer's u_bb3 corner beside the register port (record
# Release 3.1). The island table and the plan's figures are written again into the flow and runs/.
SPARE_PLAN_DEF ?=
SPARE_PLAN_SLACK ?=
SPARE_PLAN_SOURCE ?= the final layout of commit 9e78062's build (release 3.0's islands) and its sign-off timing
SPARE_PLAN_CELLS ?= 47585
spare-plan:
	test -f "$(SPARE_PLAN_DEF)" && test -f "$(SPARE_PLAN_SLACK)" \
	    || { echo "spare-plan: give SPARE_PLAN_DEF and SPARE_PLAN_SLACK"; exit 1; }
	python3 scripts/plan_spares.py --def $(SPARE_PLAN_DEF) --slack $(SPARE_PLAN_SLACK) --settings $(FLOW_SETTINGS) \
	    --lef $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	    --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --placed-cells $(SPARE_PLAN_CELLS) \
	    --source "$(SPARE_PLAN_SOURCE)" \
	    --islands-out flow/spare_islands.tcl --report-out runs/spare_plan.txt
	cat runs/spare_plan.txt

# The slack that a metal-only change loses with the distance to a spare, at the slow corner.
spare-wire-delay:
	$(call run_layout_script,scripts/spare_wire_delay.tcl,spare_wire_delay,SPARE_DELAY_FILE=$(BUILD)/spare_delay/spare_wire_delay.rpt)
	cat $(BUILD)/spare_delay/spare_wire_delay.rpt
