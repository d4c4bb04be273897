EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 300

EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
EQUIV_HINTS = $(RTL_SYNTH_DIR)/stages

equiv_comma := ,
equiv_liberty = $(subst ' ','$(equiv_comma) ',$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# reference without the scan outputs, which the RTL ties low
equiv_reference = $(GATESYN) ref --top pda $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G ,$(PARAMETERS)) \
	--remove-port scan_out --findings $(1).findings -o $(1) $(SOURCES)

# $(call equiv_run,name,netlist) runs the job name.yaml against in/netlist and leaves its exit code in
# status. The checker refuses a path through a symbolic link, so it runs in the resolved folder.
equiv_run = cd "$$(realpath $(EQUIV_WORK))" && \
	sed -e "s|@NETLIST@|$(2)|" -e "s|@NAME@|$(1)|" -e "s|@LIBERTY@|$(equiv_liberty)|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $(PDA_ROOT)/tools/equiv.yaml > $(1).yaml && \
	$(EQCHECK) --config $(1).yaml > $(1).log 2>&1; status=$$?; \
	sed -n -E 's/^.*\[eqcheck\] (Verdict|Found difference for|diagnosis: suspect)/\1/p' $(1).log 2>/dev/null

# only exit 0 is a proof, and a run out of time ends as 2 (no answer)
equiv_prove = $(call equiv_run,$(1),$(2)); test $$status -eq 0

# $(call equiv_refute,name,netlist,output) passes only on a difference reported at the output
equiv_refute = $(call equiv_run,$(1),$(2)); test $$status -eq 1 && grep -qF "Found difference for PO: $(3) " $(1).log
