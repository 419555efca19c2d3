# TOOL COMMANDS
# Each tool runs on a fixed number of threads, pinned to fixed cores, so that runs repeat.
THREADS ?= 8
CPUS    ?= 0-7
PIN      = taskset -c $(CPUS)

SYNTH   = $(PIN) gatesyn
PNR     = $(PIN) laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM     = $(PIN) poppy
EQUIV   = $(PIN) eqcheck

# SYNTHESIS
# tools/synth.tcl TOP OUT_DIR SDC
SYNTH_SCRIPT = tools/synth.tcl
synthesize = $(MEASURE) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) > $(2)/synth.log 2>&1

# LAYOUT
# One stage script a session, with its log beside the stage's database.
layout = $(MEASURE) $(PNR) $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1

export THREADS

# SIMULATION
# Four-state simulation of a file list: $(call simulate,FILELIST,TOP,LOG)
simulate = $(SIM) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1
