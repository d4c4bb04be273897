PDA_ROOT := $(CURDIR)
FLOW_WORK := $(PDA_ROOT)/build/flow
THREADS := 8
include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pda/base
STAMPS := $(FLOW_WORK)/stamps

# sources come from design.json unless SOURCES is given
SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
COLUMNS ?=
PARAMETERS := $(if $(COLUMNS),COLUMNS=$(COLUMNS))

# a stage runs again only when the content of its inputs changes
content_key = $(firstword $(shell (echo '$(1)'; cat $(2)) | sha256sum))
SYNTH_KEY := $(call content_key,$(PARAMETERS),$(SOURCES) tools/synth.tcl tools/tools.mk constraints/*.sdc)
FLOORPLAN_KEY := $(call content_key,$(SYNTH_KEY),flow/config.mk flow/floorplan.tcl flow/tracks.tcl \
	flow/layers.tcl flow/scan_twins.tcl flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl \
	flow/write_floorplan.tcl)
PLACE_KEY := $(call content_key,$(FLOORPLAN_KEY),flow/scan_stitch.tcl flow/pins.tcl flow/report_place.tcl)
CTS_KEY := $(call content_key,$(PLACE_KEY),tools/tools.mk flow/clock_gates.tcl flow/post_cts.tcl flow/report_cts.tcl)
GRT_KEY := $(call content_key,$(CTS_KEY),flow/report_grt.tcl scripts/picture.tcl)
ROUTE_KEY := $(call content_key,$(GRT_KEY),flow/config.mk)
ECO_KEY := $(call content_key,$(ROUTE_KEY),flow/eco.tcl)

.PHONY: synth floorplan place cts grt route eco picture check-floorplan check-floorplan-case synth-trial

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
grt: $(STAMPS)/grt-$(GRT_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
eco: $(STAMPS)/eco-$(ECO_KEY)

SYNTH_DIR := $(FLOW_WORK)/synth
synth_env = NUM_CORES=$(THREADS) DESIGN_NAME=pda \
	SYNTH_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef" \
	SYNTH_SOURCES="$(SOURCES)" SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_SDC=constraints/pda_func.sdc \
	SYNTH_NETLIST=$(1)/pda.v SYNTH_REPORTS=$(1)

$(STAMPS)/synth-$(SYNTH_KEY):
	@test -n "$(SOURCES)" || { echo "no RTL: design.json is missing or lists no files"; exit 1; }
	rm -f $(STAMPS)/synth-* $(STAMPS)/floorplan-* $(STAMPS)/place-*
	mkdir -p $(SYNTH_DIR) $(RESULTS) $(STAMPS)
	$(call synth_env,$(SYNTH_DIR)) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_DIR)/pda.v $(RESULTS)/1_2_yosys.v
	cp constraints/pda_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS_CMD) do-1_synth
	touch $@

# a parameter trial that leaves the flow alone (make synth-trial COLUMNS=32)
synth-trial:
	mkdir -p $(FLOW_WORK)/synth-trial-$(COLUMNS)
	$(call synth_env,$(FLOW_WORK)/synth-trial-$(COLUMNS)) $(SYNTH_CMD) > $(FLOW_WORK)/synth-trial-$(COLUMNS)/synth.log 2>&1

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): | $(STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/place-*
	$(ORFS_CMD) do-floorplan
	cp $(RESULTS)/2_floorplan.def $(FLOW_WORK)/floorplan.def
	touch $@

$(STAMPS)/place-$(PLACE_KEY): | $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/place-*
	$(ORFS_CMD) do-place
	cp $(RESULTS)/3_place.def $(FLOW_WORK)/placed.def
	touch $@

$(STAMPS)/cts-$(CTS_KEY): | $(STAMPS)/place-$(PLACE_KEY)
	rm -f $(STAMPS)/cts-* $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/eco-*
	$(ORFS_CMD) do-cts
	touch $@

# the global route is judged by its congestion report and a picture before detailed routing starts
PICTURE_CMD := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/pda/base
picture_env = PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(3) PICTURE_HEAT=$(4)

$(STAMPS)/grt-$(GRT_KEY): | $(STAMPS)/cts-$(CTS_KEY)
	rm -f $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/eco-*
	$(ORFS_CMD) do-5_1_grt
	$(call picture_env,$(RESULTS)/5_1_grt.def,$(REPORTS)/grt_congestion.png,2400,1) $(PICTURE_CMD) scripts/picture.tcl
	touch $@

$(STAMPS)/route-$(ROUTE_KEY): | $(STAMPS)/grt-$(GRT_KEY)
	rm -f $(STAMPS)/route-* $(STAMPS)/eco-*
	$(ORFS_CMD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_CMD) do-finish
	$(ORFS_CMD) do-gds
	touch $@

# the ECO works on the routed database and hands its own fill stage to the flow's final report and
# GDS merge, as the variant eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pda/eco
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/pda/eco
eco_env = PDA_ROOT=$(PDA_ROOT) PDA_SDC=constraints/pda_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib" \
	FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib" \
	ROUTED_DB=$(RESULTS)/6_final.odb ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	HOLD_SLACK_MARGIN=0.1 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

$(STAMPS)/eco-$(ECO_KEY): | $(STAMPS)/route-$(ROUTE_KEY)
	rm -f $(STAMPS)/eco-*
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(eco_env) $(LAYOUT_CMD) flow/eco.tcl > $(ECO_REPORTS)/eco.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	$(ORFS_CMD) FLOW_VARIANT=eco do-6_report
	$(ORFS_CMD) FLOW_VARIANT=eco do-gds
	touch $@

picture: eco
	$(call picture_env,$(ECO_RESULTS)/6_final.def,$(PDA_ROOT)/doc/layout.png,1000,0) $(PICTURE_CMD) scripts/picture.tcl
	$(call picture_env,$(FLOW_WORK)/placed.def,$(PDA_ROOT)/doc/layout_place.png,1000,1) $(PICTURE_CMD) scripts/picture.tcl

CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
check_env = FLOW_CONFIG=flow/config.mk CHECK_LEFS="$(CHECK_LEFS)" FLOORPLAN_DEF=$(1) PLACED_DEF=$(2)

check-floorplan: place
	$(call check_env,$(FLOW_WORK)/floorplan.def,$(FLOW_WORK)/placed.def) $(LAYOUT_CMD) scripts/check_floorplan.tcl

# the check must fail, and by its own verdict, on a square die with one lane's SRAMs turned the wrong way
check-floorplan-case:
	mkdir -p $(FLOW_WORK)
	$(call check_env,tests/cases/floorplan_square_die.def,tests/cases/floorplan_square_die.def) \
		$(LAYOUT_CMD) scripts/check_floorplan.tcl > $(FLOW_WORK)/check_case.log 2>&1; test $$? -eq 1
	grep -q "FLOORPLAN CHECK FAILED" $(FLOW_WORK)/check_case.log

# placed design: constraints complete, macros legal, supplies connected
CHECK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
placed_check = CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" PLACED_DEF=$(1) CHECK_SDC=$(2) \
	$(LAYOUT_CMD) scripts/check_placed.tcl > $(3) 2>&1; status=$$?; cat $(3) | grep -E "MISS|CHECK|STA-03|STA-04"; \
	if grep -qE "STA-036[0-9].*not found|STA-04[0-9][0-9].*does nothing" $(3); then echo "PLACED CHECK FAILED: a constraint matches nothing"; status=1; fi; \
	test $$status -eq 0

.PHONY: check-placed check-placed-case
check-placed: place
	mkdir -p build/checks
	@$(call placed_check,$(FLOW_WORK)/placed.def,constraints/pda_func.sdc,build/checks/placed.log)
	@$(call placed_check,$(FLOW_WORK)/placed.def,constraints/pda_shift.sdc,build/checks/placed_shift.log)

# one SRAM moved onto its neighbour, and constraints that leave the result stream unconstrained
check-placed-case: place
	mkdir -p build/checks/case
	awk '/- u_lane_1.u_sram_sum.u_macro RM_/{sub(/\( [0-9]+ [0-9]+ \)/, "( 100000 100000 )")} {print}' $(FLOW_WORK)/placed.def > build/checks/case/placed_bad.def
	@! ( $(call placed_check,build/checks/case/placed_bad.def,tests/cases/placed_unconstrained.sdc,build/checks/case/placed.log) )
	grep -q "PLACED CHECK FAILED" build/checks/case/placed.log
	grep -q "unconstrained endpoints" build/checks/case/placed.log
	grep -q "u_lane_1.u_sram_sum" build/checks/case/placed.log

# continuous integration: function, flow through placement, equivalence, early sign-off, plan checks
CI_OUT := build/ci
.PHONY: ci ci-function ci-early
ci: ci-function check-placed check-placed-case check-floorplan check-floorplan-case equiv equiv-case ci-early

ci-function:
	signoff run signoff/pda.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-early: place
	signoff run signoff/pda.toml --early $(FLOW_WORK)/placed.def --out $(CI_OUT)/early

# placed netlist against the RTL, with scan held off and the scan outputs left out
EQUIV_WORK := build/equiv
include tools/equiv.mk

$(EQUIV_WORK)/in/ref.v: $(STAMPS)/synth-$(SYNTH_KEY)
	mkdir -p $(@D)
	$(call equiv_reference,$@) > $(EQUIV_WORK)/reference.log 2>&1 || { cat $(EQUIV_WORK)/reference.log; exit 1; }

$(EQUIV_WORK)/in/hints: $(STAMPS)/synth-$(SYNTH_KEY)
	rm -rf $@
	mkdir -p $(@D)
	cp -r $(EQUIV_HINTS) $@

$(EQUIV_WORK)/in/placed.v: $(STAMPS)/place-$(PLACE_KEY) scripts/placed_netlist.tcl
	mkdir -p $(@D)
	NETLIST_LEFS="$(CHECK_LEFS)" PLACED_DEF=$(FLOW_WORK)/placed.def NETLIST=$(EQUIV_WORK)/placed.v \
		NETLIST_CUT=$@ NETLIST_CUT_PORTS="scan_out*" $(LAYOUT_CMD) scripts/placed_netlist.tcl \
		> $(EQUIV_WORK)/netlist.log 2>&1 || { tail -20 $(EQUIV_WORK)/netlist.log; exit 1; }

$(EQUIV_WORK)/in/placed_fault.v: $(EQUIV_WORK)/in/placed.v tests/cases/invert_pin.py
	python3 tests/cases/invert_pin.py $< $@ 'u_result.m_axis_tdata[5]' D

EQUIV_INPUTS := $(EQUIV_WORK)/in/ref.v $(EQUIV_WORK)/in/hints

.PHONY: equiv equiv-case
equiv: $(EQUIV_INPUTS) $(EQUIV_WORK)/in/placed.v
	@$(call equiv_prove,placed,placed.v)

# one result register takes the complement of its data, which the check must report at its output
equiv-case: $(EQUIV_INPUTS) $(EQUIV_WORK)/in/placed_fault.v
	@$(call equiv_refute,fault,placed_fault.v,m_axis_tdata[5])
