PDA_ROOT := $(CURDIR)
THREADS := 8

# Magic, which the sign-off command runs for the LVS extraction, crashes at its start when HOME is
# unset (run 39), so a run from an empty environment gets an empty folder of its own as HOME.
ifeq ($(origin HOME),undefined)
export HOME := $(PDA_ROOT)/build/home
$(shell mkdir -p $(HOME))
endif

# Three levels share the tree, each laid out from the current RTL: pda at 117.5 MHz on release 1.4's
# outline and pins, pda133 at 133.3 MHz on the same outline and pins, and pdac, the compact
# derivative, at 117.5 MHz on an outline 15% smaller.
# GRADE selects one, with its own constraints, design description, sign-off configuration and build
# folders.
GRADE ?= pda
ifeq ($(GRADE),pda)
GRADE_BUILD := build
DESIGN_JSON := design.json
else ifeq ($(GRADE),pda133)
GRADE_BUILD := build/pda133
DESIGN_JSON := designs/pda133.json
else ifeq ($(GRADE),pdac)
GRADE_BUILD := build/pdac
DESIGN_JSON := designs/pdac.json
else
$(error GRADE is pda, pda133 or pdac, not '$(GRADE)')
endif
SDC_FUNC := constraints/$(GRADE)_func.sdc
SDC_SHIFT := constraints/$(GRADE)_shift.sdc
GRADE_SDC := constraints/pda_common.sdc $(SDC_FUNC) $(SDC_SHIFT)
SIGNOFF_CONFIG := signoff/$(GRADE).toml
FLOW_WORK := $(PDA_ROOT)/$(GRADE_BUILD)/flow

# any target of the 133 MHz grade: make pda133-signoff, make pda133-views
pda133-%:
	$(MAKE) --no-print-directory GRADE=pda133 $*

# any target of the compact derivative: make pdac-signoff, make pdac-views
pdac-%:
	$(MAKE) --no-print-directory GRADE=pdac $*
include tools/tools.mk
include tools/sim.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pda/base
STAMPS := $(FLOW_WORK)/stamps

# sources come from design.json unless SOURCES is given
SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
COLUMNS ?=
PARAMETERS := $(if $(COLUMNS),COLUMNS=$(COLUMNS))

# every level is laid out from the current RTL
LAYOUT_SOURCES ?= $(SOURCES)

# pda133's own settings of the flow stand in flow/pda133.mk, which flow/config.mk reads for that grade.
# pdac's stand in flow/pdac.mk, which reads flow/config.mk and is the flow's design configuration for
# that level, so that no file of the other levels' layouts changes for it; its hooks belong to the
# stages that run them.
PDAC_FILES := flow/pdac.mk flow/pdac_pin_places.tcl
PDAC_ALL_FILES := $(wildcard flow/pdac*)
GRADE_PLACE_FILES :=
GRADE_GRT_FILES :=
FLOOR_TARGET_DIE := 3770.40 1077.30
ifeq ($(GRADE),pda133)
GRADE_FLOW_VARS := PDA_GRADE=pda133
GRADE_FLOW_FILES := flow/pda133.mk flow/pin_places.tcl
FLOW_CONFIG := flow/config.mk
else ifeq ($(GRADE),pdac)
GRADE_FLOW_VARS := PDA_GRADE=pdac DESIGN_CONFIG=$(PDA_ROOT)/flow/pdac.mk
GRADE_FLOW_FILES := $(PDAC_FILES)
GRADE_PLACE_FILES := flow/pdac_place.tcl
FLOW_CONFIG := flow/config.mk flow/pdac.mk
FLOOR_TARGET_DIE := 3466.08 990.36
else
GRADE_FLOW_VARS :=
GRADE_FLOW_FILES := flow/pin_places.tcl
FLOW_CONFIG := flow/config.mk
endif

# a stage runs again only when the content of its inputs changes: its scripts, the settings that it
# reads and the key of the stage before it. Every script under flow/ must belong to a stage.
content_key = $(firstword $(shell (echo '$(1)'; cat $(2)) | sha256sum))
SYNTH_FILES := $(LAYOUT_SOURCES) tools/synth.tcl tools/tools.mk $(GRADE_SDC)
FLOORPLAN_FILES := flow/config.mk $(GRADE_FLOW_FILES) flow/floorplan.tcl flow/tracks.tcl flow/layers.tcl flow/scan_twins.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/write_floorplan.tcl
PLACE_FILES := flow/pins.tcl flow/port_registers.tcl flow/spares.tcl flow/report_place.tcl $(GRADE_PLACE_FILES)
CTS_FILES := flow/clock_power.tcl flow/clock_gates.tcl flow/clock_gates_hold.tcl flow/scan_stitch.tcl flow/scan_report.tcl flow/post_cts.tcl flow/report_cts.tcl \
	flow/report_sram_clock.tcl
GRT_FILES := flow/report_grt.tcl $(GRADE_GRT_FILES)
ROUTE_FILES := $(FLOW_CONFIG) flow/decaps.tcl
ECO_FILES := flow/eco.tcl
FILL_FILES := flow/fill.py flow/fill.tcl flow/fill_gds.py
unkeyed := $(filter-out $(FLOORPLAN_FILES) flow/pda133.mk flow/pin_places.tcl $(PDAC_ALL_FILES) $(PLACE_FILES) $(CTS_FILES) $(GRT_FILES) $(ROUTE_FILES) $(ECO_FILES) $(FILL_FILES),\
	$(wildcard flow/*))
$(if $(unkeyed),$(error $(unkeyed) belong to no stage of the flow))
SYNTH_KEY := $(call content_key,$(PARAMETERS) $(GRADE_FLOW_VARS),$(SYNTH_FILES))
FLOORPLAN_KEY := $(call content_key,$(SYNTH_KEY),$(FLOORPLAN_FILES))
PLACE_KEY := $(call content_key,$(FLOORPLAN_KEY),$(PLACE_FILES))
CTS_KEY := $(call content_key,$(PLACE_KEY),$(CTS_FILES))
GRT_KEY := $(call content_key,$(CTS_KEY),$(GRT_FILES))
ROUTE_KEY := $(call content_key,$(GRT_KEY),$(ROUTE_FILES))

.PHONY: synth floorplan place cts grt route eco picture check-floorplan check-floorplan-case synth-trial

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
grt: $(STAMPS)/grt-$(GRT_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)

SYNTH_DIR := $(FLOW_WORK)/synth
synth_env = NUM_CORES=$(THREADS) DESIGN_NAME=pda \
	SYNTH_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef" \
	SYNTH_SOURCES="$(2)" SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_NETLIST=$(1)/pda.v SYNTH_REPORTS=$(1)

$(STAMPS)/synth-$(SYNTH_KEY):
	@test -n "$(SOURCES)" || { echo "no RTL: design.json is missing or lists no files"; exit 1; }
	rm -f $(STAMPS)/synth-* $(STAMPS)/floorplan-* $(STAMPS)/place-*
	mkdir -p $(SYNTH_DIR) $(RESULTS) $(STAMPS)
	$(call synth_env,$(SYNTH_DIR),$(LAYOUT_SOURCES)) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_DIR)/pda.v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS_CMD) do-1_synth
	touch $@

# a parameter trial that leaves the flow alone (make synth-trial COLUMNS=32)
synth-trial:
	mkdir -p $(FLOW_WORK)/synth-trial-$(COLUMNS)
	$(call synth_env,$(FLOW_WORK)/synth-trial-$(COLUMNS),$(SOURCES)) $(SYNTH_CMD) > $(FLOW_WORK)/synth-trial-$(COLUMNS)/synth.log 2>&1

# the current RTL synthesized alone: every level is laid out from it, so its synthesis is that netlist,
# the sign-off command's files.synth
.PHONY: synth-rtl
RTL_SYNTH_DIR := $(SYNTH_DIR)
RTL_SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_KEY)
synth-rtl: $(RTL_SYNTH_STAMP)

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
	rm -f $(STAMPS)/cts-* $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/eco-* $(STAMPS)/fill-*
	$(ORFS_CMD) do-cts
	cp $(RESULTS)/4_cts.def $(FLOW_WORK)/cts.def
	touch $@

# the global route is judged by its congestion report and a picture before detailed routing starts
PICTURE_CMD := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/pda/base
picture_env = PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(3) PICTURE_HEAT=$(4)

$(STAMPS)/grt-$(GRT_KEY): | $(STAMPS)/cts-$(CTS_KEY)
	rm -f $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/eco-* $(STAMPS)/fill-*
	$(ORFS_CMD) do-5_1_grt
	$(call picture_env,$(RESULTS)/5_1_grt.def,$(REPORTS)/grt_congestion.png,2400,1) $(PICTURE_CMD) scripts/picture.tcl
	touch $@

$(STAMPS)/route-$(ROUTE_KEY): | $(STAMPS)/grt-$(GRT_KEY)
	rm -f $(STAMPS)/route-* $(STAMPS)/eco-* $(STAMPS)/fill-*
	$(ORFS_CMD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_CMD) do-finish
	$(ORFS_CMD) do-gds
	touch $@

# the ECO works on the routed database and hands its own fill stage to the flow's final report and
# GDS merge, as the variant eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pda/eco
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/pda/eco
eco_env = PDA_ROOT=$(PDA_ROOT) PDA_SDC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) PDA_SRAM_MASTER=$(SRAM) \
	SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib" \
	FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib" \
	ROUTED_DB=$(RESULTS)/6_final.odb ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	HOLD_SLACK_MARGIN=0.1 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

# the settings above belong to the ECO stage too
ECO_KEY := $(call content_key,$(ROUTE_KEY) $(eco_env),$(ECO_FILES))
eco: $(STAMPS)/eco-$(ECO_KEY)

$(STAMPS)/eco-$(ECO_KEY): | $(STAMPS)/route-$(ROUTE_KEY)
	rm -f $(STAMPS)/eco-*
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(eco_env) $(LAYOUT_CMD) flow/eco.tcl > $(ECO_REPORTS)/eco.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	$(ORFS_CMD) FLOW_VARIANT=eco do-6_report
	$(ORFS_CMD) FLOW_VARIANT=eco do-gds
	touch $@

# metal fill of the repaired layout, as the variant fill. Removing its results hands a changed routing
# back to it, and its own first step takes off any fill that the database still holds. The GDS merge
# streams the fill into a cell of its own, which is then emptied into the top cell.
FILL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pda/fill
FILL_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/pda/fill
fill_env = PDA_FILL_SIGNAL_SPACE="Metal1=1.0 Metal2=0.6 Metal3=1.0 Metal4=1.0 Metal5=1.0 TopMetal1=3.0" PDA_FILL_CLOCK_SPACE=2.0 PDA_FILL_PIN_SPACE=2.0 PDA_FILL_EDGE_SPACE=1.0 \
	PDA_FILL_SPARE_MARGIN=5.0 PDA_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map PDA_SRAM_MASTER=$(SRAM)
FILL_KEY := $(call content_key,$(ECO_KEY) $(fill_env),$(FILL_FILES))
.PHONY: fill
fill: $(STAMPS)/fill-$(FILL_KEY)

$(STAMPS)/fill-$(FILL_KEY): | $(STAMPS)/eco-$(ECO_KEY)
	rm -f $(STAMPS)/fill-*
	rm -rf $(FILL_RESULTS) $(FILL_REPORTS)
	mkdir -p $(FILL_RESULTS) $(FILL_REPORTS)
	$(fill_env) $(PYTHON_EXE) flow/fill.py $(ECO_RESULTS)/6_final.def $(FILL_REPORTS)/fill_shapes.txt \
		$(FILL_REPORTS)/fill.txt $(CHECK_LEFS) > $(FILL_REPORTS)/fill_py.log 2>&1 || { tail -20 $(FILL_REPORTS)/fill_py.log; exit 1; }
	ROUTED_DB=$(ECO_RESULTS)/6_final.odb FILL_SHAPES=$(FILL_REPORTS)/fill_shapes.txt FILL_RESULTS=$(FILL_RESULTS) \
		$(LAYOUT_CMD) flow/fill.tcl > $(FILL_REPORTS)/fill.log 2>&1 || { tail -20 $(FILL_REPORTS)/fill.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(FILL_RESULTS)/6_1_fill.sdc
	$(ORFS_CMD) FLOW_VARIANT=fill do-6_report
	$(ORFS_CMD) FLOW_VARIANT=fill do-gds
	$(PYTHON_EXE) flow/fill_gds.py $(FILL_RESULTS)/6_final.gds $(FILL_RESULTS)/6_final_flat.gds
	mv $(FILL_RESULTS)/6_final_flat.gds $(FILL_RESULTS)/6_final.gds
	touch $@

# the final layout of every level is the filled one
FINAL_STAMP := $(STAMPS)/fill-$(FILL_KEY)
FINAL_RESULTS := $(FILL_RESULTS)
FINAL_FILL_SHAPES := $(FILL_REPORTS)/fill_shapes.txt
.PHONY: final
final: $(FINAL_STAMP)

PICTURE_NAME := $(if $(filter pda,$(GRADE)),layout,layout_$(GRADE))
picture: fill
	$(call picture_env,$(FILL_RESULTS)/6_final.def,$(PDA_ROOT)/doc/$(PICTURE_NAME).png,1000,0) $(PICTURE_CMD) scripts/picture.tcl
	$(call picture_env,$(FLOW_WORK)/placed.def,$(PDA_ROOT)/doc/$(PICTURE_NAME)_place.png,1000,0) $(PICTURE_CMD) scripts/picture.tcl

CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
check_env = FLOW_CONFIG="$(FLOW_CONFIG)" FLOOR_TARGET_DIE="$(FLOOR_TARGET_DIE)" CHECK_LEFS="$(CHECK_LEFS)" FLOORPLAN_DEF=$(1) PLACED_DEF=$(2)

# the floorplan, and the placement after the clock tree, whose scan chains the check traces
check-floorplan: cts
	$(call check_env,$(FLOW_WORK)/floorplan.def,$(FLOW_WORK)/cts.def) $(LAYOUT_CMD) scripts/check_floorplan.tcl

# the check must fail, and by its own verdict, on a square die with one lane's SRAMs turned the wrong way
check-floorplan-case:
	mkdir -p $(FLOW_WORK)
	$(call check_env,tests/cases/floorplan_square_die.def,tests/cases/floorplan_square_die.def) \
		$(LAYOUT_CMD) scripts/check_floorplan.tcl > $(FLOW_WORK)/check_case.log 2>&1; test $$? -eq 1
	grep -q "FLOORPLAN CHECK FAILED" $(FLOW_WORK)/check_case.log

# design after the clock tree, the first stage with the scan chains stitched: constraints complete,
# macros legal, supplies connected
CHECK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
placed_check = CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" PLACED_DEF=$(1) CHECK_SDC=$(2) \
	$(LAYOUT_CMD) scripts/check_placed.tcl > $(3) 2>&1; status=$$?; cat $(3) | grep -E "MISS|CHECK|STA-03|STA-04"; \
	if grep -qE "STA-036[0-9].*not found|STA-04[0-9][0-9].*does nothing" $(3); then echo "PLACED CHECK FAILED: a constraint matches nothing"; status=1; fi; \
	test $$status -eq 0

.PHONY: check-placed check-placed-case
check-placed: cts
	mkdir -p $(OWN_CHECKS)
	@$(call placed_check,$(FLOW_WORK)/cts.def,$(SDC_FUNC),$(OWN_CHECKS)/placed.log)
	@$(call placed_check,$(FLOW_WORK)/cts.def,$(SDC_SHIFT),$(OWN_CHECKS)/placed_shift.log)

# one SRAM moved onto its neighbour, and constraints that leave the result stream unconstrained
check-placed-case: cts
	mkdir -p $(OWN_CHECKS)/case
	awk '/- u_lane_1.u_sram_sum.u_macro RM_/{sub(/\( [0-9]+ [0-9]+ \)/, "( 100000 100000 )")} {print}' $(FLOW_WORK)/cts.def > $(OWN_CHECKS)/case/placed_bad.def
	@! ( $(call placed_check,$(OWN_CHECKS)/case/placed_bad.def,tests/cases/placed_unconstrained.sdc,$(OWN_CHECKS)/case/placed.log) )
	grep -q "PLACED CHECK FAILED" $(OWN_CHECKS)/case/placed.log
	grep -q "unconstrained endpoints" $(OWN_CHECKS)/case/placed.log
	grep -q "u_lane_1.u_sram_sum" $(OWN_CHECKS)/case/placed.log

# continuous integration: function, flow to the filled layout, equivalence, early sign-off, plan checks and
# the own checks' failing cases for pda, and then the 133 MHz grade and the compact derivative
CI_OUT := $(GRADE_BUILD)/ci
.PHONY: ci ci-function ci-early ci-grade ci-bench
ci: ci-function check-placed check-placed-case check-floorplan check-floorplan-case equiv equiv-case ci-early \
	mutants-status mutants-status-case pass-time pass-time-case reset-edges reset-edges-case check-reset-domains \
	own-checks-cases pda133-ci-grade pdac-ci-grade \
	pdac-ci-derivative

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# The 133 MHz grade and the compact derivative share the RTL and the bench with pda, whose coverage and
# mutants run above, so each runs its bench at its own period, its flow to the filled layout with the
# plan checks, early sign-off and the equivalence of its final netlist.
ci-grade: ci-bench check-placed check-floorplan equiv ci-early

# the compact derivative's own checks of its pins and spare room, each beside its failing case
.PHONY: ci-derivative
ci-derivative: final
	$(MAKE) --no-print-directory check-pins check-pin-order check-pin-order-case check-spares check-spares-case \
		pin-places-pdac-case

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_OUT)/function

ci-early: cts
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/cts.def --out $(CI_OUT)/early

# STATUS bit 11: each hand-made mutant of its set term, clear, reset and read, made in a
# scratch copy under build/mutants-status, must make some bench run fail (about a minute)
.PHONY: mutants-status mutants-status-case
mutants-status:
	SIM_RTL_CMD="$(SIM_RTL_CMD)" SIM_CACHE="$(SIM_CACHE)" python3 tests/cases/status_mutants.py --out build/mutants-status $(MUTANTS_STATUS_ARGS)

# the same check with the bench's compare of bit 11 compiled out must fail, with survivors named
mutants-status-case:
	@mkdir -p build/mutants-status-case
	@SIM_RTL_CMD="$(SIM_RTL_CMD)" SIM_CACHE="$(SIM_CACHE)" python3 tests/cases/status_mutants.py --out build/mutants-status-case \
		--define PDA_TB_NO_BIT11 $(MUTANTS_STATUS_ARGS) \
		> build/mutants-status-case/check.log 2>&1; status=$$?; cat build/mutants-status-case/check.log; \
		test $$status -ne 0 && grep -q 'MUTANTS STATUS FAILED: .* survived' build/mutants-status-case/check.log

# final netlist against the RTL, with scan held off and the scan outputs left out. The chains are
# stitched in the clock-tree stage, so the netlist of the final layout is the one compared.
EQUIV_WORK := $(GRADE_BUILD)/equiv
include tools/equiv.mk

$(EQUIV_WORK)/in/ref.v: $(RTL_SYNTH_STAMP)
	mkdir -p $(@D)
	$(call equiv_reference,$@) > $(EQUIV_WORK)/reference.log 2>&1 || { cat $(EQUIV_WORK)/reference.log; exit 1; }

$(EQUIV_WORK)/in/hints: $(RTL_SYNTH_STAMP)
	rm -rf $@
	mkdir -p $(@D)
	cp -r $(EQUIV_HINTS) $@

$(EQUIV_WORK)/in/final.v: $(FINAL_STAMP) scripts/layout_netlist.tcl
	mkdir -p $(@D)
	NETLIST_LEFS="$(CHECK_LEFS)" LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def NETLIST=$(EQUIV_WORK)/final.v \
		NETLIST_CUT=$@ NETLIST_CUT_PORTS="scan_out*" $(LAYOUT_CMD) scripts/layout_netlist.tcl \
		> $(EQUIV_WORK)/netlist.log 2>&1 || { tail -20 $(EQUIV_WORK)/netlist.log; exit 1; }

$(EQUIV_WORK)/in/final_fault.v: $(EQUIV_WORK)/in/final.v tests/cases/invert_pin.py
	python3 tests/cases/invert_pin.py $< $@ 'u_result.m_axis_tdata[5]' D

EQUIV_INPUTS := $(EQUIV_WORK)/in/ref.v $(EQUIV_WORK)/in/hints

.PHONY: equiv equiv-case
equiv: $(EQUIV_INPUTS) $(EQUIV_WORK)/in/final.v
	@$(call equiv_prove,final,final.v)

# one result register takes the complement of its data, which the check must report at its output
equiv-case: $(EQUIV_INPUTS) $(EQUIV_WORK)/in/final_fault.v
	@$(call equiv_refute,fault,final_fault.v,m_axis_tdata[5])

# own checks of the final layout, after the sign-off command
OWN_CHECKS := $(GRADE_BUILD)/checks
final_file = $(shell python3 -c 'import tomllib; c = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); \
	print(c["files"]["$(1)"].replace("$$layout", c["vars"]["layout"]))' 2>/dev/null)
CHECK_DEF ?= $(call final_file,def)
CHECK_GDS ?= $(call final_file,gds)
CHECK_NETLIST ?= $(OWN_CHECKS)/netlist/pda.v
# placement for a layout that is not routed yet, whose power and clock figures are then estimates
CHECK_PARASITICS ?= extracted
SIGNOFF_SPEF := build/signoff/$(GRADE)/parasitics
CHECK_MODES := func shift
CLOCK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
LIBS_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
CELL_MODELS := +define+FUNCTIONAL $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/verilog/$(SRAM).v
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)

# a check passes on exit 0 with its own PASSED line, and its log is shown without the tools' chatter
show_check = status=$$?; grep -v -e '^\[INFO' -e '^read ' -e 'generated-by' -e '^wrote ' -e '^Annotated' $(1); \
	test $$status -eq 0 && grep -q '$(2) PASSED' $(1)
# a case passes only where the check ran and failed with the given line
show_case = status=$$?; grep -v -e '^\[INFO' -e '^read ' -e 'generated-by' -e '^wrote ' -e '^Annotated' $(1); \
	test $$status -ne 0 && grep -q '$(2)' $(1)
netlist_env = CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(LIBS_typ_1p20V_25C)" CHECK_NETLIST=$(1)

OWN_CHECK_NAMES := power gating clocks scan xprop reset-domains tm2 fill pins $(if $(filter pdac,$(GRADE)),pin-order spares)
OWN_CHECK_TARGETS := own-checks own-checks-cases $(foreach name,$(OWN_CHECK_NAMES),check-$(name) check-$(name)-case)
.PHONY: $(OWN_CHECK_TARGETS)
$(OWN_CHECK_TARGETS): THREADS = 4

own-checks:
	@status=0; for name in $(OWN_CHECK_NAMES); do \
		echo "== check-$$name"; $(MAKE) --no-print-directory check-$$name || status=1; done; \
	test $$status -eq 0 && echo "OWN CHECKS PASSED" || { echo "OWN CHECKS FAILED"; exit 1; }

own-checks-cases:
	@status=0; for name in $(OWN_CHECK_NAMES); do \
		echo "== check-$$name-case"; $(MAKE) --no-print-directory check-$$name-case || status=1; done; \
	test $$status -eq 0 && echo "OWN CHECK CASES PASSED" || { echo "OWN CHECK CASES FAILED"; exit 1; }

# the netlist is written again each time, but replaced only when it changes
$(OWN_CHECKS)/netlist/pda.v: FORCE
	@test -f "$(CHECK_DEF)" || { echo "no final layout: '$(CHECK_DEF)' is missing"; exit 1; }
	@mkdir -p $(@D)
	@CHECK_LEFS="$(CHECK_LEFS)" NETLIST_DEF=$(CHECK_DEF) NETLIST=$@.new $(LAYOUT_CMD) scripts/write_netlist.tcl \
		> $(@D)/write.log 2>&1 || { tail -20 $(@D)/write.log; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

# power, judged at the slow corner, where the specification holds its targets, and at the typical
# corner beside it, each with the parasitics of that corner with the fill (make fill-rc)
POWER_WORK := $(OWN_CHECKS)/power
POWER_CORNERS := slow_1p08V_125C typ_1p20V_25C
power_env = CHECK_LEFS="$(CHECK_LEFS)" POWER_LIBS="$(LIBS_$(7))" POWER_CORNER=$(7) POWER_DEF=$(1) POWER_SDC=$(2) \
	POWER_SPEF=$(3) POWER_PARASITICS=$(4) POWER_ACTIVITY_DIR=$(5) POWER_WORK=$(6) \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES) POWER_INSTANCES=$(if $(POWER_INSTANCES),$(6))

$(POWER_WORK)/workload.log: $(CHECK_NETLIST) $(BENCH_FILES)
	@mkdir -p $(@D)
	@$(SIM_CMD) $(CELL_MODELS) $(CHECK_NETLIST) $(BENCH_FILES) --top pda_tb +test=workload +period_ns=$(BENCH_PERIOD) \
		> $@.run 2>&1; grep -q '^BENCH PASS' $@.run || \
		{ tail -20 $@.run; echo "POWER CHECK FAILED: the workload run does not pass on the netlist"; exit 1; }
	@mv $@.run $@

# each phase runs the workload again and keeps the activity from the phase's first edge to its last
$(POWER_WORK)/%.saif: $(POWER_WORK)/workload.log scripts/power_window.sv
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" { print $$3 }' $<); \
	test -n "$$start" || { echo "POWER CHECK FAILED: the workload run printed no $*_start_ns"; exit 1; }; \
	$(SIM_CMD) $(CELL_MODELS) $(CHECK_NETLIST) $(BENCH_FILES) scripts/power_window.sv --top pda_power_window \
		$(call sim_activity,$@.run,pda_power_window.bench.dut,$$start) \
		+test=workload +period_ns=$(BENCH_PERIOD) +window=$* +window_start_ns=$$start > $(@:.saif=.log) 2>&1; \
	grep -q '^WINDOW $* ' $(@:.saif=.log) && test -s $@.run || \
		{ tail -5 $(@:.saif=.log); echo "POWER CHECK FAILED: no activity of the $* phase"; exit 1; }
	@mv $@.run $@
	@grep '^WINDOW' $(@:.saif=.log)

# the check passes only where both corners pass
check-power: $(POWER_WORK)/full.saif $(POWER_WORK)/half.saif $(POWER_WORK)/idle.saif $(if $(filter extracted,$(CHECK_PARASITICS)),fill-rc)
	@status=0; for corner in $(POWER_CORNERS); do mkdir -p $(POWER_WORK)/$$corner; done; \
	$(foreach corner,$(POWER_CORNERS),\
		$(call power_env,$(CHECK_DEF),$(SDC_FUNC),$(FILL_RC)/$(corner).spef,$(CHECK_PARASITICS),$(POWER_WORK),$(POWER_WORK)/$(corner),$(corner)) \
		$(LAYOUT_CMD) scripts/check_power.tcl > $(POWER_WORK)/$(corner)/check.log 2>&1; \
		( $(call show_check,$(POWER_WORK)/$(corner)/check.log,POWER CHECK) ) || status=1;) \
	test $$status -eq 0 && echo "POWER CHECK PASSED at $(POWER_CORNERS)" || { echo "POWER CHECK FAILED"; exit 1; }

# leakage and capacitance of the decoupling cells in the final layout, at the power corners
DECAP_WORK := $(OWN_CHECKS)/decap
.PHONY: decap-cost
decap-cost:
	@mkdir -p $(DECAP_WORK)
	@python3 scripts/decap_capacitance.py > $(DECAP_WORK)/capacitance.txt || { cat $(DECAP_WORK)/capacitance.txt; exit 1; }
	@python3 scripts/decap_cost.py $(CHECK_DEF) $(DECAP_WORK)/capacitance.txt \
		$(foreach corner,$(POWER_CORNERS),$(corner)=$(firstword $(LIBS_$(corner)))) | tee $(DECAP_WORK)/cost.txt

# 2H - F by part of the block, from the per-instance figures of the power check's phases at one corner
POWER_TABLE_CORNER ?= slow_1p08V_125C
.PHONY: power-table
power-table:
	@$(MAKE) --no-print-directory check-power POWER_INSTANCES=1 || true
	@python3 scripts/power_table.py $(CHECK_DEF) $(CHECK_LEFS) --full $(POWER_WORK)/$(POWER_TABLE_CORNER)/full.instances.rpt \
		--half $(POWER_WORK)/$(POWER_TABLE_CORNER)/half.instances.rpt --idle $(POWER_WORK)/$(POWER_TABLE_CORNER)/idle.instances.rpt \
		--rows 30 > $(POWER_WORK)/$(POWER_TABLE_CORNER)/table.txt && cat $(POWER_WORK)/$(POWER_TABLE_CORNER)/table.txt

# every part of the table, from the power check's per-instance figures (make power-table first)
.PHONY: power-parts power-compare
power-parts:
	@python3 scripts/power_table.py $(CHECK_DEF) $(CHECK_LEFS) --full $(POWER_WORK)/$(POWER_TABLE_CORNER)/full.instances.rpt \
		--half $(POWER_WORK)/$(POWER_TABLE_CORNER)/half.instances.rpt --idle $(POWER_WORK)/$(POWER_TABLE_CORNER)/idle.instances.rpt \
		--rows 1000 > $(POWER_WORK)/$(POWER_TABLE_CORNER)/parts.txt || { cat $(POWER_WORK)/$(POWER_TABLE_CORNER)/parts.txt; exit 1; }

# pda, the 133 MHz grade and the compact derivative, part by part (make power-parts of each)
power-compare:
	@python3 scripts/power_compare.py pda=build/checks/power/$(POWER_TABLE_CORNER)/parts.txt \
		pda133=build/pda133/checks/power/$(POWER_TABLE_CORNER)/parts.txt pdac=build/pdac/checks/power/$(POWER_TABLE_CORNER)/parts.txt

# the clock of small_block.def runs in every phase and nothing is gated
check-power-case:
	@mkdir -p $(OWN_CHECKS)/power-case
	@python3 tests/cases/power_ungated.py $(OWN_CHECKS)/power-case
	@$(call power_env,tests/cases/small_block.def,tests/cases/small_block.sdc,,placement,$(OWN_CHECKS)/power-case,$(OWN_CHECKS)/power-case,slow_1p08V_125C) \
		$(LAYOUT_CMD) scripts/check_power.tcl > $(OWN_CHECKS)/power-case/check.log 2>&1; \
		$(call show_case,$(OWN_CHECKS)/power-case/check.log,MISS  idle)

# clock gating
check-gating: $(CHECK_NETLIST)
	@mkdir -p $(OWN_CHECKS)/gating
	@$(call netlist_env,$(CHECK_NETLIST)) $(LAYOUT_CMD) scripts/check_gating.tcl > $(OWN_CHECKS)/gating/check.log 2>&1; \
		$(call show_check,$(OWN_CHECKS)/gating/check.log,GATING CHECK)

# one flop of four behind a gate
check-gating-case:
	@mkdir -p $(OWN_CHECKS)/gating-case
	@$(call netlist_env,tests/cases/gating_few_gates.v) $(LAYOUT_CMD) scripts/check_gating.tcl > $(OWN_CHECKS)/gating-case/check.log 2>&1; \
		$(call show_case,$(OWN_CHECKS)/gating-case/check.log,GATING CHECK FAILED: 25.0%)

# utilization, insertion delay, skew and, where limited, clock-tree slew in each mode and corner
clock_env = CHECK_LEFS="$(CHECK_LEFS)" CLOCK_LIBS="$(LIBS_$(4))" CLOCK_DEF=$(1) CLOCK_SDC=$(2) CLOCK_MODE=$(3) \
	CLOCK_CORNER=$(4) CLOCK_SPEF=$(FILL_RC)/$(4).spef CLOCK_PARASITICS=$(5) CLOCK_UTILIZATION=$(6) \
	CLOCK_WORK=$(dir $(7)) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES)
clock_run = $(call clock_env,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) $(LAYOUT_CMD) scripts/check_clocks.tcl > $(7) 2>&1 || status=1; \
	grep -v -e '^\[INFO' -e '^read ' -e 'generated-by' -e 'CLOCK FIGURES READ' $(7); grep -q 'CLOCK FIGURES READ' $(7) || status=1;
first_run = $(if $(and $(filter $(firstword $(CHECK_MODES)),$(1)),$(filter $(firstword $(CLOCK_CORNERS)),$(2))),1,0)

check-clocks: $(if $(filter extracted,$(CHECK_PARASITICS)),fill-rc)
	@test -f "$(CHECK_DEF)" || { echo "CLOCK CHECK FAILED: '$(CHECK_DEF)' is missing"; exit 1; }
	@mkdir -p $(OWN_CHECKS)/clocks
	@status=0; $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
		$(call clock_run,$(CHECK_DEF),constraints/$(GRADE)_$(mode).sdc,$(mode),$(corner),$(CHECK_PARASITICS),$(call first_run,$(mode),$(corner)),$(OWN_CHECKS)/clocks/$(mode)_$(corner).log))) \
	test $$status -eq 0 && echo "CLOCK CHECK PASSED: figures read in $(CHECK_MODES) at $(CLOCK_CORNERS)" || \
		{ echo "CLOCK CHECK FAILED"; exit 1; }

# a clock-path slew limit that one buffer driving flops 130 um apart can't meet
check-clocks-case:
	@mkdir -p $(OWN_CHECKS)/clocks-case
	@status=0; $(call clock_run,tests/cases/small_block.def,tests/cases/clock_slew_limit.sdc,func,slow_1p08V_125C,placement,1,$(OWN_CHECKS)/clocks-case/check.log) \
		test $$status -ne 0 && grep -q 'CLOCK CHECK FAILED: .* over their slew limit' $(OWN_CHECKS)/clocks-case/check.log

# scan shift through every chain, lengths traced in the netlist
scan_run = mkdir -p $(2); $(call netlist_env,$(1)) SCAN_CHAINS=$(2)/chains.txt $(LAYOUT_CMD) scripts/scan_chains.tcl > $(2)/chains.log 2>&1; \
	status=$$?; grep -v -e '^\[INFO' -e '^read ' -e 'generated-by' $(2)/chains.log; test $$status -eq 0 || exit 1; \
	$(SIM_CMD) $(CELL_MODELS) $(1) scripts/scan_tb.sv --top pda_scan_tb \
		$$(awk '{ printf "+length%d=%d +invert%d=%d ", $$1, $$2, $$1, $$3 }' $(2)/chains.txt) > $(2)/shift.log 2>&1; \
	status=$$?; grep -e '^chain' -e 'SCAN CHECK' $(2)/shift.log || tail -20 $(2)/shift.log

check-scan: $(CHECK_NETLIST)
	@$(call scan_run,$(CHECK_NETLIST),$(OWN_CHECKS)/scan); test $$status -eq 0 && grep -q 'SCAN CHECK PASSED' $(OWN_CHECKS)/scan/shift.log

# chain 3 ends on a flop behind a clock gate that scan_en does not open
check-scan-case:
	@$(call scan_run,tests/cases/scan_closed_gate.v,$(OWN_CHECKS)/scan-case); \
		grep -q 'SCAN CHECK FAILED: 1 of 8' $(OWN_CHECKS)/scan-case/shift.log && grep -q '^chain 3: .* wrong' $(OWN_CHECKS)/scan-case/shift.log

# control outputs from X through reset and a short run
xprop_run = mkdir -p $(2); $(SIM_CMD) $(CELL_MODELS) $(1) scripts/xprop_tb.sv --top pda_xprop_tb > $(2)/xprop.log 2>&1; \
	status=$$?; grep -e ' is [xz]' -e 'records' -e 'XPROP CHECK' $(2)/xprop.log || tail -20 $(2)/xprop.log

check-xprop: $(CHECK_NETLIST)
	@$(call xprop_run,$(CHECK_NETLIST),$(OWN_CHECKS)/xprop); test $$status -eq 0 && grep -q 'XPROP CHECK PASSED' $(OWN_CHECKS)/xprop/xprop.log

# the APB ready flop misses its reset
check-xprop-case:
	@$(call xprop_run,tests/cases/xprop_unreset_ready.v,$(OWN_CHECKS)/xprop-case); \
		grep -q 'XPROP CHECK FAILED' $(OWN_CHECKS)/xprop-case/xprop.log && grep -q 'apb_pready is x' $(OWN_CHECKS)/xprop-case/xprop.log

# reset domains of the RTL: no register, latch, clock-gate enable or memory pin takes, through logic, a
# register that the reset of another domain clears asynchronously, and none outside the synchronizer
# wrappers an input port asynchronous to its clock
RESET_CHECK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
reset_domains_run = python3 scripts/check_reset_domains.py $(2) pda $(RESET_CHECK_LIBS) $(addprefix $(1),$(SOURCES)) \
	> $(2)/check.log 2>&1

check-reset-domains:
	@rm -rf $(OWN_CHECKS)/reset-domains
	@mkdir -p $(OWN_CHECKS)/reset-domains
	@$(call reset_domains_run,,$(OWN_CHECKS)/reset-domains); $(call show_check,$(OWN_CHECKS)/reset-domains/check.log,RESET DOMAINS CHECK)

# the RTL with the APB handshake's reset as it was before the mend (tests/faults/reset_domains.patch):
# both cases of the fault must be reported, the compute side's writes and the APB side's answer
RESET_CASE := $(OWN_CHECKS)/reset-domains-case
check-reset-domains-case:
	@rm -rf $(RESET_CASE)
	@mkdir -p $(RESET_CASE)/copy
	@cp -r rtl $(RESET_CASE)/copy/
	@patch -s -p1 -d $(RESET_CASE)/copy < tests/faults/reset_domains.patch
	@$(call reset_domains_run,$(RESET_CASE)/copy/,$(RESET_CASE)); $(call show_case,$(RESET_CASE)/check.log,RESET DOMAINS CHECK FAILED) && \
		grep -q 'counter_dropped.* presetn clears asynchronously: u_regs.execute' $(RESET_CASE)/check.log && \
		grep -q 'apb_pready .* rst_n clears asynchronously: u_apb_bridge.complete' $(RESET_CASE)/check.log
	@$(MAKE) --no-print-directory check-reset-sample-case

# the RTL with a one-flop sample of rst_n in the APB bridge (tests/faults/reset_sample.patch): the flop
# must be reported as taking an asynchronous input port outside the synchronizer wrappers
SAMPLE_CASE := $(OWN_CHECKS)/reset-sample-case
.PHONY: check-reset-sample-case
check-reset-sample-case:
	@rm -rf $(SAMPLE_CASE)
	@mkdir -p $(SAMPLE_CASE)/copy
	@cp -r rtl $(SAMPLE_CASE)/copy/
	@patch -s -p1 -d $(SAMPLE_CASE)/copy < tests/faults/reset_sample.patch
	@$(call reset_domains_run,$(SAMPLE_CASE)/copy/,$(SAMPLE_CASE)); $(call show_case,$(SAMPLE_CASE)/check.log,RESET DOMAINS CHECK FAILED) && \
		grep -q 'register u_apb_bridge.compute_seen .* outside the synchronizer wrappers, takes through logic the input port rst_n' $(SAMPLE_CASE)/check.log

# nothing drawn on TopMetal2
check-tm2:
	@mkdir -p $(OWN_CHECKS)/tm2
	@$(KLAYOUT_PYTHON) scripts/check_tm2.py $(CHECK_GDS) > $(OWN_CHECKS)/tm2/check.log 2>&1; \
		$(call show_check,$(OWN_CHECKS)/tm2/check.log,TM2 CHECK)

# two wide TopMetal2 straps 4 um apart
check-tm2-case:
	@mkdir -p $(OWN_CHECKS)/tm2-case
	@$(KLAYOUT_PYTHON) tests/cases/tm2_straps.py $(OWN_CHECKS)/tm2-case/straps.gds
	@$(KLAYOUT_PYTHON) scripts/check_tm2.py $(OWN_CHECKS)/tm2-case/straps.gds > $(OWN_CHECKS)/tm2-case/check.log 2>&1; \
		$(call show_case,$(OWN_CHECKS)/tm2-case/check.log,TM2 CHECK FAILED: 2 shapes on TopMetal2)

# spacing and width of the fill shapes against the kit's filler rules
check-fill:
	@mkdir -p $(OWN_CHECKS)/fill
	@test -s $(FINAL_FILL_SHAPES) || { echo "FILL CHECK FAILED: no fill shapes; run make final"; exit 1; }
	@$(PYTHON_EXE) flow/fill.py --check $(FINAL_FILL_SHAPES) > $(OWN_CHECKS)/fill/check.log 2>&1; \
		$(call show_check,$(OWN_CHECKS)/fill/check.log,FILL CHECK)

# two Metal2 fill shapes 0.3 um apart
check-fill-case:
	@mkdir -p $(OWN_CHECKS)/fill-case
	@$(PYTHON_EXE) flow/fill.py --check tests/cases/fill_close.txt > $(OWN_CHECKS)/fill-case/check.log 2>&1; \
		$(call show_case,$(OWN_CHECKS)/fill-case/check.log,Metal2 .* 1 closer than 0.42)

# pda and pda133 have the pins of release 1.4, whose layout first gave flow/pin_places.tcl; both
# floorplans now place their pins by it, so make pin-places, which writes it from pda's final layout,
# gives it again unchanged. check-pins holds a final layout's signal pins to that file.
PIN_PLACES := flow/pin_places.tcl
GRADE_PIN_PLACES := $(if $(filter pdac,$(GRADE)),flow/pdac_pin_places.tcl,$(PIN_PLACES))
.PHONY: pin-places
pin-places: final
	@test "$(GRADE)" = pda || { echo "PIN PLACES FAILED: pda (GRADE=pda) sets the pins"; exit 1; }
	python3 scripts/write_pin_places.py $(FINAL_RESULTS)/6_final.def $(PIN_PLACES)

# pdac's pins, from release 1.4's places on its own outline (scripts/pdac_pin_places.py)
.PHONY: pin-places-pdac
pin-places-pdac: $(PIN_PLACES) scripts/pdac_pin_places.py
	python3 scripts/pdac_pin_places.py $(PIN_PLACES) flow/pdac_pin_places.tcl 3770.40 1077.30 3466.08 990.36

# the generator must refuse an outline whose shift leaves the pins off their tracks
.PHONY: pin-places-pdac-case
pin-places-pdac-case:
	@mkdir -p $(GRADE_BUILD)/checks/pin-places-case
	@python3 scripts/pdac_pin_places.py $(PIN_PLACES) $(GRADE_BUILD)/checks/pin-places-case/places.tcl 3770.40 1077.30 3466.00 990.36 \
		> $(GRADE_BUILD)/checks/pin-places-case/check.log 2>&1; status=$$?; cat $(GRADE_BUILD)/checks/pin-places-case/check.log; \
		test $$status -ne 0 && grep -q 'PIN PLACES FAILED: the horizontal shift' $(GRADE_BUILD)/checks/pin-places-case/check.log

check-pins:
	@mkdir -p $(OWN_CHECKS)/pins
	@python3 scripts/write_pin_places.py --check $(CHECK_DEF) $(GRADE_PIN_PLACES) > $(OWN_CHECKS)/pins/check.log 2>&1; \
		$(call show_check,$(OWN_CHECKS)/pins/check.log,PINS CHECK)

# the final layout with its clock pin moved by one track
check-pins-case:
	@mkdir -p $(OWN_CHECKS)/pins-case
	@test -f "$(CHECK_DEF)" || { echo "PINS CHECK FAILED: '$(CHECK_DEF)' is missing"; exit 1; }
	@awk '/^PINS/ { pins = 1 } pins && /^ *- clk / { clock = 1 } clock && /\+ (PLACED|FIXED) \( / { $$4 = $$4 + 480; clock = 0 } \
		{ print }' $(CHECK_DEF) > $(OWN_CHECKS)/pins-case/6_final.def
	@python3 scripts/write_pin_places.py --check $(OWN_CHECKS)/pins-case/6_final.def $(GRADE_PIN_PLACES) \
		> $(OWN_CHECKS)/pins-case/check.log 2>&1; $(call show_case,$(OWN_CHECKS)/pins-case/check.log,PINS CHECK FAILED: 1 of 238)

# the compact derivative's pins against release 1.4's: edges, order along each edge, and the offsets of
# the south and north pins from the vertical centre line
PIN_ORDER_CASE := $(OWN_CHECKS)/pin-order-case
check-pin-order:
	@mkdir -p $(OWN_CHECKS)/pin-order
	@python3 scripts/check_pin_order.py $(CHECK_DEF) $(PIN_PLACES) 3770.40 1077.30 > $(OWN_CHECKS)/pin-order/check.log 2>&1; \
		$(call show_check,$(OWN_CHECKS)/pin-order/check.log,PIN ORDER CHECK)

# the final layout with the places of s_axis_tdata[0] and s_axis_tdata[1] swapped
check-pin-order-case:
	@mkdir -p $(PIN_ORDER_CASE)
	@test -f "$(CHECK_DEF)" || { echo "PIN ORDER CHECK FAILED: '$(CHECK_DEF)' is missing"; exit 1; }
	@python3 tests/cases/swap_pins.py $(CHECK_DEF) $(PIN_ORDER_CASE)/6_final.def 's_axis_tdata[0]' 's_axis_tdata[1]'
	@python3 scripts/check_pin_order.py $(PIN_ORDER_CASE)/6_final.def $(PIN_PLACES) 3770.40 1077.30 > $(PIN_ORDER_CASE)/check.log 2>&1; \
		$(call show_case,$(PIN_ORDER_CASE)/check.log,PIN ORDER CHECK FAILED)

# routing room over the spare groups: at least release 1.4's least shares of free tracks over any group
# (9% of Metal2's, 11% of Metal3's), with the fill
SPARE_LEAST := Metal2=9,Metal3=11
check-spares:
	@mkdir -p $(OWN_CHECKS)/spares
	@python3 scripts/spare_room.py --least $(SPARE_LEAST) $(CHECK_DEF) $(CHECK_LEFS) > $(OWN_CHECKS)/spares/check.log 2>&1; \
		$(call show_check,$(OWN_CHECKS)/spares/check.log,SPARE ROOM)

# a spare group with a signal wire on every Metal3 track over it
check-spares-case:
	@mkdir -p $(OWN_CHECKS)/spares-case
	@python3 tests/cases/spare_room_crowded.py $(OWN_CHECKS)/spares-case/crowded.def
	@python3 scripts/spare_room.py --least $(SPARE_LEAST) $(OWN_CHECKS)/spares-case/crowded.def $(CHECK_LEFS) \
		> $(OWN_CHECKS)/spares-case/check.log 2>&1; $(call show_case,$(OWN_CHECKS)/spares-case/check.log,SPARE ROOM FAILED: 1 group)

# sign-off of the grade: every level from a clean checkout to GDS, the sign-off command, the full-rate
# power and IR variant, timing with the fill's parasitics, then the own checks. The own checks run even when
# the sign-off command finds misses, and make fails if any of them did.
# SIGNOFF_ARGS=--record also writes the run's figures to runs/signoff.csv, under the grade's name.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: final synth-rtl
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory ir-fullrate || status=1; \
	$(MAKE) --no-print-directory fill-timing || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-placed check-floorplan || status=1; \
	exit $$status

# power and static IR drop over the full-rate capture window of the workload run, measured by the
# sign-off command in the variant signoff/pda-fullrate.toml (about 6 minutes)
.PHONY: ir-fullrate
ir-fullrate: final synth-rtl
	signoff run signoff/$(GRADE)-fullrate.toml --only power,ir --out $(GRADE_BUILD)/signoff-fullrate

# parasitics with the fill. The sign-off run's extraction reads no fill shapes, so the same extraction
# runs again here with each fill shape tied to VSS as supply wiring, which it does read. Its result
# without the fill must equal the sign-off run's, and each corner takes the sign-off run's scale.
FILL_RC := $(GRADE_BUILD)/fill-rc
FILL_RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_RC_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
EXTRACT_CMD := openroad -no_splash -no_init -threads 1 -exit
fill_rc_run = FILL_RC_LEFS="$(CHECK_LEFS)" FILL_RC_DEF=$(CHECK_DEF) FILL_RC_RULES=$(FILL_RC_RULES) FILL_RC_WITH_FILL=$(1) \
	FILL_RC_SPEF=$(FILL_RC)/$(2).raw $(EXTRACT_CMD) scripts/fill_extract.tcl > $(FILL_RC)/$(2).log 2>&1; \
	grep -q 'FILL EXTRACTION WRITTEN' $(FILL_RC)/$(2).log || { cat $(FILL_RC)/$(2).log; echo "FILL EXTRACTION FAILED"; exit 1; }
spef_body = grep -v -e '^\*DATE' -e '^\*C_UNIT' $(1)

.PHONY: fill-rc fill-timing
fill-rc: $(FILL_RC)/slow_1p08V_125C.spef

$(FILL_RC)/slow_1p08V_125C.spef: $(CHECK_DEF) $(foreach corner,$(FILL_RC_CORNERS),$(SIGNOFF_SPEF)/$(corner).spef) \
		scripts/fill_extract.tcl scripts/fill_parasitics.py
	@mkdir -p $(FILL_RC)
	@$(call fill_rc_run,0,nofill)
	@$(call fill_rc_run,1,fill)
	@$(call spef_body,$(FILL_RC)/nofill.raw) > $(FILL_RC)/nofill.body
	@$(call spef_body,$(SIGNOFF_SPEF)/typ_1p20V_25C.spef) > $(FILL_RC)/signoff.body
	@cmp -s $(FILL_RC)/nofill.body $(FILL_RC)/signoff.body || \
		{ echo "FILL EXTRACTION FAILED: without fill it differs from the sign-off run's"; exit 1; }
	@for corner in $(FILL_RC_CORNERS); do \
		unit=$$(grep -m1 '^\*C_UNIT' $(SIGNOFF_SPEF)/$$corner.spef); test -n "$$unit" || exit 1; \
		sed "s/^\*C_UNIT.*/$$unit/" $(FILL_RC)/fill.raw > $(FILL_RC)/$$corner.spef.new; \
		sed "s/^\*C_UNIT.*/$$unit/" $(FILL_RC)/nofill.raw > $(FILL_RC)/$$corner.nofill.spef; done
	@rm $(FILL_RC)/*.body
	@python3 scripts/fill_parasitics.py $(CHECK_DEF) $(FILL_RC)/slow_1p08V_125C.nofill.spef \
		$(FILL_RC)/slow_1p08V_125C.spef.new > $(FILL_RC)/parasitics.txt || { cat $(FILL_RC)/parasitics.txt; exit 1; }
	@for corner in $(FILL_RC_CORNERS); do mv $(FILL_RC)/$$corner.spef.new $(FILL_RC)/$$corner.spef; done
	@echo "fill extraction: equals the sign-off run's without fill; slow corner with and without fill:"
	@head -4 $(FILL_RC)/parasitics.txt

# worst setup and hold in each mode at both corners, on the parasitics with and without fill, in the
# sign-off run's timer
TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
timing_run = TIMING_LIBS="$(LIBS_$(2))" TIMING_LEFS="$(CHECK_LEFS)" TIMING_DEF=$(CHECK_DEF) TIMING_SPEF=$(3) \
	TIMING_SDC=constraints/$(GRADE)_$(1).sdc TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_REPORT=$(FILL_RC)/timing/$(1)_$(2)_$(4).rpt \
	$(EXTRACT_CMD) scripts/fill_timing.tcl > $(FILL_RC)/timing/$(1)_$(2)_$(4).log 2>&1; \
	grep '^TIMING' $(FILL_RC)/timing/$(1)_$(2)_$(4).log | sed 's/$$/ $(4)/' >> $(FILL_RC)/timing.txt || \
	{ tail -5 $(FILL_RC)/timing/$(1)_$(2)_$(4).log; echo "FILL TIMING FAILED: no figures for $(1) at $(2)"; status=1; };

fill-timing: fill-rc
	@rm -rf $(FILL_RC)/timing $(FILL_RC)/timing.txt
	@mkdir -p $(FILL_RC)/timing
	@status=0; $(foreach mode,$(CHECK_MODES),$(foreach corner,$(TIMING_CORNERS),\
		$(call timing_run,$(mode),$(corner),$(FILL_RC)/$(corner).nofill.spef,nofill) \
		$(call timing_run,$(mode),$(corner),$(FILL_RC)/$(corner).spef,fill))) \
	test $$status -eq 0 || exit 1; cat $(FILL_RC)/timing.txt; \
	test $$(grep -c ' fill$$' $(FILL_RC)/timing.txt) -eq 4 || { echo "FILL TIMING FAILED: not every run gave figures"; exit 1; }; \
	awk '$$NF == "fill" && ($$5 < 0 || $$7 < 0) { bad = 1 } END { exit bad }' $(FILL_RC)/timing.txt && \
		echo "FILL TIMING PASSED" || { echo "FILL TIMING FAILED: a slack with the fill is negative"; exit 1; }

# endpoints within 0.2 ns of failing setup and 0.1 ns of failing hold (CLASS_SETUP_MARGIN,
# CLASS_HOLD_MARGIN), by class of start and end register, in each mode at both corners (CLASS_MODES,
# CLASS_CORNERS); by default on the grade's final layout with the fill
CLASS_DEF ?= $(CHECK_DEF)
CLASS_SPEF_DIR ?= $(FILL_RC)
CLASS_WORK ?= $(GRADE_BUILD)/path-classes
CLASS_SETUP_MARGIN ?= 0.2
CLASS_HOLD_MARGIN ?= 0.1
CLASS_MODES ?= $(CHECK_MODES)
CLASS_CORNERS ?= $(TIMING_CORNERS)
.PHONY: path-classes
path-classes:
	@mkdir -p $(CLASS_WORK)
	@status=0; $(foreach mode,$(CLASS_MODES),$(foreach corner,$(CLASS_CORNERS),\
		TIMING_LIBS="$(LIBS_$(corner))" TIMING_LEFS="$(CHECK_LEFS)" TIMING_DEF=$(CLASS_DEF) \
		TIMING_SPEF=$(CLASS_SPEF_DIR)/$(corner).spef TIMING_SDC=constraints/$(GRADE)_$(mode).sdc \
		SETUP_MARGIN=$(CLASS_SETUP_MARGIN) HOLD_MARGIN=$(CLASS_HOLD_MARGIN) \
		CLASS_REPORT=$(CLASS_WORK)/$(mode)_$(corner).txt $(EXTRACT_CMD) scripts/path_classes.tcl \
		> $(CLASS_WORK)/$(mode)_$(corner).log 2>&1 && grep -q 'PATH CLASSES WRITTEN' $(CLASS_WORK)/$(mode)_$(corner).log || \
		{ tail -5 $(CLASS_WORK)/$(mode)_$(corner).log; status=1; }; \
		echo "== $(mode) $(corner)"; cat $(CLASS_WORK)/$(mode)_$(corner).txt;)) test $$status -eq 0

# pass time of the longest patterns known at 64 columns, with the result stream ready, measured at the
# ports and in ANALYSIS_CYCLES by tests/pass_time_tb.sv: each must end within PASS_TIME_LIMIT cycles
# (the specification's 640). The first pattern is 31 defects in one run in row 28 (columns 1 to 31),
# 31 single defects in the odd columns of row 30 and one at row 1, column 1; the second moves that
# one to row 29, column 62.
PASS_TIME_LIMIT ?= 640
PASS_TIME_WORK ?= $(GRADE_BUILD)/pass-time
PASS_TIME_COMMON := +run_row=28 +run_start=1 +run_len=31 +single_row=30 +single_first=1 +single_count=31
PASS_TIME_PATTERNS := "+extra_row=1 +extra_col=1" "+extra_row=29 +extra_col=62"
.PHONY: pass-time pass-time-case
pass-time:
	@rm -rf $(PASS_TIME_WORK)
	@mkdir -p $(PASS_TIME_WORK)
	@status=0; n=0; for pattern in $(PASS_TIME_PATTERNS); do n=$$((n + 1)); \
		$(SIM_RTL_CMD) $(CELL_MODELS) $(SOURCES) tests/pass_time_tb.sv --top pda_pass_time_tb \
			$(PASS_TIME_COMMON) $$pattern > $(PASS_TIME_WORK)/pattern_$$n.log 2>&1; \
		line=$$(grep '^PASS TIME cycles=' $(PASS_TIME_WORK)/pattern_$$n.log); \
		cycles=$$(echo "$$line" | sed -n 's/^PASS TIME cycles=\([0-9]*\) .*/\1/p'); \
		echo "pattern $$n ($$pattern): $$line"; \
		if ! grep -q '^PASS TIME DONE' $(PASS_TIME_WORK)/pattern_$$n.log || test -z "$$cycles"; then \
			tail -3 $(PASS_TIME_WORK)/pattern_$$n.log; status=1; \
		elif test $$cycles -gt $(PASS_TIME_LIMIT); then \
			echo "pattern $$n takes $$cycles cycles, over $(PASS_TIME_LIMIT)"; status=1; fi; done; \
	test $$status -eq 0 && echo "PASS TIME CHECK PASSED: within $(PASS_TIME_LIMIT) cycles" || \
		{ echo "PASS TIME CHECK FAILED"; exit 1; }

# the same patterns against a limit of 630 cycles, which both exceed
pass-time-case:
	@$(MAKE) --no-print-directory pass-time PASS_TIME_LIMIT=630 PASS_TIME_WORK=$(PASS_TIME_WORK)-case \
		> $(GRADE_BUILD)/pass-time-case.log 2>&1; status=$$?; cat $(GRADE_BUILD)/pass-time-case.log; \
		test $$status -ne 0 && grep -q 'PASS TIME CHECK FAILED' $(GRADE_BUILD)/pass-time-case.log

# the APB answer around the compute reset alone (tests/reset_edges_tb.sv): the edges of pclk after a
# fall or rise of rst_n at which a transfer ends as answered or with apb_pslverr, against Interface,
# Resets; the case runs the bench on the RTL with a one-flop sample of rst_n, whose answer comes an
# edge earlier
RESET_EDGES_WORK ?= $(GRADE_BUILD)/reset-edges
.PHONY: reset-edges reset-edges-case
reset-edges:
	@rm -rf $(RESET_EDGES_WORK)
	@mkdir -p $(RESET_EDGES_WORK)
	@$(SIM_RTL_CMD) $(CELL_MODELS) $(addprefix $(RESET_EDGES_RTL),$(SOURCES)) tests/reset_edges_tb.sv \
		--top pda_reset_edges_tb > $(RESET_EDGES_WORK)/sim.log 2>&1; status=$$?; \
		grep -e '^fall' -e '^rise' -e '^RESET EDGES' $(RESET_EDGES_WORK)/sim.log; \
		test $$status -eq 0 && grep -q '^RESET EDGES PASSED' $(RESET_EDGES_WORK)/sim.log && \
		! grep -q '^RESET EDGES FAILED' $(RESET_EDGES_WORK)/sim.log

reset-edges-case:
	@rm -rf $(RESET_EDGES_WORK)-case
	@mkdir -p $(RESET_EDGES_WORK)-case/copy
	@cp -r rtl $(RESET_EDGES_WORK)-case/copy/
	@patch -s -p1 -d $(RESET_EDGES_WORK)-case/copy < tests/faults/reset_sample.patch
	@$(MAKE) --no-print-directory reset-edges RESET_EDGES_WORK=$(RESET_EDGES_WORK)-case/run \
		RESET_EDGES_RTL=$(RESET_EDGES_WORK)-case/copy/ > $(RESET_EDGES_WORK)-case/make.log 2>&1; status=$$?; \
		cat $(RESET_EDGES_WORK)-case/make.log; \
		test $$status -ne 0 && grep -q 'RESET EDGES FAILED: .* at edge 3 after the fall ended with apb_pslverr' \
		$(RESET_EDGES_WORK)-case/make.log

# worst setup and hold at each group of ports in func, at both corners, on the sign-off extraction
PORT_SPEF_DIR ?= $(SIGNOFF_SPEF)
.PHONY: port-slacks
port-slacks:
	@mkdir -p $(OWN_CHECKS)/ports
	@status=0; $(foreach corner,$(TIMING_CORNERS),TIMING_LIBS="$(LIBS_$(corner))" TIMING_LEFS="$(CHECK_LEFS)" \
		TIMING_DEF=$(CHECK_DEF) TIMING_SPEF=$(PORT_SPEF_DIR)/$(corner).spef TIMING_SDC=$(SDC_FUNC) \
		$(EXTRACT_CMD) scripts/port_slacks.tcl > $(OWN_CHECKS)/ports/$(corner).log 2>&1 || status=1; \
		echo "== $(corner): ports, setup, hold"; grep '^PORTS' $(OWN_CHECKS)/ports/$(corner).log || status=1;) \
	test $$status -eq 0

# the kit's whole DRC deck on the final GDS: extra rules and density, which the main configuration and
# a release of this size leave out (about an hour and a half)
.PHONY: drc-extra
drc-extra: final synth-rtl
	signoff run signoff/$(GRADE)-extra.toml --only drc --out $(GRADE_BUILD)/signoff-extra

# hand-off views of the final layout
include views.mk
