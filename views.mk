# hand-off views of the final layout, included from the Makefile
VIEWS ?= $(GRADE_BUILD)/views
VIEW_DEF ?= $(call final_file,def)
VIEW_GDS ?= $(call final_file,gds)
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES := func shift
# input transitions, in ns, at which the models' port timing is compared with the layout's
VIEW_SLEWS := 0 0.2
VIEW_FILES := $(GRADE).gds $(GRADE).lef $(GRADE).v $(GRADE)_scan_chains.txt $(GRADE)_spare_cells.txt $(foreach corner,$(VIEW_CORNERS),$(GRADE)_$(corner).lib) \
	$(GRADE)_slow.spef $(GRADE)_fast.spef $(foreach mode,$(VIEW_MODES),$(GRADE)_$(mode).sdc)
VIEW_CHECKS := view-layout view-lib view-timing view-sdc view-netlist view-spares
corner_short = $(firstword $(subst _, ,$(1)))
comma := ,

# the parasitics with the fill (make fill-rc) are taken when they are newer than the layout
VIEW_SPEF_FROM = $(shell test $(FILL_RC)/slow_1p08V_125C.spef -nt "$(VIEW_DEF)" && \
	test $(FILL_RC)/fast_1p32V_m40C.spef -nt "$(VIEW_DEF)" && echo $(FILL_RC))

view_env = VIEW_LEFS="$(CHECK_LEFS)" VIEW_DEF=$(VIEW_DEF)
view_run = $(LAYOUT_CMD) $(1) > $(VIEWS)/logs/$(2).log 2>&1 || { tail -20 $(VIEWS)/logs/$(2).log; \
	echo "VIEWS FAILED: $(1) stopped, see $(VIEWS)/logs/$(2).log"; exit 1; }
view_need = for file in $(1); do test -s $(VIEWS)/$$file || \
	{ echo "$(2) FAILED: $(VIEWS)/$$file is missing or empty; run make views"; exit 1; }; done

source.$(GRADE).gds = copy of $(VIEW_GDS)
source.$(GRADE).lef = abstract of $(VIEW_DEF) with every layer from Metal1 to TopMetal1 obstructed
source.$(GRADE).v = netlist of $(VIEW_DEF) with the scan chains and without fill and decap cells
source.$(GRADE)_spare_cells.txt = spare cells of $(VIEW_DEF) (instance, cell, place, orientation, region, group), by scripts/write_spare_list.tcl
source.$(GRADE)_scan_chains.txt = order of each scan chain of $(GRADE).v from scan_in[i] to scan_out[i], traced by scripts/scan_chains.tcl
source.$(GRADE)_slow_1p08V_125C.lib = timing model on $(GRADE)_slow.spef with the cells at slow_1p08V_125C and the SRAM at slow_1p08V_125C
source.$(GRADE)_fast_1p32V_m40C.lib = timing model on $(GRADE)_fast.spef with the cells at fast_1p32V_m40C and the SRAM at fast_1p32V_m55C
source.spef = $(if $(VIEW_SPEF_FROM),copy of $(VIEW_SPEF_FROM)/CORNER.spef$(comma) the sign-off extraction with the fill,extracted from $(VIEW_DEF) \
	with $(RCX_RULES) and without the fill. The rules hold one model$(comma) so both corners have the same parasitics)
source.$(GRADE)_slow.spef = $(subst CORNER,slow_1p08V_125C,$(source.spef))
source.$(GRADE)_fast.spef = $(subst CORNER,fast_1p32V_m40C,$(source.spef))
source.$(GRADE)_func.sdc = constraints/$(GRADE)_func.sdc as the timer reads it on the layout at slow_1p08V_125C
source.$(GRADE)_shift.sdc = constraints/$(GRADE)_shift.sdc as the timer reads it on the layout at slow_1p08V_125C

# write_timing_model counts the input driver into every arc, so the models are written without it, and
# each corner has a session of its own because the fast model takes the slow clock-to-output otherwise.
# Every view is then read back (the check-view-* targets below); VIEWS BUILT only when all of them pass.
.PHONY: views $(foreach check,$(VIEW_CHECKS),check-$(check)) check-view-timing-case check-view-spares-case check-view-layout-case
views $(foreach check,$(VIEW_CHECKS),check-$(check)) check-view-timing-case check-view-spares-case: THREADS = 4
views:
	@test -f "$(VIEW_DEF)" && test -f "$(VIEW_GDS)" || \
		{ echo "VIEWS FAILED: the final layout '$(VIEW_DEF)' or '$(VIEW_GDS)' is missing"; exit 1; }
	@echo "views of $(VIEW_DEF) into $(VIEWS)"
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/logs
	@cp $(VIEW_GDS) $(VIEWS)/$(GRADE).gds

	@$(view_env) VIEW_LEF=$(VIEWS)/$(GRADE).lef VIEW_NETLIST=$(VIEWS)/$(GRADE).v VIEW_SPEF=$(VIEWS)/$(GRADE)_slow.spef \
		VIEW_RC_RULES=$(if $(VIEW_SPEF_FROM),,$(RCX_RULES)) $(call view_run,scripts/write_layout_views.tcl,layout)
	@$(if $(VIEW_SPEF_FROM),cp $(VIEW_SPEF_FROM)/slow_1p08V_125C.spef $(VIEWS)/$(GRADE)_slow.spef)
	@$(if $(VIEW_SPEF_FROM),cp $(VIEW_SPEF_FROM)/fast_1p32V_m40C.spef,cp $(VIEWS)/$(GRADE)_slow.spef) $(VIEWS)/$(GRADE)_fast.spef

	@$(foreach mode,$(VIEW_MODES),$(view_env) VIEW_LIBS="$(LIBS_slow_1p08V_125C)" VIEW_SPEF=$(VIEWS)/$(GRADE)_slow.spef \
		VIEW_MODE_SDC=constraints/$(GRADE)_$(mode).sdc VIEW_SDC=$(VIEWS)/$(GRADE)_$(mode).sdc VIEW_SLACK=$(VIEWS)/logs/slack_$(mode).txt \
		$(call view_run,scripts/write_view_sdc.tcl,sdc_$(mode));)

	@grep -v '^set_driving_cell' $(VIEWS)/$(GRADE)_func.sdc > $(VIEWS)/logs/model.sdc
	@$(foreach corner,$(VIEW_CORNERS),$(view_env) VIEW_LIBS="$(LIBS_$(corner))" \
		VIEW_SPEF=$(VIEWS)/$(GRADE)_$(call corner_short,$(corner)).spef VIEW_SDC=$(VIEWS)/logs/model.sdc \
		VIEW_LIBRARY=$(GRADE)_$(corner) VIEW_LIB=$(VIEWS)/$(GRADE)_$(corner).lib \
		$(call view_run,scripts/write_timing_view.tcl,lib_$(corner));)

	@$(call netlist_env,$(VIEWS)/$(GRADE).v) SCAN_CHAINS=$(VIEWS)/logs/chains.txt SCAN_ORDER=$(VIEWS)/$(GRADE)_scan_chains.txt \
		$(call view_run,scripts/scan_chains.tcl,scan_chains)
	@grep -e '^chain' -e 'flops on the chains' $(VIEWS)/logs/scan_chains.log
	@$(view_env) VIEW_SPARES=$(VIEWS)/$(GRADE)_spare_cells.txt $(call view_run,scripts/write_spare_list.tcl,spares)
	@grep -e '^spare list' $(VIEWS)/logs/spares.log
	@python3 scripts/spare_room.py $(VIEW_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef > $(VIEWS)/logs/spare_room.txt || \
		{ cat $(VIEWS)/logs/spare_room.txt; echo "VIEWS FAILED: the routing room over the spare groups was not read"; exit 1; }
	@tail -1 $(VIEWS)/logs/spare_room.txt

	@for file in $(VIEW_FILES); do test -s $(VIEWS)/$$file || \
		{ echo "VIEWS FAILED: $$file is missing or empty"; exit 1; }; done
	@failed=""; for check in $(VIEW_CHECKS); do echo "== check-$$check"; \
		$(MAKE) --no-print-directory check-$$check || failed="$$failed check-$$check"; done; \
	test -z "$$failed" || { echo "VIEWS FAILED: the read-backs$$failed did not pass"; exit 1; }

	@{ printf '%s\n' "Hand-off views of $(GRADE)" "=====================$(if $(filter pda133,$(GRADE)),===)$(if $(filter pdac,$(GRADE)),=)" "" \
		"These files are built by make views from the final layout and are not kept in the repository." ""; \
	$(foreach file,$(VIEW_FILES),printf '%s\n' "$(file) ($$(stat -c %s $(VIEWS)/$(file)) bytes)" "   $(source.$(file))" "";) \
	printf '%s\n' "The timing models are written in the functional mode from $(GRADE)_func.sdc without its" \
		"set_driving_cell lines, so each arc starts at the pin. Their setup and hold checks carry the" \
		"constraints' derates; their clock-to-output and clock tree delays do not, since the top derates" \
		"them as those of any cell. Each clock-to-output arc is given twice, the early delay in the" \
		"group with an sdf_cond. They hold no clock uncertainty, no combinational arc (the block has" \
		"none) and no power. The reset inputs' recovery checks stand as setup_rising arcs, and the" \
		"reset inputs have no removal check, as the constraints time none. test_mode and scan_en," \
		"held by case analysis, have no arcs, nor do the inputs that the layout leaves unconnected." \
		"No model of the shift mode is written. In the SDC files the port delays refer to a register" \
		"clock pin of the netlist, chosen at slow_1p08V_125C." "" \
		"Read back before hand-off (logs in logs/):" ""; \
	for log in $$(ls $(VIEWS)/logs/check_*.log); do grep -h 'CHECK PASSED' $$log | \
		sed "s|^|- $$(basename $$log .log): |"; done; } > $(VIEWS)/README.rst
	@echo "VIEWS BUILT in $(VIEWS)"

# the spare-cell listing against the netlist view: the same cells, inputs tied, outputs open
check-view-spares:
	@$(call view_need,$(GRADE).v $(GRADE)_spare_cells.txt,VIEW SPARES CHECK)
	@python3 scripts/check_view_spares.py $(VIEWS)/$(GRADE).v $(VIEWS)/$(GRADE)_spare_cells.txt > $(VIEWS)/logs/check_spares.log 2>&1; \
		$(call show_check,$(VIEWS)/logs/check_spares.log,VIEW SPARES CHECK)

# the listing without its first spare cell, which the check must report
check-view-spares-case:
	@$(call view_need,$(GRADE).v $(GRADE)_spare_cells.txt,VIEW SPARES CHECK)
	@mkdir -p $(VIEWS)/case
	@awk '/^spare_/ && !dropped { dropped = 1; next } { print }' $(VIEWS)/$(GRADE)_spare_cells.txt > $(VIEWS)/case/$(GRADE)_spare_cells.txt
	@python3 scripts/check_view_spares.py $(VIEWS)/$(GRADE).v $(VIEWS)/case/$(GRADE)_spare_cells.txt > $(VIEWS)/case/check_spares.log 2>&1; \
		$(call show_case,$(VIEWS)/case/check_spares.log,is in the netlist but not listed)

# LEF and GDS against the layout they come from
check-view-layout:
	@$(call view_need,$(GRADE).lef $(GRADE).gds,VIEW LAYOUT CHECK)
	@$(KLAYOUT_PYTHON) scripts/check_view_layout.py $(VIEW_DEF) $(VIEWS)/$(GRADE).lef $(VIEWS)/$(GRADE).gds \
		> $(VIEWS)/logs/check_layout.log 2>&1; $(call show_check,$(VIEWS)/logs/check_layout.log,VIEW LAYOUT CHECK)

# the GDS without its Metal3 fill
check-view-layout-case:
	@$(call view_need,$(GRADE).lef $(GRADE).gds,VIEW LAYOUT CHECK)
	@mkdir -p $(VIEWS)/case
	@$(KLAYOUT_PYTHON) tests/cases/drop_fill.py $(VIEWS)/$(GRADE).gds $(VIEWS)/case/$(GRADE).gds 30
	@$(KLAYOUT_PYTHON) scripts/check_view_layout.py $(VIEW_DEF) $(VIEWS)/$(GRADE).lef $(VIEWS)/case/$(GRADE).gds \
		> $(VIEWS)/case/check_layout.log 2>&1; $(call show_case,$(VIEWS)/case/check_layout.log,GDS: metal fill)

# LEF and both Liberty models read together by the timer, one instance of pda in a small top
view_lib_env = VIEW_LEFS="$(CHECK_LEFS)" VIEW_LEF=$(VIEWS)/$(GRADE).lef VIEW_CORNERS="$(VIEW_CORNERS)" \
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(LIBS_$(corner))" VIEW_LIB_$(corner)=$(VIEWS)/$(GRADE)_$(corner).lib) \
	VIEW_PERIODS="clk $(BENCH_PERIOD) pclk $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][1]["period_ns"])')" \
	VIEW_WORK=$(VIEWS)/logs/top

check-view-lib:
	@$(call view_need,$(GRADE).lef $(foreach corner,$(VIEW_CORNERS),$(GRADE)_$(corner).lib),VIEW LIB CHECK)
	@$(view_lib_env) $(LAYOUT_CMD) scripts/check_view_lib.tcl > $(VIEWS)/logs/check_lib.log 2>&1; \
		status=$$?; grep -e '^pda' -e 'inputs' -e 'MISS' -e 'VIEW LIB CHECK' $(VIEWS)/logs/check_lib.log; \
		test $$status -eq 0 && grep -q 'VIEW LIB CHECK PASSED' $(VIEWS)/logs/check_lib.log

# the models' port timing against the layout's own: for each corner the timer on the final layout, the
# view's SPEF and the committed functional constraints writes each port's figures, which
# scripts/check_view_timing.py looks up in the model
view_port_timing = $(view_env) VIEW_LIBS="$(LIBS_$(1))" VIEW_SPEF=$(VIEWS)/$(GRADE)_$(call corner_short,$(1)).spef \
	VIEW_MODE_SDC=constraints/$(GRADE)_func.sdc VIEW_SLEWS="$(VIEW_SLEWS)" VIEW_PORT_TIMING=$(VIEWS)/logs/port_timing_$(1).tsv \
	$(LAYOUT_CMD) scripts/check_view_port_timing.tcl > $(VIEWS)/logs/port_timing_$(1).log 2>&1 || \
	{ tail -20 $(VIEWS)/logs/port_timing_$(1).log; echo "VIEW TIMING CHECK FAILED: the timing at $(1) stopped"; exit 1; }
view_timing_compare = python3 scripts/check_view_timing.py $(1) $(VIEWS)/logs/port_timing_$(2).tsv > $(3) 2>&1

check-view-timing:
	@$(call view_need,$(GRADE)_slow.spef $(GRADE)_fast.spef $(foreach corner,$(VIEW_CORNERS),$(GRADE)_$(corner).lib),VIEW TIMING CHECK)
	@failed=0; $(foreach corner,$(VIEW_CORNERS),$(call view_port_timing,$(corner)); \
		$(call view_timing_compare,$(VIEWS)/$(GRADE)_$(corner).lib,$(corner),$(VIEWS)/logs/check_timing_$(corner).log); \
		$(call show_check,$(VIEWS)/logs/check_timing_$(corner).log,VIEW TIMING CHECK) || failed=1;) \
	test $$failed -eq 0

# the slow model with the setup of s_axis_tvalid against clk raised by 0.2 ns, which the check must report
check-view-timing-case:
	@$(call view_need,$(GRADE)_slow.spef $(GRADE)_slow_1p08V_125C.lib,VIEW TIMING CHECK)
	@mkdir -p $(VIEWS)/case
	@test -s $(VIEWS)/logs/port_timing_slow_1p08V_125C.tsv || { $(call view_port_timing,slow_1p08V_125C); }
	@python3 tests/cases/view_timing_arc.py $(VIEWS)/$(GRADE)_slow_1p08V_125C.lib $(VIEWS)/case/$(GRADE)_slow_1p08V_125C.lib
	@$(call view_timing_compare,$(VIEWS)/case/$(GRADE)_slow_1p08V_125C.lib,slow_1p08V_125C,$(VIEWS)/case/check_timing.log); \
		$(call show_case,$(VIEWS)/case/check_timing.log,VIEW TIMING CHECK FAILED: 2 of) && \
		grep -q '^MISS  s_axis_tvalid rise setup to clk' $(VIEWS)/case/check_timing.log

# the netlist, both SPEF files and each mode's SDC read together, against the layout's slacks
view_sdc_env = VIEW_LEFS="$(CHECK_LEFS)" VIEW_NETLIST=$(VIEWS)/$(GRADE).v VIEW_CORNERS="$(VIEW_CORNERS)" \
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(LIBS_$(corner))" \
	VIEW_SPEF_$(corner)=$(VIEWS)/$(GRADE)_$(call corner_short,$(corner)).spef) VIEW_MODE=$(1) VIEW_SDC=$(VIEWS)/$(GRADE)_$(1).sdc \
	VIEW_SLACK=$(VIEWS)/logs/slack_$(1).txt

check-view-sdc:
	@$(call view_need,$(GRADE).v $(GRADE)_slow.spef $(GRADE)_fast.spef $(foreach mode,$(VIEW_MODES),$(GRADE)_$(mode).sdc logs/slack_$(mode).txt),VIEW SDC CHECK)
	@status=0; $(foreach mode,$(VIEW_MODES),$(call view_sdc_env,$(mode)) $(LAYOUT_CMD) scripts/check_view_sdc.tcl \
		> $(VIEWS)/logs/check_sdc_$(mode).log 2>&1 || status=1; \
		grep -e '^\[WARNING' -e '^\[ERROR' $(VIEWS)/logs/check_sdc_$(mode).log && \
		{ echo "VIEW SDC CHECK FAILED: $(mode): the timer warned while reading"; status=1; }; \
		grep -e 'worst' -e 'parasitics:' -e 'VIEW SDC CHECK' $(VIEWS)/logs/check_sdc_$(mode).log; \
		grep -q 'VIEW SDC CHECK PASSED' $(VIEWS)/logs/check_sdc_$(mode).log || status=1;) \
	test $$status -eq 0

# the netlist in the simulator with the kit's cell models: every run of the bench that design.json
# lists, and a shift through each chain with the lengths traced into $(GRADE)_scan_chains.txt
check-view-netlist:
	@$(call view_need,$(GRADE).v logs/chains.txt,VIEW NETLIST CHECK)
	@mkdir -p $(VIEWS)/logs/bench
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
		> $(VIEWS)/logs/bench/runs.txt
	@test -s $(VIEWS)/logs/bench/runs.txt || { echo "VIEW NETLIST CHECK FAILED: $(DESIGN_JSON) lists no bench runs"; exit 1; }
	@status=0; xargs -P $(THREADS) -d '\n' -n 1 sh -c 'name=$$(printf "%s" "$$0" | tr -c "a-z0-9" _); \
		log=$(VIEWS)/logs/bench/$$name.log; \
		timeout 1800 $(SIM_CMD) $(CELL_MODELS) $(VIEWS)/$(GRADE).v $(BENCH_FILES) --top pda_tb $$0 +period_ns=$(BENCH_PERIOD) \
		> $$log 2>&1; if grep -q "^BENCH PASS" $$log; then echo "bench $$0: BENCH PASS"; \
		else tail -5 $$log; echo "bench $$0: failed, see $$log"; exit 1; fi' < $(VIEWS)/logs/bench/runs.txt || status=1; \
	timeout 1800 $(SIM_CMD) $(CELL_MODELS) $(VIEWS)/$(GRADE).v scripts/scan_tb.sv --top pda_scan_tb \
		$$(awk '{ printf "+length%d=%d +invert%d=%d ", $$1, $$2, $$1, $$3 }' $(VIEWS)/logs/chains.txt) \
		> $(VIEWS)/logs/bench/shift.log 2>&1; grep 'SCAN CHECK' $(VIEWS)/logs/bench/shift.log || tail -5 $(VIEWS)/logs/bench/shift.log; \
	grep -q 'SCAN CHECK PASSED' $(VIEWS)/logs/bench/shift.log || status=1; \
	runs=$$(grep -c . $(VIEWS)/logs/bench/runs.txt); \
	{ test $$status -eq 0 && echo "VIEW NETLIST CHECK PASSED: $$runs bench runs and the scan shift pass on $(GRADE).v" || \
		echo "VIEW NETLIST CHECK FAILED"; } | tee $(VIEWS)/logs/check_netlist.log; test $$status -eq 0
