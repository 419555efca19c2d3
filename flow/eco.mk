# METAL-ONLY ECO
# A functional change, given as patches under eco/, made on the released routed database of each
# level from its spare cells alone. Each step is a stage under build/eco/LEVEL. The partition is
# changed first, and the top's change reads the changed partition's views and GDS.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/dgm_pipe.patch eco/dgm_top.patch eco/bench.patch
ECO_PIPE = $(ECO)/dgm_pipe
ECO_TOP = $(ECO)/dgm_top
ECO_LAYERS = M1-M5
ECO_WIRE_LAYERS = M1 M2 M3 M4 M5

# PATCHED SOURCES
$(ECO_SRC)/inputs.md5: $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/*.sv) $(wildcard model/*.sv) FORCE
	$(call stamp,)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch --silent < $(CURDIR)/$$patch || exit 1; done
	touch $@

# SPARE MASTERS
# The patch is mapped onto the masters of the level's spares, every other cell of the libraries
# barred.
spare_masters = $(shell sed -n '/^set spare_mix/,/}/p' flow/$(1).cfg.tcl | grep -o '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | sort -u)
library_cells = $(shell zcat -f $(SLOW_LIB_FILES) | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' | sort -u)
spare_dont_use = $(filter-out $(call spare_masters,$(1)),$(library_cells))
SPARE_FLOP = SDFHx1_ASAP7_75t_L

# HOLD DELAY
# Spare buffers in series ahead of a register's D, where the change reads an APB port past the
# hold cells that the base has on that path. The APB ports have no minimum input delay and are
# timed from a clock arrival of about 475 ps at SS, while the APB registers clock at about 538 ps.
# Without the buffers flat hold read -27.1 ps (func, SS) at the refused-write bit and -43.0 ps
# (shift, SS) at hold_write, which now reads PPROT[1] through two gates.
ECO_DELAY_dgm_pipe =
ECO_DELAY_dgm_top = u_apb_regs.hold_refused$$_DFFE_PP_=4 u_apb_regs.hold_write$$_DFFE_PP_=6

# STAGES OF ONE LEVEL
# $(1) ECO folder, $(2) level, $(3) released level folder, $(4) RTL, $(5) libraries of its macros
define eco_rules
$(1)/%: export LEVEL = $(2)
$(1)/%: export BUILD = $(1)

$(1)/synth/netlist.v: $(ECO_SRC)/patched $(SYNTH_SCRIPT) constraints/$(2).func.sdc
	@mkdir -p $$(@D)
	RTL_FILES="$$(addprefix $(ECO_SRC)/,$(4))" DONT_USE="$$(SYNTH_DONT_USE)" $$(call synthesize,$(2),$$(@D),constraints/$(2).func.sdc)

$(1)/map/cut.json: $(1)/synth/netlist.v $(3)/finish/finish.odb flow/eco_map.py
	@mkdir -p $$(@D)
	python3 flow/eco_map.py cut --patched $(1)/synth/netlist.v --layout $(3)/finish/$(2).v \
	  --liberty $$(SLOW_LIB_FILES) $(5) --spare-masters $$(call spare_masters,$(2)) --flop-master $$(SPARE_FLOP) \
	  --def $(3)/finish/finish.def --layers $$(ECO_WIRE_LAYERS) \
	  --out $$(@D) > $$(@D)/cut.log 2>&1 || { cat $$(@D)/cut.log; exit 1; }
	cat $$(@D)/cut.log

$(1)/map/patch_mapped.v: $(1)/map/cut.json $(SYNTH_SCRIPT)
	: > $$(@D)/patch.sdc
	mkdir -p $$(@D)/mapped
	RTL_FILES=$$(@D)/patch.v BLOCKS= ADDITIONAL_LIBS= DONT_USE="$$(call spare_dont_use,$(2))" \
	  $$(call synthesize,eco_patch,$$(@D)/mapped,$$(@D)/patch.sdc)
	cp $$(@D)/mapped/netlist.v $$@

$(1)/map/delay.txt: FORCE
	@mkdir -p $$(@D)
	@echo '$$(ECO_DELAY_$(2))' > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(1)/map/edit.tcl: $(1)/map/patch_mapped.v $(1)/map/delay.txt flow/eco_map.py
	python3 flow/eco_map.py assign --layout $(3)/finish/$(2).v --mapped $$< --def $(3)/finish/finish.def \
	  --liberty $$(SLOW_LIB_FILES) $(5) --spare-masters $$(call spare_masters,$(2)) --flop-master $$(SPARE_FLOP) \
	  --layers $$(ECO_WIRE_LAYERS) --delay $$(foreach item,$$(ECO_DELAY_$(2)),'$$(item)') \
	  --out $$(@D) > $$(@D)/assign.log 2>&1 || { cat $$(@D)/assign.log; exit 1; }
	cat $$(@D)/assign.log

$(1)/edit/edit.def: $(1)/map/edit.tcl flow/eco_edit.tcl $(3)/finish/finish.odb
	@mkdir -p $$(@D)
	START=$(3)/finish/finish.odb EDIT=$(1)/map/edit.tcl ECO_NETS=$(1)/map/changed_nets.txt \
	  $$(call layout,flow/eco_edit.tcl,$$(@D))

$(1)/route/route.def: $(1)/edit/edit.def flow/eco_route.tcl
	@mkdir -p $$(@D)
	DEF=$(1)/edit/edit.def ECO_NETS=$(1)/map/changed_nets.txt ECO_LAYERS=$(ECO_LAYERS) ECO_OUT=$$@ \
	  $$(call layout,flow/eco_route.tcl,$$(@D))

$(1)/finish/finish.def: $(1)/route/route.def flow/def_splice.py
	@mkdir -p $$(@D)
	python3 flow/def_splice.py --base $(1)/edit/edit.def --routed $$< --nets $(1)/map/changed_nets.txt --out $$@

$(1)/finish/finish.odb: $(1)/finish/finish.def flow/eco_finish.tcl
	$$(call layout,flow/eco_finish.tcl,$$(@D))
endef

$(eval $(call eco_rules,$(ECO_PIPE),dgm_pipe,$(PIPE),$(PIPE_RTL),$(call macro_lib,$(PIPE_MACROS))))
$(eval $(call extract_rules,$(ECO_PIPE),dgm_pipe))
$(ECO_PIPE)/%: export BLOCKS =
$(ECO_PIPE)/%: export ADDITIONAL_LEFS = $(call macro_lef,$(PIPE_MACROS))
$(ECO_PIPE)/%: export ADDITIONAL_LIBS = $(call macro_lib,$(PIPE_MACROS))

# PARTITION GDS AND VIEWS
$(ECO_PIPE)/finish/dgm_pipe.gds: $(ECO_PIPE)/finish/finish.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_PIPE)/finish/finish.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(CELL_GDS)" -rd allow_empty='fakeregfile_.*' > $(ECO_PIPE)/finish/gds.log 2>&1

ECO_PIPE_VIEWS = $(ECO_PIPE)/finish/views
ECO_PIPE_VIEW_FILES = $(ECO_PIPE_VIEWS)/dgm_pipe.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_PIPE_VIEWS)/dgm_pipe_$(corner).lib)

$(ECO_PIPE_VIEW_FILES) &: $(ECO_PIPE)/finish/finish.odb $(ECO_PIPE)/finish/dgm_pipe.max.spef $(ECO_PIPE)/finish/dgm_pipe.min.spef \
  flow/final_views.tcl flow/view_header.py tools/view_hooks.tcl $(PIPE_VIEW_MARGINS) constraints/dgm_pipe.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/dgm_pipe.func.sdc > $(@D)/dgm_pipe.views.sdc
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) VIEW_SPEF=$(ECO_PIPE)/finish/dgm_pipe.$(call rc_of,$(corner)).spef IDEAL_PORTS= \
	  $(call layout,flow/final_views.tcl,$(@D)) && mv $(@D)/final_views.log $(@D)/views_$(corner).log && \
	  python3 flow/view_header.py --view $(@D)/dgm_pipe_$(corner).lib --level dgm_pipe --corner $(corner) --margins $(PIPE_VIEW_MARGINS) &&) true

.PHONY: eco-pipe
eco-pipe: $(ECO_PIPE)/finish/finish.odb $(ECO_PIPE)/finish/dgm_pipe.gds $(ECO_PIPE_VIEW_FILES)

# TOP
# The top's change is synthesized and routed against the rehearsed partition's views.
ECO_PIPE_LEF = $(ECO_PIPE_VIEWS)/dgm_pipe.lef
ECO_PIPE_LIB = $(ECO_PIPE_VIEWS)/dgm_pipe_slow.lib
$(ECO_TOP)/%: export BLOCKS = dgm_pipe
$(ECO_TOP)/%: export ADDITIONAL_LEFS = $(call macro_lef,$(TOP_MACROS)) $(ECO_PIPE_LEF)
$(ECO_TOP)/%: export ADDITIONAL_LIBS = $(call macro_lib,$(TOP_MACROS)) $(ECO_PIPE_LIB)

$(eval $(call eco_rules,$(ECO_TOP),dgm_top,$(TOP),$(TOP_RTL),$(call macro_lib,$(TOP_MACROS)) $(ECO_PIPE_LIB)))
$(eval $(call extract_rules,$(ECO_TOP),dgm_top))
$(ECO_TOP)/synth/netlist.v: $(ECO_PIPE_VIEW_FILES)

$(ECO_TOP)/finish/dgm_pipe.shell.gds: $(ECO_PIPE)/finish/dgm_pipe.gds flow/gds_shell.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/gds_shell.py -rd gds=$< -rd out=$@ -rd libraries="$(CELL_GDS)" > $(@D)/gds_shell.log 2>&1

$(ECO_TOP)/finish/dgm_top.gds: $(ECO_TOP)/finish/finish.odb $(ECO_TOP)/finish/dgm_pipe.shell.gds flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_TOP)/finish/finish.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(abspath $(ADDITIONAL_LEFS))" \
	  -rd gds="$(CELL_GDS) $(ECO_TOP)/finish/dgm_pipe.shell.gds" -rd allow_empty='fakeregfile_.*' > $(ECO_TOP)/finish/gds.log 2>&1

.PHONY: eco-top
eco-top: eco-pipe $(ECO_TOP)/finish/finish.odb $(ECO_TOP)/finish/dgm_top.gds

# FLAT TIMING OF THE REHEARSAL
eco_top_timing = DESIGN=dgm_top MACRO_LEFS="$(call macro_lef,$(TOP_MACROS))" MACRO_LIBS="$(call macro_lib,$(TOP_MACROS))" \
  NETLISTS="$(ECO_PIPE)/finish/dgm_pipe.v $(ECO_TOP)/finish/dgm_top.v" SPEF=$(ECO_TOP)/finish/dgm_top.spef \
  BLOCK_SPEFS="$(foreach instance,$(PIPE_INSTANCES),$(instance) $(ECO_PIPE)/finish/dgm_pipe.spef)"

$(ECO_TOP)/checks/flat: $(ECO_PIPE)/finish/finish.odb $(ECO_TOP)/finish/finish.odb checks/flat_timing.tcl $(TIMING_CHECK_SCRIPTS) FORCE
	$(call timing_check,checks/flat_timing.tcl,flat,$(eco_top_timing),$(FLAT_MODES))

# CLOCKS AND CROSSINGS OF THE REHEARSAL
# The rehearsed top with the partition's rehearsal, as the released top is checked, and each new
# register on its spare flop named to the checks: the clocks check finds it under the clock of
# its root, and the crossings check lists its pairs between ratios.
ECO_NEW_REGISTERS = $(ECO_TOP)/map/new_registers.tsv

$(ECO_TOP)/checks/clocks: $(ECO_PIPE)/finish/finish.odb $(ECO_TOP)/finish/finish.odb checks/clocks.tcl $(TIMING_CHECK_SCRIPTS) FORCE
	$(call timing_check,checks/clocks.tcl,clocks,$(eco_top_timing) ECO_REGISTERS=$(ECO_NEW_REGISTERS),func)

$(ECO_TOP)/checks/crossings: $(ECO_PIPE)/finish/finish.odb $(ECO_TOP)/finish/finish.odb checks/crossings.tcl $(TIMING_CHECK_SCRIPTS) FORCE
	$(call timing_check,checks/crossings.tcl,crossings,$(eco_top_timing) ECO_REGISTERS=$(ECO_NEW_REGISTERS),func)

# SIGN-OFF OF THE REHEARSAL
# Each level with its own configuration, the partition first, since the top's levels check
# reads its run.
.PHONY: eco-signoff-pipe eco-signoff-top eco-check-flat eco-check-clocks eco-check-crossings eco-rehearsal
eco-signoff-pipe: eco-pipe $(ECO_SRC)/patched
	$(MEASURE) $(PIN) signoff run signoff/dgm_pipe_eco.toml -j $(THREADS) $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dgm_pipe_eco

eco-signoff-top: eco-top check-feed-points
	$(MEASURE) $(PIN) signoff run signoff/dgm_top_eco.toml -j $(THREADS) $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dgm_top_eco

eco-check-flat: $(ECO_TOP)/checks/flat
eco-check-clocks: $(ECO_TOP)/checks/clocks
eco-check-crossings: $(ECO_TOP)/checks/crossings

eco-rehearsal:
	$(MAKE) -k eco-signoff-pipe eco-signoff-top eco-check-flat eco-check-clocks eco-check-crossings eco-equiv-pipe \
	  eco-bench eco-layers

# REHEARSAL RUN ON BOTH RTLS
# The testbench's rehearsal run, in the simulator, must fail on the released RTL and pass on the
# patched one. The run ends with a line of errors for each behaviour of the top's new registers,
# and each must find errors on the released RTL.
ECO_BENCH = $(ECO)/bench
ECO_BEHAVIOURS = non-secure write refused,ring credit wait,builder input blocked
eco_bench_list = { echo --timescale 1ns/1ps; echo +test=eco_rehearsal; echo $(PHASE_CELLS) model/macros/*.sv; \
  echo $(addprefix $(1)/,$(TOP_RTL)); echo $(ECO_SRC)/model/dgm_model_pkg.sv $(ECO_SRC)/tb/dgm_tb.sv; } | tr ' ' '\n'

.PHONY: eco-bench
eco-bench: $(ECO_SRC)/patched $(PHASE_CELLS)
	@mkdir -p $(ECO_BENCH)
	@$(call eco_bench_list,.) > $(ECO_BENCH)/released.f
	@$(call eco_bench_list,$(ECO_SRC)) > $(ECO_BENCH)/patched.f
	@$(call simulate,$(ECO_BENCH)/released.f,dgm_tb,$(ECO_BENCH)/released.log); \
	  grep -q '^BENCH FAIL' $(ECO_BENCH)/released.log || { echo "FAIL eco-bench: the rehearsal run did not fail on the released RTL, see $(ECO_BENCH)/released.log"; exit 1; }
	@behaviours='$(ECO_BEHAVIOURS)'; IFS=','; for behaviour in $$behaviours; do \
	  grep -q "^eco_rehearsal $$behaviour: [1-9][0-9]* errors" $(ECO_BENCH)/released.log || { \
	  echo "FAIL eco-bench: the rehearsal run found no error in '$$behaviour' on the released RTL"; exit 1; }; done
	@$(call simulate,$(ECO_BENCH)/patched.f,dgm_tb,$(ECO_BENCH)/patched.log); status=$$?; \
	  grep -q '^BENCH PASS' $(ECO_BENCH)/patched.log && [ $$status -eq 0 ] || { \
	  tail -n 20 $(ECO_BENCH)/patched.log; echo "FAIL eco-bench: the rehearsal run did not pass on the patched RTL"; exit 1; }
	@behaviours='$(ECO_BEHAVIOURS)'; IFS=','; for behaviour in $$behaviours; do \
	  grep -q "^eco_rehearsal $$behaviour: 0 errors" $(ECO_BENCH)/patched.log || { \
	  echo "FAIL eco-bench: '$$behaviour' is not listed without errors on the patched RTL"; exit 1; }; done
	@grep -h '^BENCH\|^eco_rehearsal' $(ECO_BENCH)/released.log $(ECO_BENCH)/patched.log
	@echo "PASS eco-bench: the rehearsal run fails on the released RTL and passes on the patched RTL"

# LAYERS CHANGED
# Each rehearsed GDS against the released one, layer by layer. The top's compare empties the
# partition's cell in both, so that it lists the top's own layers.
LAYER_NAMES = $(PLATFORM_DIR)/KLayout/asap7.lyp
eco_compare = $(KLAYOUT) -zz -r flow/gds_compare.py -rd base_gds=$(1) -rd other_gds=$(2) -rd properties=$(LAYER_NAMES) $(3)

$(ECO_PIPE)/layers.txt: $(ECO_PIPE)/finish/dgm_pipe.gds $(PIPE_GDS) flow/gds_compare.py
	$(call eco_compare,$(PIPE_GDS),$<,) > $@ 2>&1 || { cat $@; exit 1; }
	grep 'differ' $@

$(ECO_TOP)/layers.txt: $(ECO_TOP)/finish/dgm_top.gds $(TOP)/finish/dgm_top.gds flow/gds_compare.py
	$(call eco_compare,$(TOP)/finish/dgm_top.gds,$<,-rd skip_cells=dgm_pipe) > $@ 2>&1 || { cat $@; exit 1; }
	grep 'differ' $@

.PHONY: eco-layers
eco-layers: $(ECO_PIPE)/layers.txt $(ECO_TOP)/layers.txt

# EQUIVALENCE OF THE REHEARSED PARTITION
# The rehearsed partition's netlist against the patched RTL, as the released one is proved at
# placement.
$(ECO_PIPE)/finish/finish.v $(ECO_PIPE)/finish/finish.noscan.v &: $(ECO_PIPE)/finish/finish.odb flow/netlist.tcl
	STAGE=finish $(call layout,flow/netlist.tcl,$(@D))

$(eval $(call equivalence_rules,$(ECO_PIPE),dgm_pipe,$(addprefix $(ECO_SRC)/,$(PIPE_RTL)),$(PIPE_MACROS),core_clk half_clk,finish))
$(ECO_PIPE)/equiv/inputs/reference.v: $(ECO_SRC)/patched

.PHONY: eco-equiv-pipe
eco-equiv-pipe: $(ECO_PIPE)/equiv/equivalent
