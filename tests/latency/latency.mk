# LATENCY CHECK
# Pin to filter decision through the whole top. The clock gates need the renamed cell
# models, which the phase check's rule makes.
LATENCY_DIR   = build/latency
LATENCY_CELLS = build/phase/asap7_cells_lvt.v
LATENCY_RTL   = $(sort $(wildcard model/macros/*.sv)) rtl/dgm_pkg.sv $(filter-out rtl/dgm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

$(LATENCY_DIR)/latency.f: $(LATENCY_CELLS) $(LATENCY_RTL) tests/latency/dgm_latency_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

.PHONY: latency
latency: $(LATENCY_DIR)/latency.f
	$(call simulate,$<,dgm_latency_tb,$(LATENCY_DIR)/latency.log) || (tail -n 40 $(LATENCY_DIR)/latency.log; exit 1)
	grep -q '^LATENCY PASS' $(LATENCY_DIR)/latency.log
	grep -h '^FIGURE\|^LATENCY .*worst' $(LATENCY_DIR)/latency.log
