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

.PHONY: synth floorplan place check-floorplan check-floorplan-case synth-trial

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)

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
