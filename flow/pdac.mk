# The compact derivative pdac: release 1.4's flow (flow/config.mk) on an outline 15% smaller, laid
# out from the current RTL at 8.51 ns. The Makefile hands this file to the flow as its design
# configuration for GRADE=pdac; what is set after the include replaces release 1.4's setting.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# constraints
export SDC_FILE = $(PDA_ROOT)/constraints/pdac_func.sdc

# the pixel port registers 0.3 ns early, with which the derivative meets its targets with room
export PDA_PORT_CLOCK_EARLY = -0.3
export PDA_SDC = $(SDC_FILE)

# floorplan: 3.5:1 at no more than 3,450,000 um2. The core height (die less twice 22.68 um of margin)
# is 250 rows of 3.78 um and the core width 7,137 sites of 0.48 um, so the die is 3,432,664 um2 at an
# aspect of 3.4998.
export PDA_DIE_WIDTH = 3466.08
export PDA_DIE_HEIGHT = 990.36

# pins on release 1.4's edges and order, the streams at its offsets from the vertical centre line
# (make pin-places-pdac)
export FOOTPRINT_TCL = $(PDA_ROOT)/flow/pdac_pin_places.tcl

# Metal3 kept free over each spare group (flow/pdac_place.tcl)
export POST_GLOBAL_PLACE_TCL = $(PDA_ROOT)/flow/pdac_place.tcl
export PDA_SPARE_M3_TRACKS = 4
export PDA_SPARE_MARGIN = 2
