# PHASE CHECK
# A run fails when the simulator exits non-zero or its log lacks the pass line.
PHASE_DIR   = build/phase
PHASE_CELLS = $(PHASE_DIR)/asap7_cells_lvt.v
PHASE_UNIT  = rtl/dgm_sync.sv rtl/dgm_clock_mux.sv rtl/dgm_clock_gate.sv rtl/dgm_clock_reset.sv
PHASE_TOP   = $(sort $(wildcard model/macros/*.sv)) rtl/dgm_pkg.sv $(filter-out rtl/dgm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PHASE_CHECK = tests/phase/dgm_phase_check.sv

# The platform has Verilog models of the RVT cells only. The LVT cells of the same names
# have the same function, so a renamed copy is made under build/.
PHASE_MODELS = $(foreach group,SEQ AO INVBUF,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))

$(PHASE_CELLS): $(PHASE_MODELS)
	$(if $(strip $(PHASE_MODELS)),,$(error no RVT cell models under $(PLATFORM_DIR)/verilog/stdcell; FLOW_HOME must name the flow's folder))
	mkdir -p $(PHASE_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(PHASE_MODELS) > $@

$(PHASE_DIR)/unit.f: $(PHASE_CELLS) $(PHASE_UNIT) $(PHASE_CHECK) tests/phase/dgm_phase_tb.sv
	printf '%s\n' $^ > $@

$(PHASE_DIR)/top.f: $(PHASE_CELLS) $(PHASE_TOP) $(PHASE_CHECK) tests/phase/dgm_phase_top_tb.sv
	printf '%s\n' $^ > $@

.PHONY: phase
phase: $(PHASE_DIR)/unit.f $(PHASE_DIR)/top.f
	$(call simulate,$(PHASE_DIR)/unit.f,dgm_phase_tb,$(PHASE_DIR)/unit.log) || (tail -n 40 $(PHASE_DIR)/unit.log; exit 1)
	grep -q '^PHASE PASS' $(PHASE_DIR)/unit.log
	$(call simulate,$(PHASE_DIR)/top.f,dgm_phase_top_tb,$(PHASE_DIR)/top.log) || (tail -n 40 $(PHASE_DIR)/top.log; exit 1)
	grep -q '^PHASE PASS' $(PHASE_DIR)/top.log
	grep -h '^PHASE\|edges after release' $(PHASE_DIR)/unit.log $(PHASE_DIR)/top.log
