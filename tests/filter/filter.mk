# FILTER CHECK
# The filter with its gearboxes and epoch counter, decisions against the repeat rule.
FILTER_DIR = build/filter
FILTER_RTL = model/macros/fakeregfile_128x64.sv rtl/dgm_pkg.sv rtl/dgm_sram_128x64.sv rtl/dgm_epoch.sv \
             rtl/dgm_gearbox_in.sv rtl/dgm_filter_sets.sv rtl/dgm_filter.sv rtl/dgm_gearbox_out.sv

$(FILTER_DIR)/filter.f: $(FILTER_RTL) tests/filter/dgm_filter_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

.PHONY: filter
filter: $(FILTER_DIR)/filter.f
	$(call simulate,$<,dgm_filter_tb,$(FILTER_DIR)/filter.log) || (tail -n 40 $(FILTER_DIR)/filter.log; exit 1)
	grep -q '^FILTER PASS' $(FILTER_DIR)/filter.log
	grep -h '^FILTER' $(FILTER_DIR)/filter.log
