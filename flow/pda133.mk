# constraints
export SDC_FILE = $(PDA_ROOT)/constraints/pda133_func.sdc

# clock tree
export PDA_SRAM_CLOCK_EARLY = -0.8

# pins where release 1.4 has them, placed with the floorplan
export FOOTPRINT_TCL = $(PDA_ROOT)/flow/pin_places.tcl
