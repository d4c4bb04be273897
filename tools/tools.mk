GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

SYNTH_CMD = $(GATESYN) $(PDA_ROOT)/tools/synth.tcl
LAYOUT_CMD = $(LAYPNR) -exit -no_init -threads $(THREADS)

# the tree builder trades skew for slack unless -max_skew bounds it. The flow's own arguments are
# repeated here because CTS_ARGS replaces them, and the cluster size stays that of flow/config.mk.
# A latency that the flow sets on a register clock pin is built as skew.
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $$(CTS_CLUSTER_SIZE) -max_skew 0.2 -latency_as_skew

ORFS_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PDA_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) 'CTS_ARGS=$(CTS_ARGS)' $(GRADE_FLOW_VARS)

POPPY ?= poppy

# gate-level runs from X with the cells' specify blocks off, one fixed seed so that repeated runs
# meet the same edges, and one thread each
SIM_CMD = $(POPPY) sim -nospecify --seed 1 --threads 1 --build-threads 1
# SAIF of the nets under scope $(2) into $(1) from $(3) ns on, in the 1 ps ticks of the benches'
# time scale
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $$(( $(3) * 1000 ))
