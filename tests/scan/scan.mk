# SCAN SHIFT
# Each chain is traced through the netlist of its level, and a stream shifted through it must
# come out after exactly the traced number of flops, inverted when the chain inverts. A run
# fails when the trace finds a broken chain, the simulator exits non-zero or its log lacks the
# pass line.
SCAN_DIR = build/scan
SCAN_PIPE_NETLIST = $(PIPE)/finish/dgm_pipe.v

# The top is taken at its final netlist once that is written, and at the placed one before.
SCAN_TOP_FINAL = $(wildcard $(TOP)/finish/dgm_top.v)
SCAN_TOP_NETLIST = $(or $(SCAN_TOP_FINAL),$(TOP)/place/place.v)
SCAN_TOP_SOURCE = $(if $(SCAN_TOP_FINAL),$(TOP)/finish/finish.odb,$(TOP)/place/place.v)
SCAN_MACROS = $(sort $(wildcard model/macros/*.sv))

# Only RVT models come with the platform. The LVT and SLVT cells of the same names have the
# same function, so renamed copies are made under build/.
SCAN_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_CELLS = $(SCAN_DIR)/asap7_cells_lvt.v $(SCAN_DIR)/asap7_cells_slvt.v

$(SCAN_DIR)/asap7_cells_lvt.v: $(SCAN_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(SCAN_DIR)/asap7_cells_slvt.v: $(SCAN_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

# $(1) level, $(2) netlists with the partition first, $(3) testbench
define scan_shift
	@mkdir -p $(SCAN_DIR)/$(1)
	@$(PIN) tclsh tests/scan/chains.tcl $(1) $(SCAN_DIR)/$(1)/chains.sv $(2) > $(SCAN_DIR)/$(1)/chains.log; \
	  status=$$?; cat $(SCAN_DIR)/$(1)/chains.log; exit $$status
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_MACROS) $(SCAN_DIR)/$(1)/chains.sv $(2) tests/scan/dgm_scan_shift.sv tests/scan/$(3).sv > $(SCAN_DIR)/$(1)/shift.f
	@$(call simulate,$(SCAN_DIR)/$(1)/shift.f,$(3),$(SCAN_DIR)/$(1)/shift.log) || { tail -n 40 $(SCAN_DIR)/$(1)/shift.log; exit 1; }
	@grep '^SCAN' $(SCAN_DIR)/$(1)/shift.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/$(1)/shift.log
endef

.PHONY: check-scan-pipe check-scan-top
check-scan-pipe: $(SCAN_CELLS) $(PIPE)/finish/finish.odb
	$(call scan_shift,dgm_pipe,$(SCAN_PIPE_NETLIST),dgm_scan_pipe_tb)

check-scan-top: $(SCAN_CELLS) $(PIPE)/finish/finish.odb $(SCAN_TOP_SOURCE)
	$(call scan_shift,dgm_top,$(SCAN_PIPE_NETLIST) $(SCAN_TOP_NETLIST),dgm_scan_top_tb)
