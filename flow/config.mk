export PDA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = pda
export DESIGN_NICKNAME = pda
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# libraries
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export CORNERS = slow fast

# constraints
export SDC_FILE = $(PDA_ROOT)/constraints/pda_func.sdc
export PDA_SDC = $(SDC_FILE)

# floorplan: the outline is fixed. It was sized from 52% utilization of the cells and SRAMs of the RTL
# frozen at commit e967244, at 3.5:1 (run 11), so that a later change in cell area moves utilization
# and not the outline.
export PDA_DIE_WIDTH = 3770.40
export PDA_DIE_HEIGHT = 1077.30
export CORE_MARGIN = 20
export PRE_FLOORPLAN_TCL = $(PDA_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS = $(PDA_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PDA_ROOT)/flow/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PDA_ROOT)/flow/scan_swap.tcl

# macros, rows and grid
export PDA_SRAM_MASTER = $(SRAM_NAME)
export PDA_CENTRE_GAP = 250
export PDA_SRAM_SPACING = 60
export PDA_HALO = 20
export MACRO_PLACE_HALO = $(PDA_HALO) $(PDA_HALO)
export MACRO_PLACEMENT_TCL = $(PDA_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PDA_ROOT)/flow/rows.tcl
export PDN_TCL = $(PDA_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PDA_ROOT)/flow/write_floorplan.tcl

# placement
export POST_DETAIL_PLACE_TCL = $(PDA_ROOT)/flow/report_place.tcl
export PRE_IO_PLACEMENT_TCL = $(PDA_ROOT)/flow/pins.tcl
# pins where release 1.4 has them (make pin-places), placed with the floorplan
export FOOTPRINT_TCL = $(PDA_ROOT)/flow/pin_places.tcl
export POST_GLOBAL_PLACE_TCL = $(PDA_ROOT)/flow/port_registers.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# registers straight on the net of a root gate that stays open, and farther from it than this (um),
# come beside it
export PDA_ROOT_REACH = 150
# logic levels of a lane's leaf gate enables that move beside the gates, with their registers
export PDA_ENABLE_DEPTH = 3
# clock latency against the tree's, built as skew (ns): the control's registers and those on the
# trunk, and the pixel port registers. The pixel inputs' minimum input delay is 0, so a pixel port
# register clocked later than the mean arrival needs hold cells, which toggle with the data between
# beats and draw more power at half rate than at full rate, against the half-rate target. Built 0.4 ns
# early, the port registers stay within the 0.5 ns that the port skew allows: the tree lands them
# within about 0.1 ns of the set value, and at 0.5 ns it had put them 0.53 ns from the mean.
export PDA_CONTROL_CLOCK_EARLY = -0.3
export PDA_LANE_CLOCK_EARLY = -0.3
export PDA_PORT_CLOCK_EARLY = -0.4
# clock cells on nets that run on every edge through capture are sized down to the smallest that keeps
# this slew (ns, slow corner) on their nets
export PDA_ALWAYS_ON_SLEW = 0.15
export PRE_CTS_TCL = $(PDA_ROOT)/flow/clock_gates_hold.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PDA_ROOT)/flow/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.1

# routing
export POST_GLOBAL_ROUTE_TCL = $(PDA_ROOT)/flow/report_grt.tcl
export PDA_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export PRE_DETAIL_ROUTE_TCL = $(PDA_ROOT)/flow/decaps.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# the 133 MHz grade
ifeq ($(PDA_GRADE),pda133)
include $(PDA_ROOT)/flow/pda133.mk
endif
