# POWER AT THREE LOADS
# After routing, give the routed netlist as POWER_NETLIST and its parasitics as POWER_SPEF.

POWER_DIR     ?= build/power
POWER_NETLIST ?= build/synth/karnali_bdm.v
POWER_SPEF    ?=
POWER_THREADS ?= 4
POWER_SIM     ?= poppy sim
POWER_PNR     ?= laypnr

# The libraries are the flow's own at the typical corner: cells and the 64x64 SRAM from the
# platform, the 512x32 SRAM from the kit.
KIT_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_BURST   := RM_IHPSG13_1P_512x32_c2_bm_bist
POWER_METRIC  := RM_IHPSG13_1P_64x64_c2_bm_bist
POWER_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(KIT_DIR)/sg13g2_sram/lef/$(POWER_BURST).lef $(PLATFORM_DIR)/lef/$(POWER_METRIC).lef
POWER_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(KIT_DIR)/sg13g2_sram/lib/$(POWER_BURST)_typ_1p20V_25C.lib \
                 $(PLATFORM_DIR)/lib/$(POWER_METRIC)_typ_1p20V_25C.lib
POWER_MODELS  := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_DIR)/sg13g2_sram/verilog/$(POWER_BURST).v $(KIT_DIR)/sg13g2_sram/verilog/$(POWER_METRIC).v
POWER_BENCH   := tb/cfg_host.sv tb/sample_source.sv tb/llr_sink.sv tb/karnali_bdm_tb.sv tests/power/power_harness.sv
POWER_LOADS   := workload acquisition idle

# Windows in samples of each case: two whole slots of back-to-back bursts after the first, and
# one whole slot of the searching and the idle cases.
POWER_WINDOW_workload    := 4864 13056
POWER_WINDOW_acquisition := 768 4864
POWER_WINDOW_idle        := 768 4864

# Registers start at 0, as a powered-up chip holds some value where the cell models would hold an
# x until the first load, and that x would travel through the datapath registers without reset.
power_window = +power_from=$(word 1,$(POWER_WINDOW_$(1))) +power_to=$(word 2,$(POWER_WINDOW_$(1)))
power_simulate = $(POWER_SIM) +define+FUNCTIONAL -nospecify -initreg 0 --threads $(POWER_THREADS) --top power_harness \
                 $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) +test=$(1) $(call power_window,$(1))

# A running memory self-test, the fourth figure: its own harness starts the test through the
# register port and gives a window of 20,000 clk_core cycles inside it.
MBIST_POWER_BENCH := tests/power/mbist_power_harness.sv
mbist_power_simulate = $(POWER_SIM) +define+FUNCTIONAL -nospecify -initreg 0 --threads $(POWER_THREADS) \
                       --top mbist_power_harness $(POWER_MODELS) $(POWER_NETLIST) $(MBIST_POWER_BENCH)

.PHONY: power power-test
.SECONDARY: $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load).start $(POWER_DIR)/$(load).saif)

# The runs follow the content of their inputs, not their dates: one stamp for each power folder
# (the stamp rule is the Makefile's). A missing netlist or parasitics file stops the run.
POWER_STAMP := $(STAMPS)/power_$(notdir $(POWER_DIR)).sha
$(POWER_STAMP): FORCE
	$(call stamp,power_$(notdir $(POWER_DIR)),$(POWER_NETLIST) $(POWER_SPEF) $(POWER_BENCH) $(POWER_MODELS) $(POWER_LIBS) \
	  $(POWER_LEFS) scripts/power.tcl tools/power.mk constraints/func.sdc,$(foreach load,$(POWER_LOADS),$(POWER_WINDOW_$(load))))

# The simulator takes the start of its activity as a time, so a first run finds the time at which
# the window opens and the second one checks it again.
$(POWER_DIR)/%.start: $(POWER_STAMP)
	mkdir -p $(POWER_DIR)
	$(call power_simulate,$*) +power_probe > $(POWER_DIR)/$*.probe.log 2>&1
	sed -n 's/^power window opens at sample [0-9]*, \([0-9]*\) ps$$/\1/p' $(POWER_DIR)/$*.probe.log > $@
	test -s $@ || (rm -f $@; echo "no window start in $(POWER_DIR)/$*.probe.log"; exit 1)

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.start
	$(call power_simulate,$*) +power_start_ps=$$(cat $<) --activity $@ \
	  --activity-scope power_harness.u_bench.dut --activity-from $$(cat $<) > $(POWER_DIR)/$*.sim.log 2>&1
	grep -q "^power window closes" $(POWER_DIR)/$*.sim.log || (rm -f $@; echo "window not closed in $(POWER_DIR)/$*.sim.log"; exit 1)

$(POWER_DIR)/mbist_test.start: $(POWER_STAMP) $(MBIST_POWER_BENCH)
	mkdir -p $(POWER_DIR)
	$(mbist_power_simulate) +power_probe > $(POWER_DIR)/mbist_test.probe.log 2>&1
	sed -n 's/^power window opens at \([0-9]*\) ps$$/\1/p' $(POWER_DIR)/mbist_test.probe.log > $@
	test -s $@ || (rm -f $@; echo "no window start in $(POWER_DIR)/mbist_test.probe.log"; exit 1)

$(POWER_DIR)/mbist_test.saif: $(POWER_DIR)/mbist_test.start
	$(mbist_power_simulate) +power_start_ps=$$(cat $<) --activity $@ \
	  --activity-scope mbist_power_harness.dut --activity-from $$(cat $<) > $(POWER_DIR)/mbist_test.sim.log 2>&1
	grep -q "^power window closes" $(POWER_DIR)/mbist_test.sim.log || (rm -f $@; echo "window not closed in $(POWER_DIR)/mbist_test.sim.log"; exit 1)

$(POWER_DIR)/mbist_test.rpt: $(POWER_DIR)/mbist_test.saif $(POWER_STAMP)
	POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=karnali_bdm \
	POWER_SDC=constraints/func.sdc POWER_SPEF="$(POWER_SPEF)" POWER_ACTIVITY=$< POWER_SCOPE=mbist_power_harness/dut \
	POWER_REPORT=$@ $(POWER_PNR) -threads $(POWER_THREADS) -exit scripts/power.tcl > $(POWER_DIR)/mbist_test.log 2>&1 \
	  || (rm -f $@; echo "power run failed, see $(POWER_DIR)/mbist_test.log"; exit 1)

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.saif $(POWER_STAMP)
	POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=karnali_bdm \
	POWER_SDC=constraints/func.sdc POWER_SPEF="$(POWER_SPEF)" POWER_ACTIVITY=$< POWER_SCOPE=power_harness/u_bench/dut \
	POWER_REPORT=$@ $(POWER_PNR) -threads $(POWER_THREADS) -exit scripts/power.tcl > $(POWER_DIR)/$*.log 2>&1 \
	  || (rm -f $@; echo "power run failed, see $(POWER_DIR)/$*.log"; exit 1)
	sed -n 's/^power window closes .*, testbench errors \([0-9]*\)$$/bench_errors \1/p' $(POWER_DIR)/$*.sim.log >> $@.activity

power: $(foreach load,$(POWER_LOADS) mbist_test,$(POWER_DIR)/$(load).rpt)
	tclsh scripts/power_units.tcl $(foreach load,$(POWER_LOADS),$(load) $(POWER_DIR)/$(load).rpt.instances) \
	  | tee $(POWER_DIR)/units.txt
	tclsh scripts/power_clock_split.tcl $(POWER_DIR)/units.txt $(foreach load,$(POWER_LOADS),$(load) $(POWER_DIR)/$(load).rpt) \
	  > $(POWER_DIR)/clock_split.txt 2>&1; status=$$?; cat $(POWER_DIR)/clock_split.txt; exit $$status
	grep -H "^Total" $(POWER_DIR)/mbist_test.rpt
	tclsh scripts/power_check.tcl $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load).rpt) > $(POWER_DIR)/check.txt; \
	  status=$$?; cat $(POWER_DIR)/check.txt; exit $$status

power-test:
	tclsh tests/power/power_check_test.tcl
	tclsh tests/power/power_clock_split_test.tcl
