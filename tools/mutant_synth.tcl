# Run by mutant_equiv.mk; every input arrives in the environment
read_liberty $::env(MUTANT_LIB)

# The library bars its clock gate, which the RTL instantiates.
unset_dont_use sg13g2_slgcp_1
read_lef -tech $::env(MUTANT_TECH_LEF)
set_thread_count $::env(MUTANT_THREADS)

# Registers keep their names and polarity, as in the block's own synthesis.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(MUTANT_TOP) {*}$::env(MUTANT_FILES)
synthesize -stages $::env(MUTANT_OUT)/stages
write_netlist -flat $::env(MUTANT_OUT)/net.v
