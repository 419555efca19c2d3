# CONTINUOUS INTEGRATION
# The test command of the README. Every step fails the run on its own failure.
CI_OUT  = build/ci
CI_JOBS = 8

.PHONY: ci ci-function ci-checks ci-flow ci-early

ci: ci-function ci-checks ci-flow ci-early

# Bench, lock, design rules, coverage and mutants of both levels
ci-function:
	signoff run signoff/dgm_pipe.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/dgm_pipe.function
	signoff run signoff/dgm_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/dgm_top.function

# Own simulation checks: clock phases, pin-to-decision latency, filter update visibility
ci-checks: phase checks-sim

# The partition through placement, its flow checks and its equivalence to the RTL
ci-flow: place-pipe check-placed-pipe check-floorplan-pipe equiv-pipe

# Constraints and taps of both levels: the placed partition, and the synthesized top
# on the routed partition's views, which take seconds to build.
ci-early: place-pipe finish-pipe synth-top
	$(MAKE) early-pipe EARLY_OUT=$(CI_OUT)
	$(MAKE) early-top EARLY_OUT=$(CI_OUT)
