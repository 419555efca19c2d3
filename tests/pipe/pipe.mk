# PIPE BENCH
# The partition alone at the smallest and the largest cache size, digests at its head port.
PIPE_BENCH_DIR = build/pipe-bench
PIPE_BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dgm_pipe.json"))["files"]))')

$(PIPE_BENCH_DIR)/pipe.f: model/macros/fakeregfile_128x64.sv $(PIPE_BENCH_RTL) model/dgm_model_pkg.sv tests/pipe/dgm_pipe_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

.PHONY: pipe-bench
pipe-bench: $(PIPE_BENCH_DIR)/pipe.f
	$(call simulate,$<,dgm_pipe_tb,$(PIPE_BENCH_DIR)/pipe.log) || (tail -n 40 $(PIPE_BENCH_DIR)/pipe.log; exit 1)
	grep -h '^PIPE' $(PIPE_BENCH_DIR)/pipe.log
	grep -q '^PIPE PASS RKC_ENTRIES=16:' $(PIPE_BENCH_DIR)/pipe.log
	grep -q '^PIPE PASS RKC_ENTRIES=24:' $(PIPE_BENCH_DIR)/pipe.log
