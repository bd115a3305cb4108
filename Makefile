TOP        := karnali_bdm
BUILD      := build
N_BINS     := 6
# Units kept apart in synthesis for their cell counts and placement guides. The register port is
# flattened into the top because its crossing constraints name its inner registers, which must
# carry the same names in synthesis and in the flat layout.
UNITS      := sample_input correlator_bank peak_search sync_correlator ls_estimator tracking_loops \
              burst_buffer trellis_detector llr_output slot_control memory_bist mbist_sequencer mbist_check \
              mbist_status mbist_decoder
RTL_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# RELEASE
# RELEASE=3.1 (the default) builds release 3.1: synthesis of rtl/ and the layout from the floorplan
# to the final database, in build/synth and build/flow. RELEASE=eco takes the final database of
# build/flow as its start and makes the metal-only change of eco/ on it, in build/flow_eco, with the
# RTL that the patches of eco/ give and its own synthesis and stamps. Targets that read a final
# database (gds, views, footprint, power, signoff-own) read that of the release. The trial change
# and the cell digest in eco/ are release 3.0's, so make eco-trial and make release-digest run at
# commit d6414dd (release 3.0.1, release 3.0's layout), and stop here.
RELEASE      ?= 3.1
BASE_RTL     := $(RTL_FILES)
ECO_START    := $(BUILD)/flow/results
ECO_PATCHES  :=
ECO_CHANGE   := eco/trial_3_0.tcl
ECO_RTL_DIR  := $(BUILD)/release_eco/rtl
ECO_RTL      := $(addprefix $(ECO_RTL_DIR)/,$(notdir $(BASE_RTL)))
FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc

KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
SIGNOFF_SDC_DIR := /opt/signoff

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR      := $(BUILD)/flow
FLOW_RESULTS  := $(FLOW_DIR)/results
FLOW_REPORTS  := $(FLOW_DIR)/reports
FLOW_LOGS     := $(FLOW_DIR)/logs
FLOW_ENV      :=
STAMPS        := $(BUILD)/stamps
FLOW_SETTINGS := flow/settings.tcl

ifeq ($(RELEASE),eco)
RTL_FILES     := $(ECO_RTL)
SYNTH_DIR     := $(BUILD)/synth_eco
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR      := $(BUILD)/flow_eco
FLOW_RESULTS  := $(FLOW_DIR)/results
FLOW_REPORTS  := $(FLOW_DIR)/reports
FLOW_LOGS     := $(FLOW_DIR)/logs
STAMPS        := $(BUILD)/stamps_eco
else ifneq ($(RELEASE),3.1)
$(error RELEASE is 3.1 or eco)
endif

comma := ,
space := $(subst ,, )

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: mbist-test mbist-mutants release-equivalence eco-trial rtl-eco eco-picture saturation-mutants release-digest gds-layers eco-checks-test gds-layers-test saturation-test signoff signoff-release signoff-own equiv-final all synth floorplan scan pdn place picture unit-picture unit-counts bins equiv early check-floorplan scan-test fourstate \
        gated-flops unit function mutant-proofs gating-proofs clock-power spare-power spare-coverage clock-power-test footprint footprint-test ci check-tools versions clean decap-capacitance FORCE
all: place

# INPUT STAMPS
# Each stage reruns when the content of its inputs changes, not their dates: the stamp holds their
# sha256 sums and is rewritten only when these differ. A missing input stops the stage.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) && echo '$(3)'; } > $(STAMPS)/$(1).new || { rm -f $(STAMPS)/$(1).new; echo "an input of $(1) is missing"; exit 1; }
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; \
	 else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; echo "inputs of $(1) changed"; fi
endef

$(STAMPS)/synth.sha: $(if $(filter eco,$(RELEASE)),$(ECO_RTL_DIR)/patched) FORCE
	$(call stamp,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(N_BINS) $(UNITS) $(SLOW_LIBS))
ifeq ($(RELEASE),3.1)
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) flow/$(TOP).pins,$(FLOW_ENV))
$(STAMPS)/scan.sha: $(FLOW_RESULTS)/1_floorplan.odb FORCE
	$(call stamp,scan,$(FLOW_RESULTS)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS),)
$(STAMPS)/pdn.sha: $(FLOW_RESULTS)/2_scan_swap.odb FORCE
	$(call stamp,pdn,$(FLOW_RESULTS)/2_scan_swap.odb flow/pdn.tcl $(FLOW_SETTINGS),)
$(STAMPS)/place.sha: $(FLOW_RESULTS)/3_pdn.odb FORCE
	$(call stamp,place,$(FLOW_RESULTS)/3_pdn.odb flow/place.tcl flow/spares.tcl flow/spare_islands.tcl flow/reset_tree.tcl flow/fanout_trees.tcl $(FLOW_SETTINGS) $(FUNC_SDC),)
endif

# SYNTHESIS
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(call run_synthesis,$(SYNTH_DIR),$(N_BINS))
	python3 tools/unit_counts.py $(SYNTH_DIR)/synth_hierarchy.rpt > $(SYNTH_DIR)/unit_counts.rpt

synth: $(SYNTH_NETLIST)

unit-counts: $(SYNTH_NETLIST)
	cat $(SYNTH_DIR)/unit_counts.rpt

# The bin count is the one whose cell count, by a line through two syntheses, comes nearest the
# planned size.
bins:
	$(call run_synthesis,$(BUILD)/synth_bins/6,6)
	$(call run_synthesis,$(BUILD)/synth_bins/12,12)
	python3 tools/choose_bins.py $(BUILD)/synth_bins/6/synth_hierarchy.rpt $(BUILD)/synth_bins/12/synth_hierarchy.rpt \
	    | tee $(BUILD)/synth_bins/choice.rpt

# DECAP CAPACITANCE
# ngspice runs the deck with the kit's models and cell netlists beside a copy of the kit's
# .spiceinit in the build folder.
decap-capacitance:
	mkdir -p $(BUILD)/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(BUILD)/decap/
	cp scripts/decap_capacitance.sp $(BUILD)/decap/
	cd $(BUILD)/decap && PDK=ihp-sg13g2 ngspice -b decap_capacitance.sp > decap_capacitance.log 2>&1
	grep -E '^decap[48]_ff = [0-9.e+-]+$$' $(BUILD)/decap/decap_capacitance.log | tee $(BUILD)/decap/decap_capacitance.txt
	test $$(wc -l < $(BUILD)/decap/decap_capacitance.txt) -eq 2

# LAYOUT
# The ECO variant builds none of these stages: its start is the release's final database.
ifeq ($(RELEASE),3.1)
$(FLOW_RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_layout,floorplan)
$(FLOW_RESULTS)/2_scan_swap.odb: $(STAMPS)/scan.sha
	$(call run_layout,scan_swap)
$(FLOW_RESULTS)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_layout,pdn)

# A constraint that matches nothing is only a warning to the timer, so the log is read up to the
# point where the constraints are in.
$(FLOW_RESULTS)/4_place.odb: $(STAMPS)/place.sha
	$(call run_layout,place)
	awk '/place: constraints read/ { exit } /WARNING STA-/ { print; bad = 1 } END { exit bad }' $(FLOW_LOGS)/place.log
endif

floorplan: $(FLOW_RESULTS)/1_floorplan.odb
scan: $(FLOW_RESULTS)/2_scan_swap.odb
pdn: $(FLOW_RESULTS)/3_pdn.odb
place: $(FLOW_RESULTS)/4_place.odb

# BACK END
include flow/backend.mk

# The README's picture, doc/layout.png, is a copy of layout.png drawn here from the final DEF.
picture: $(FLOW_RESULTS)/4_place.odb $(FLOW_RESULTS)/7_final.odb
	env QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) \
	    PICTURE_DEF=$(FLOW_RESULTS)/4_place.def PICTURE_RESOLUTION=1.0 PICTURE_FILE=$(FLOW_REPORTS)/place.png \
	    openroad -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	env QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) \
	    PICTURE_DEF=$(FLOW_RESULTS)/7_final.def PICTURE_RESOLUTION=3.5 PICTURE_FILE=$(FLOW_REPORTS)/layout.png \
	    openroad -exit flow/picture.tcl > $(FLOW_LOGS)/picture_final.log 2>&1

# Each unit's standard cells in their own colour, with the SRAMs and the pin groups, for reading the
# floorplan against the data flow.
unit-picture: $(FLOW_RESULTS)/4_place.odb
	$(PYTHON_EXE) scripts/unit_picture.py --pins flow/$(TOP).pins $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) \
	    $(FLOW_RESULTS)/4_place.def runs/placement_units.png

# CHECKS
equiv: $(FLOW_RESULTS)/4_place.odb
	$(call run_equivalence,$(FLOW_RESULTS)/4_place.v)

early: $(FLOW_RESULTS)/4_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_RESULTS)/4_place.def -j 4 --out $(BUILD)/signoff/early

check-floorplan: $(FLOW_RESULTS)/4_place.odb
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --settings $(FLOW_SETTINGS) --pins flow/$(TOP).pins
	bash scripts/test_check_floorplan.sh $(FLOW_RESULTS)

# The chain file is written by the stitching step beside the placed netlist.
scan-test: $(FLOW_RESULTS)/4_place.odb
	BUILD_DIR=$(abspath $(BUILD))/scan sh tests/scan/run.sh $(FLOW_RESULTS)/4_place.v $(FLOW_RESULTS)/scan_chains.txt
	BUILD_DIR=$(abspath $(BUILD))/scan_bad sh tests/scan/test_bad_chain.sh $(FLOW_RESULTS)/4_place.v $(FLOW_RESULTS)/scan_chains.txt

fourstate: $(SYNTH_NETLIST)
	BUILD_DIR=$(abspath $(BUILD))/fourstate sh tests/fourstate/run.sh rtl
	BUILD_DIR=$(abspath $(BUILD))/fourstate sh tests/fourstate/run.sh netlist $(SYNTH_NETLIST)
	BUILD_DIR=$(abspath $(BUILD))/fourstate_bad sh tests/fourstate/test_bad_reset.sh

gated-flops: $(FLOW_RESULTS)/4_place.odb
	python3 scripts/gated_flops.py $(FLOW_RESULTS)/4_place.v $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --unclocked 'spare_*'
	BUILD_DIR=$(abspath $(BUILD))/gated_flops_test sh scripts/test_gated_flops.sh

# Every unit bench runs, and the target fails if any of them fails.
unit:
	@mkdir -p $(BUILD)/unit
	@failed=0; for bench in tests/unit/*/run.sh; do \
	    name=$$(basename $$(dirname $$bench)); \
	    if BUILD_DIR=$(abspath $(BUILD))/unit/$$name sh $$bench > $(BUILD)/unit/$$name.log 2>&1; then echo "unit $$name passed"; \
	    else tail -20 $(BUILD)/unit/$$name.log; echo "unit $$name failed, see $(BUILD)/unit/$$name.log"; failed=1; fi; \
	done; \
	for folder in tests/unit/*/; do [ -f $$folder/run.sh ] || echo "unit $$(basename $$folder) has no run.sh"; done; \
	exit $$failed

# MUTANT PROOFS
# A surviving mutant that no legal input reaches is proved equal to the original RTL in a harness of
# tests/mutants/proofs (patch:harness). Only a finished proof passes, and the harness must still
# find the difference of a mutant that does change an output.
MUTANT_PROOFS := slot_miss:slot_miss sample_round_bit6:sample_round
# The gated slot control with the mutant against release 2.0's with the same mutant, in the gating
# harness, which carries release 2.0's closed-loop proof over where the closed loop gives no answer.
MUTANT_GATING_PROOFS := slot_miss:slot_control
mutant-proofs:
	@failed=; for pair in $(MUTANT_PROOFS); do \
	    BUILD_DIR=$(abspath $(BUILD))/mutant_proofs sh tests/mutants/prove.sh $${pair%%:*} $${pair##*:} \
	        || failed="$$failed $${pair%%:*}"; \
	done; \
	BUILD_DIR=$(abspath $(BUILD))/mutant_proofs sh tests/mutants/test_proof_fails.sh || failed="$$failed test_proof_fails"; \
	for pair in $(MUTANT_GATING_PROOFS); do \
	    BUILD_DIR=$(abspath $(BUILD))/mutant_proofs sh tests/mutants/prove_through_gating.sh $${pair%%:*} $${pair##*:} \
	        || failed="$$failed $${pair%%:*}_through_gating"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs failed:$$failed"; exit 1; fi

# GATING PROOFS
# Each module that gained clock gates after release 2.0 is proved equal, output by output, to
# release 2.0's module in a harness of tests/gating, and each harness must find the difference of
# a gate that misses a load.
GATING_PROOFS := slot_control register_port
gating-proofs:
	@failed=; for harness in $(GATING_PROOFS); do \
	    BUILD_DIR=$(abspath $(BUILD))/gating_proofs sh tests/gating/prove.sh $$harness || failed="$$failed $$harness"; \
	done; \
	BUILD_DIR=$(abspath $(BUILD))/gating_proofs sh tests/gating/test_proof_fails.sh || failed="$$failed test_proof_fails"; \
	if [ -n "$$failed" ]; then echo "gating-proofs failed:$$failed"; exit 1; fi

# POWER
POWER_DIR     := $(BUILD)/power
POWER_NETLIST ?= $(SYNTH_NETLIST)
include tools/power.mk

# FOOTPRINT
# The built abstract and final layout against release 2.0's footprint: outline, pins, blockages,
# macro places and supply stripes must be the same, so that the chip can take this release in
# place of release 2.0.
FOOTPRINT_REFERENCE := tests/footprint/release_2_0.footprint
footprint: $(FLOW_RESULTS)/7_final.odb
	test -f $(VIEWS_DIR)/$(TOP).lef || { echo "footprint: no built LEF in $(VIEWS_DIR); run make views"; exit 1; }
	python3 scripts/compare_footprint.py dump --lef $(VIEWS_DIR)/$(TOP).lef --def $(FLOW_RESULTS)/7_final.def --top $(TOP) \
	    > $(BUILD)/footprint.txt
	python3 scripts/compare_footprint.py compare $(FOOTPRINT_REFERENCE) $(BUILD)/footprint.txt

footprint-test:
	BUILD_DIR=$(abspath $(BUILD))/footprint_test sh tests/footprint/test_compare_footprint.sh

POWER_FINAL_DIR := $(BUILD)/power_final$(if $(filter eco,$(RELEASE)),_eco)

# CLOCK POWER
# The clock network's power by tree level and domain, and each unit's by cell group, from the final
# power runs of make signoff (power_final) and the final layout's cells.
clock-power: $(FLOW_DIR)/cells/7_final.tsv
	python3 scripts/clock_power.py --cells $< $(foreach load,$(POWER_LOADS),--load $(load)=$(POWER_FINAL_DIR)/$(load)) \
	    > $(POWER_FINAL_DIR)/clock_power.txt
	sed -n '1,/^CLOCK DOMAINS/p' $(POWER_FINAL_DIR)/clock_power.txt
	sed -n '/^DOMAINS BY UNIT/,/^UNGATED FLOPS/p' $(POWER_FINAL_DIR)/clock_power.txt

# SPARE COVERAGE
# Distance from each register to the nearest spare island in the final layout, by unit.
spare-coverage: $(FLOW_RESULTS)/7_final.odb
	python3 scripts/spare_coverage.py --def $(FLOW_RESULTS)/7_final.def --islands flow/spare_islands.tcl

# SPARE POWER
# The spare cells' and their ties' own power in the final power runs, from the per-instance report.
spare-power:
	@for load in $(POWER_LOADS); do \
	    file=$(POWER_FINAL_DIR)/$$load.rpt.instances; \
	    test -f $$file || { echo "spare-power: no $$file; run make signoff first"; exit 1; }; \
	    awk -v load=$$load '$$5 ~ /^spare_/ { count++; leakage += $$3; total += $$4 } \
	        END { if (count == 0) { print "spare-power: no spare cell in " load; exit 1 } \
	              printf "%s: %d spare and tie cells, leakage %.3f uW, total %.3f uW\n", load, count, leakage * 1e6, total * 1e6 }' $$file \
	        || exit 1; \
	done

clock-power-test:
	BUILD_DIR=$(abspath $(BUILD))/clock_power_test sh tests/power/clock_power_test.sh

# SIGN-OFF
# The whole sign-off runs on the final database, then the project's own checks run on the final
# netlist: scan shift through every chain, the four-state reset check, the gated-flop share, the
# floorplan and spare rules on the final DEF, the footprint, the equivalence proof of the routed
# netlist, and the three power figures with the sign-off's parasitics.
# Every step runs, and the target fails unless the verdict line is SIGNOFF PASS and every own check
# passed. SIGNOFF_CONFIG and SIGNOFF_ARGS let a faulty configuration show that.
SIGNOFF_NAME   := $(TOP)$(if $(filter eco,$(RELEASE)),_eco)
SIGNOFF_DIR    := $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_ARGS   :=
SIGNOFF_RELEASE := $(if $(filter command line,$(origin RELEASE)),$(RELEASE),3.1)
signoff:
	$(MAKE) --no-print-directory RELEASE=$(SIGNOFF_RELEASE) signoff-release

# The ECO variant's layout reads no synthesis, but its sign-off and equivalence compare the layout
# with the synthesis of the patched RTL, so both are made first.
signoff-release: gds clock-report reset-report views $(SYNTH_NETLIST)
	@failed=; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) > $(BUILD)/signoff_run_$(RELEASE).log 2>&1; status=$$?; \
	tail -40 $(BUILD)/signoff_run_$(RELEASE).log; \
	verdict=$$(grep -E '^SIGNOFF ' $(BUILD)/signoff_run_$(RELEASE).log | tail -1); \
	case "$$verdict" in "SIGNOFF PASS"*) [ $$status -eq 0 ] || failed=" sign-off (exit $$status)";; \
	    *) failed=" sign-off ($${verdict:-no verdict line}, exit $$status)";; esac; \
	$(MAKE) --no-print-directory signoff-own || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed: $$verdict"

# The ECO variant's layout is checked in the form for used spares, and that form is seen to fail.
ECO_FORM := $(if $(filter eco,$(RELEASE)),--eco-change $(ECO_CHANGE))
signoff-own: $(FLOW_RESULTS)/7_final.odb
	@failed=; \
	BUILD_DIR=$(abspath $(BUILD))/scan_final sh tests/scan/run.sh $(FLOW_RESULTS)/7_final.v $(FLOW_RESULTS)/scan_chains.txt || failed="$$failed scan"; \
	BUILD_DIR=$(abspath $(BUILD))/fourstate_final sh tests/fourstate/run.sh netlist $(FLOW_RESULTS)/7_final.v || failed="$$failed fourstate"; \
	python3 scripts/gated_flops.py $(FLOW_RESULTS)/7_final.v $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --unclocked 'spare_*' || failed="$$failed gated-flops"; \
	python3 scripts/check_floorplan.py --results $(ECO_START) --settings $(FLOW_SETTINGS) --pins flow/$(TOP).pins \
	    --placed-def $(FLOW_RESULTS)/7_final.def $(ECO_FORM) > $(FLOW_REPORTS)/floorplan_final.txt || failed="$$failed floorplan"; \
	grep -E '^FAIL|passed,' $(FLOW_REPORTS)/floorplan_final.txt; \
	$(if $(ECO_FORM),bash scripts/test_check_floorplan.sh $(ECO_START) $(FLOW_RESULTS)/7_final.def $(ECO_CHANGE) \
	    > $(FLOW_REPORTS)/floorplan_test.txt || failed="$$failed floorplan-test"; tail -3 $(FLOW_REPORTS)/floorplan_test.txt;) \
	$(MAKE) --no-print-directory footprint || failed="$$failed footprint"; \
	$(MAKE) --no-print-directory saturation-test SATURATION_NETLIST=$(FLOW_RESULTS)/7_final.v \
	    > $(FLOW_REPORTS)/saturation_final.log 2>&1 || failed="$$failed saturation"; grep passed $(FLOW_REPORTS)/saturation_final.log; \
	$(MAKE) --no-print-directory mbist-test MBIST_NETLIST=$(FLOW_RESULTS)/7_final.v \
	    > $(FLOW_REPORTS)/mbist_final.log 2>&1 || failed="$$failed mbist"; grep -E "passed|failed" $(FLOW_REPORTS)/mbist_final.log; \
	$(if $(ECO_FORM),$(MAKE) --no-print-directory gds-layers > $(FLOW_REPORTS)/gds_layers.log 2>&1 || failed="$$failed gds-layers"; \
	    tail -2 $(FLOW_REPORTS)/gds_layers.log; \
	    $(MAKE) --no-print-directory gds-layers-test > $(FLOW_REPORTS)/gds_layers_test.log 2>&1 || failed="$$failed gds-layers-test"; \
	    tail -1 $(FLOW_REPORTS)/gds_layers_test.log;) \
	$(MAKE) --no-print-directory equiv-final || failed="$$failed equiv"; \
	$(MAKE) --no-print-directory power POWER_NETLIST=$(SIGNOFF_DIR)/layout/final.v POWER_SPEF=$(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef POWER_DIR=$(POWER_FINAL_DIR) || failed="$$failed power"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

equiv-final: $(FLOW_RESULTS)/7_final.odb $(SYNTH_NETLIST)
	$(call run_equivalence,$(FLOW_RESULTS)/7_final.v)

# RELEASE DIGEST AND ECO MASKS
# The committed digest of release 3.0's placed cells (instance, cell, place, orientation, status),
# written from release 3.0's final DEF at commit d6414dd. This build is release 3.1's, whose cells
# differ, so the target stops here rather than write release 3.1's cells under release 3.0's name.
release-digest:
	$(eco_release_3_0)
	python3 scripts/cell_digest.py write --def $(ECO_START)/7_final.def --out eco/release_3_0_cells.digest \
	    --source "release 3.0, its final DEF"

# The GDS layers of the ECO variant against its start's: every layer but the metal and via layers
# that the change's wires take must be the same.
GDS_LAYER_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_SAME_LAYERS := Activ.drawing,GatPoly.drawing,Cont.drawing,pSD.drawing,NWell.drawing,DigiBnd.drawing,SRAM.drawing,\
                   Metal1.drawing,Metal1.pin,Metal1.text,Metal1.res,Metal2.pin,Metal2.text,Metal2.res,Metal3.pin,\
                   Metal3.text,Metal3.res,Metal4.pin,Metal4.text,TEXT.drawing,Recog.diode,TopVia1.drawing,\
                   TopMetal1.drawing,TopVia2.drawing,TopMetal2.drawing,TopMetal2.pin,TopMetal2.text,prBoundary.boundary
gds-layers:
	$(PYTHON_EXE) scripts/gds_layers.py --old $(ECO_START)/7_final.gds --new $(FLOW_RESULTS)/7_final.gds --top $(TOP) \
	    --layers $(GDS_LAYER_NAMES) --same $(subst $(space),,$(ECO_SAME_LAYERS)) --jobs 3 --report $(FLOW_REPORTS)/gds_layers.txt

# The wires that the ECO variant adds (Metal2 blue, Metal3 green, Metal4 orange, Metal5 red) and
# removes (black) in a window of the die, drawn into runs/.
ECO_PICTURE_AREA ?= 940 560 1180 960
eco-picture:
	$(PYTHON_EXE) scripts/eco_picture.py --old $(ECO_START)/7_final.gds --new $(FLOW_RESULTS)/7_final.gds --top $(TOP) \
	    --area $(ECO_PICTURE_AREA) --out runs/eco_wires_trial.png

# Both checks must fail on a changed input: the digest on copies of a DEF, the layer comparison on
# copies of a GDS.
eco-checks-test:
	BUILD_DIR=$(abspath $(BUILD))/eco_checks_test bash tests/eco/test_cell_digest.sh $(ECO_START)/4_place.def
gds-layers-test:
	BUILD_DIR=$(abspath $(BUILD))/gds_layers_test bash tests/eco/test_gds_layers.sh $(ECO_START)/7_final.gds $(TOP)

# ECO TRIAL
# The metal-only stage and its checks on release 3.0's final database with the trial change: the
# cell digest before and after, the GDS layers against release 3.0's and that comparison's fault
# test, the floorplan check's form for used spares and its fault case, and both equivalence steps.
# It runs at commit d6414dd, whose build is release 3.0's layout; here it stops.
define eco_release_3_0
	@echo "the trial change and the cell digest of eco/ are release 3.0's; run this target at commit d6414dd"; exit 1
endef
eco-trial:
	$(eco_release_3_0)
	$(MAKE) --no-print-directory RELEASE=eco gds
	$(MAKE) --no-print-directory RELEASE=eco gds-layers
	$(MAKE) --no-print-directory RELEASE=eco gds-layers-test
	python3 scripts/check_floorplan.py --results $(ECO_START) --settings $(FLOW_SETTINGS) --pins flow/$(TOP).pins \
	    --placed-def $(BUILD)/flow_eco/results/7_final.def --eco-change $(ECO_CHANGE)
	bash scripts/test_check_floorplan.sh $(ECO_START) $(BUILD)/flow_eco/results/7_final.def $(ECO_CHANGE)
	$(MAKE) --no-print-directory RELEASE=eco equiv-final

# ECO RTL
# The frozen RTL with the patches of eco/ applied, in a copy under the build folder, so that rtl/
# stays the release's.
$(STAMPS)/rtl_eco.sha: FORCE
	$(call stamp,rtl_eco,$(BASE_RTL) $(ECO_PATCHES),)
$(ECO_RTL_DIR)/patched: $(STAMPS)/rtl_eco.sha
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp $(BASE_RTL) $(ECO_RTL_DIR)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_RTL_DIR) -p2 --no-backup-if-mismatch < $$patch || exit 1; done
	sha256sum $(ECO_RTL) > $@

rtl-eco: $(ECO_RTL_DIR)/patched

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so one run shows all that fails.
CI_STEPS := function unit place equiv early check-floorplan scan-test fourstate gated-flops power-test clock-power-test footprint-test \
            saturation-test mbist-test eco-checks-test

# The goals include the die area, which only a layout run measures, so the whole sign-off judges them.
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

# MEMORY SELF-TEST
# The memory self-test benches: the SRAM-level bench of the reference model and the plant models,
# then every case of the block bench (planted faults, refusals, mode changes, state before and
# after a test, a full load after a test) on rtl/, or on a netlist given as MBIST_NETLIST.
MBIST_NETLIST ?=
mbist-test:
	BUILD_DIR=$(abspath $(BUILD))/mbist sh tests/mbist/run.sh sram
	BUILD_DIR=$(abspath $(BUILD))/mbist sh tests/mbist/run.sh $(if $(MBIST_NETLIST),netlist $(MBIST_NETLIST),rtl rtl)

# Every mutant of the self-test's lines must fail a case, be proved equal, or fail the netlist scan
# test, and a mutant that changes only a comment must survive.
mbist-mutants:
	python3 tests/mbist/mutants.py --rtl rtl --work $(abspath $(BUILD))/mbist_mutants --jobs 4

# Release 3.0's RTL against release 2.3's while no MBIST register is written, module by module, and
# each harness seen to fail on a wrong module. It proves release 3.0's RTL and runs at commit d6414dd;
# release 3.1's burst buffer and top-level wiring differ from release 2.3's by design, so it is no
# CI step.
release-equivalence:
	BUILD_DIR=$(abspath $(BUILD))/equivalence_3_0 sh tests/equivalence_3_0/prove.sh
	BUILD_DIR=$(abspath $(BUILD))/equivalence_3_0 sh tests/equivalence_3_0/test_proof_fails.sh

# The saturation testbench with its preloads on the patched RTL, or on a netlist given as
# SATURATION_NETLIST, and its mutant run over the patch's lines.
SATURATION_NETLIST ?=
saturation-test:
	BUILD_DIR=$(abspath $(BUILD))/saturation sh tests/saturation/run.sh \
	    $(if $(SATURATION_NETLIST),netlist $(SATURATION_NETLIST),rtl rtl)

# Every mutant of the patch's lines must fail a saturation testbench, and a mutant that changes
# nothing must survive and fail the run.
saturation-mutants:
	python3 tests/saturation/mutants.py --rtl rtl --work $(abspath $(BUILD))/saturation_mutants --jobs 4
	python3 tests/saturation/mutants.py --rtl rtl --work $(abspath $(BUILD))/saturation_mutants_control \
	    --jobs 4 --control --only comment_only > $(BUILD)/saturation_mutants_control.log 2>&1; test $$? -eq 1
	grep "^comment_only .*survived" $(BUILD)/saturation_mutants_control.log

ci:
	@failed=; for step in $(CI_STEPS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; echo "ci passed: $(CI_STEPS)"

check-tools:
	$(tool_check)

versions:
	$(tool_versions)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(BUILD)/equiv $(BUILD)/synth_bins $(BUILD)/scan $(BUILD)/scan_bad \
	    $(BUILD)/fourstate $(BUILD)/fourstate_bad $(BUILD)/gated_flops_test $(BUILD)/unit $(POWER_DIR)
