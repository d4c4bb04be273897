# constraints
export SDC_FILE = $(PDA_ROOT)/constraints/pda133_func.sdc

# clock tree
export PDA_SRAM_CLOCK_EARLY = -0.8
