# constraints
export SDC_FILE = $(PDA_ROOT)/constraints/pda133_func.sdc

# clock tree
export PDA_SRAM_CLOCK_EARLY = -0.8

# The pixel port registers take the clock 0.5 ns before the tree's latency, against flow/config.mk's
# 0.3 ns: the grade's tree is slower to its registers, and the pixel inputs, whose minimum input
# delay is 0, then meet hold at the fast corner with fewer hold cells, which draw more power at half
# rate than at full rate and count against the half-rate target.
export PDA_PORT_CLOCK_EARLY = -0.5
