# Command lines of the synthesis, layout, simulation and equivalence tools. The Makefile gives the
# paths; nothing outside this folder names the tools.

SYNTH_THREADS := 4
SYNTH_DONT_USE := sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 \
                  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*

# $(1) output folder, $(2) bin count, $(3) RTL files (the design's when empty)
define run_synthesis
	mkdir -p $(1)
	env SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_STAGES=$(1)/stages SYNTH_HINTS=$(1)/hints \
	    SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_TECH_LEF=$(TECH_LEF) \
	    SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_UNITS='$(UNITS)' SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
	    SYNTH_PARAMETERS='N_BINS=$(2)' SYNTH_FILES='$(or $(3),$(RTL_FILES))' SYNTH_SDC='$(FUNC_SDC)' \
	    SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    gatesyn --run-record $(1)/synth_record.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
endef

# $(1) stage script name
define run_layout
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	env FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) \
	    $(FLOW_ENV) laypnr -exit flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

# EQUIVALENCE
# The proof runs in two jobs: the synthesized netlist against the RTL, guided by the hints of its
# own synthesis run, and then the layout's netlist against the synthesized one. Each job covers every
# power-up of its candidate after the reset, so together they prove the layout's netlist against the
# RTL. The layout's repairs leave the synthesis stages behind, and a direct job ended without an
# answer after its whole budget. The checker refuses inputs in its own folder and paths through
# links, so each job runs in the real build folder with its inputs one level down. Where the
# reference holds an x, an undriven net or a case pragma, its x may take any value, and the keys
# that the hints ask for are added.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_THREADS := 4
EQUIV_BUDGET := 900

# $(1) job folder, $(2) golden files, $(3) candidate files
define equiv_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - [$(2)]" \
	    "  - [$(3)]" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "clock: ['clk_core', 'clk_cfg']" \
	    "reset: {rst_core_n: 0, rst_cfg_n: 0}" \
	    "reset_cycles: 4" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "threads: $(EQUIV_THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET)" \
	    "report_json: 'equiv.json'" \
	    "log_file: 'equiv.log'" > $(1)/job.yaml
endef

# $(1) netlist of the layout. EQUIV_RENAMES gives a spare flop that a metal-only change uses the
# instance name of its register in the synthesized netlist, so that the job pairs the two.
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/synthesis/in $(EQUIV_DIR)/layout/in
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G N_BINS=$(N_BINS) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/synthesis/in/findings.txt -o $(EQUIV_DIR)/synthesis/in/ref.v \
	    $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/remove_ports.py $(SYNTH_NETLIST) $(EQUIV_DIR)/synthesis/in/net.v --port scan_out
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/synthesis/in/hints
	$(call equiv_job,$(EQUIV_DIR)/synthesis,'in/ref.v'$(comma) 'in/ref.v.boxes',\
	    'in/net.v'$(comma) 'in/ref.v.boxes')
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/synthesis/in/findings.txt \
	    && echo "golden_x: dont_care" >> $(EQUIV_DIR)/synthesis/job.yaml || true
	echo "coarse_cells: true" >> $(EQUIV_DIR)/synthesis/job.yaml
	echo "hints: ['in/hints']" >> $(EQUIV_DIR)/synthesis/job.yaml
	sed -n 's/^# the job needs //p' $(EQUIV_DIR)/synthesis/in/hints/hints.lec >> $(EQUIV_DIR)/synthesis/job.yaml
	cd $(EQUIV_DIR)/synthesis && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep Verdict $(EQUIV_DIR)/synthesis/run.log
	cp $(EQUIV_DIR)/synthesis/in/net.v $(EQUIV_DIR)/layout/in/synthesis.v
	python3 tools/remove_ports.py $(1) $(EQUIV_DIR)/layout/in/net.v --port scan_out $(foreach rename,$(EQUIV_RENAMES),--rename '$(rename)')
	$(call equiv_job,$(EQUIV_DIR)/layout,'in/synthesis.v','in/net.v')
	cd $(EQUIV_DIR)/layout && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep Verdict $(EQUIV_DIR)/layout/run.log
endef

define tool_check
	@for command in gatesyn laypnr eqcheck poppy; do \
	    command -v $$command > /dev/null || { echo "missing $$command on this machine"; exit 1; }; \
	done
endef

define tool_versions
	gatesyn --version
	laypnr -version
	eqcheck --version
	poppy --version
endef
