GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

SYNTH_CMD = $(GATESYN) $(PDA_ROOT)/tools/synth.tcl
LAYOUT_CMD = $(LAYPNR) -exit -no_init -threads $(THREADS)
ORFS_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PDA_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)
