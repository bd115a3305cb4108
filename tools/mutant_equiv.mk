# Equivalence proofs of RTL mutants that no bench run can tell from the original, run from the
# repository root with make -f tools/mutant_equiv.mk. Each job synthesizes one unit of a mutated copy
# of the RTL (tests/mutants/NAME.patch) and proves it against the reference of the original unit,
# from a reset, for every input sequence. Synthesis proves its own netlist against the mutated RTL.
# The checker refuses paths through links and inputs in its own folder, so each job runs in the real
# build folder with its inputs one level down.
MUTANT_BUILD ?= build/mutant_equiv
MUTANT_DIR = $(shell mkdir -p $(MUTANT_BUILD) && realpath $(MUTANT_BUILD))
MUTANT_THREADS ?= 3
MUTANT_BUDGET ?= 600
MUTANT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

TRACKING_FILES := tracking_loops.v farrow_interpolator.v farrow_channel.v nco.v derotator.v \
                  tracking_angle.v carrier_loop.v timing_loop.v clock_gate.v sincos_table.v

.PHONY: mutant-equiv mutant-differs

# $(1) mutant, $(2) unit, $(3) unit's files below rtl/
define mutant_job
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/in
	cp -r rtl $(MUTANT_DIR)/$(1)/rtl
	patch -p1 -s -d $(MUTANT_DIR)/$(1) < tests/mutants/$(1).patch
	gatesyn ref --top $(2) --lib $(MUTANT_LIB) --findings $(MUTANT_DIR)/$(1)/in/findings.txt \
	    -o $(MUTANT_DIR)/$(1)/in/ref.v $(addprefix rtl/,$(3)) > $(MUTANT_DIR)/$(1)/reference.log 2>&1 \
	    || { tail -20 $(MUTANT_DIR)/$(1)/reference.log; exit 1; }
	env MUTANT_TOP=$(2) MUTANT_OUT=$(MUTANT_DIR)/$(1)/in MUTANT_LIB=$(MUTANT_LIB) \
	    MUTANT_TECH_LEF=$(MUTANT_TECH_LEF) MUTANT_THREADS=$(MUTANT_THREADS) \
	    MUTANT_FILES='$(addprefix $(MUTANT_DIR)/$(1)/rtl/,$(3))' \
	    gatesyn tools/mutant_synth.tcl > $(MUTANT_DIR)/$(1)/synth.log 2>&1 \
	    || { tail -20 $(MUTANT_DIR)/$(1)/synth.log; exit 1; }
	grep -q 'PROOF-001.*proved' $(MUTANT_DIR)/$(1)/synth.log
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: ['$(MUTANT_LIB)']" \
	    "mode: reset" \
	    "clock: ['clk']" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 2" \
	    "coarse_cells: true" \
	    "threads: $(MUTANT_THREADS)" \
	    "budget_wall_s: $(MUTANT_BUDGET)" \
	    "report_json: 'equiv.json'" \
	    "log_file: 'equiv.log'" > $(MUTANT_DIR)/$(1)/job.yaml
endef

# The mutant must be proved equal to the original: only exit 0 passes.
mutant-equiv:
	$(call mutant_job,farrow_first_load,tracking_loops,$(TRACKING_FILES))
	cd $(MUTANT_DIR)/farrow_first_load && eqcheck --config job.yaml > run.log 2>&1 \
	    || { grep Verdict run.log; tail -5 run.log; exit 1; }
	grep Verdict $(MUTANT_DIR)/farrow_first_load/run.log

# A mutant that back-to-back samples reveal at the unit's outputs must be found different: only
# exit 1 passes.
mutant-differs:
	$(call mutant_job,farrow_square_hold,tracking_loops,$(TRACKING_FILES))
	cd $(MUTANT_DIR)/farrow_square_hold && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep Verdict run.log; test $$status -eq 1; }
