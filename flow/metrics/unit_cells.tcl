yosys -import

set platform $::env(PLATFORM_DIR)
set report $::env(UNIT_REPORT)

# LIBRARY CELLS
# The clock gate and the memory are read as library cells so that the
# hierarchy elaborates; neither is counted.
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib

# GENERIC GATES BY UNIT
# Two-input gates and muxes, unmapped, with the hierarchy kept, so that units
# can be compared with each other and with the plan's estimate.
read_slang --top $::env(TOP) --ignore-assertions -D SYNTHESIS --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)
synth -top $::env(TOP) -noabc
abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX
opt_clean
tee -q -o $report stat
