include tools/tools.mk

# USAGE
# Wall time (s) and peak resident memory (kB, of the largest process) of every synthesis and
# layout stage and every sign-off run, a line each, appended to build/usage.log.
USAGE_LOG = build/usage.log
MEASURE = /usr/bin/time -a -o $(USAGE_LOG) -f '$@ $(notdir $(1)) %e %M'

# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# LVT first, so that it gives the units, ties and flops; SLVT beside it.
VTS = LVT SLVT
corner_libs = $(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))
export SLOW_LIB_FILES = $(call corner_libs,SS)
export TYPICAL_LIB_FILES = $(call corner_libs,TT)
export FAST_LIB_FILES = $(call corner_libs,FF)
export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TIEHI_CELL = TIEHIx1_ASAP7_75t_L
export TIEHI_PIN = H
CELL_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ADDITIONAL_GDS =
KLAYOUT = klayout
OPENROAD = $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit

# Thin cells as the platform bars them, flops without a scan twin, latches, and SLVT flops and gates.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* \
                        *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
# Synthesis maps to plain flops, and the scan stage swaps them.
SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*

macro_lef = $(foreach name,$(1),$(LEF_DIR)/$(name).lef)
macro_lib = $(foreach name,$(1),$(LIB_DIR)/$(name).lib)

# LEVELS
PIPE = build/dgm_pipe
TOP = build/dgm_top

PIPE_RTL = rtl/dgm_pkg.sv $(sort $(wildcard rtl/dgm_pipe*.sv)) rtl/dgm_sram_128x64.sv
TOP_RTL = rtl/dgm_pkg.sv $(filter-out rtl/dgm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PIPE_MACROS = fakeregfile_128x64
TOP_MACROS = fakeregfile_128x64 fakeregfile_32x46

# The top sees each partition as a macro, through the views and GDS of its routed database.
# The views of the placed database serve the partition's own early checks.
PIPE_VIEWS = $(PIPE)/views
FINAL_VIEWS = $(PIPE)/finish/views
PIPE_VIEW_LEF = $(FINAL_VIEWS)/dgm_pipe.lef
PIPE_VIEW_LIB = $(FINAL_VIEWS)/dgm_pipe_slow.lib
PIPE_VIEW_FAST_LIB = $(FINAL_VIEWS)/dgm_pipe_fast.lib
PIPE_GDS = $(PIPE)/finish/dgm_pipe.gds

$(PIPE)/%: export LEVEL = dgm_pipe
$(PIPE)/%: export BUILD = $(PIPE)
$(PIPE)/%: export RTL_FILES = $(PIPE_RTL)
$(PIPE)/%: export BLOCKS =
$(PIPE)/%: export ADDITIONAL_LEFS = $(call macro_lef,$(PIPE_MACROS))
$(PIPE)/%: export ADDITIONAL_LIBS = $(call macro_lib,$(PIPE_MACROS))
$(PIPE)/%: GDS_ALLOW_EMPTY = fakeregfile_.*
$(PIPE)/%: ADDITIONAL_GDS =

$(TOP)/%: export LEVEL = dgm_top
$(TOP)/%: export BUILD = $(TOP)
$(TOP)/%: export RTL_FILES = $(TOP_RTL)
$(TOP)/%: export BLOCKS = dgm_pipe
$(TOP)/%: export ADDITIONAL_LEFS = $(call macro_lef,$(TOP_MACROS)) $(wildcard $(PIPE_VIEW_LEF))
$(TOP)/%: export ADDITIONAL_LIBS = $(call macro_lib,$(TOP_MACROS)) $(wildcard $(PIPE_VIEW_LIB))
$(TOP)/%: export FAST_ADDITIONAL_LIBS = $(call macro_lib,$(TOP_MACROS)) $(wildcard $(PIPE_VIEW_FAST_LIB))
$(TOP)/%: ADDITIONAL_GDS = $(PIPE_GDS)
$(TOP)/%: GDS_ALLOW_EMPTY = fakeregfile_.*

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs, or the settings named, change.
# A stage depends on its stamp, so it is redone on new content and never on dates alone.
FORCE:
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@D) changed"; fi
endef

LAYOUT_SCRIPTS = flow/setup.tcl tools/hooks.tcl

# STAGES OF ONE LEVEL
# $(1) level folder, $(2) level name, $(3) RTL, $(4) views of blocks
define level_rules
$(1)/synth/inputs.md5: $(3) $(4) tools/synth.tcl constraints/$(2).func.sdc FORCE
	$$(call stamp,$$(SLOW_LIB_FILES) $$(SYNTH_DONT_USE) $$(ADDITIONAL_LIBS) $$(BLOCKS))

$(1)/synth/netlist.v: $(1)/synth/inputs.md5
	DONT_USE="$$(SYNTH_DONT_USE)" $$(call synthesize,$(2),$$(@D),constraints/$(2).func.sdc)

$(1)/floorplan/inputs.md5: $(1)/synth/netlist.v $(4) flow/floorplan.tcl flow/$(2).floorplan.tcl flow/$(2).cfg.tcl $(LAYOUT_SCRIPTS) constraints/$(2).func.sdc FORCE
	$$(call stamp,$$(SLOW_LIB_FILES) $$(DONT_USE_CELLS) $$(ADDITIONAL_LEFS) $$(ADDITIONAL_LIBS))

$(1)/floorplan/floorplan.odb: $(1)/floorplan/inputs.md5
	$$(call layout,flow/floorplan.tcl,$$(@D))

$(1)/scan/inputs.md5: $(1)/floorplan/floorplan.odb flow/scan.tcl flow/$(2).cfg.tcl $(LAYOUT_SCRIPTS) FORCE
	$$(call stamp,$$(SLOW_LIB_FILES) $$(ADDITIONAL_LIBS))

$(1)/scan/scan.odb: $(1)/scan/inputs.md5
	$$(call layout,flow/scan.tcl,$$(@D))

$(1)/pdn/inputs.md5: $(1)/scan/scan.odb flow/pdn.tcl flow/grid.tcl flow/$(2).cfg.tcl $(LAYOUT_SCRIPTS) FORCE
	$$(call stamp,$$(SLOW_LIB_FILES) $$(ADDITIONAL_LIBS))

$(1)/pdn/pdn.odb: $(1)/pdn/inputs.md5
	$$(call layout,flow/pdn.tcl,$$(@D))

$(1)/place/inputs.md5: $(1)/pdn/pdn.odb $(4) flow/place.tcl flow/grid.tcl flow/spares.tcl flow/$(2).cfg.tcl $(LAYOUT_SCRIPTS) constraints/$(2).func.sdc FORCE
	$$(call stamp,$$(SLOW_LIB_FILES) $$(DONT_USE_CELLS) $$(ADDITIONAL_LIBS))

$(1)/place/place.odb: $(1)/place/inputs.md5
	$$(call layout,flow/place.tcl,$$(@D))
endef

$(eval $(call level_rules,$(PIPE),dgm_pipe,$(PIPE_RTL),))
$(eval $(call level_rules,$(TOP),dgm_top,$(TOP_RTL),$(PIPE_VIEW_LEF) $(PIPE_VIEW_LIB)))

# PARTITION VIEWS
# LEF and Liberty of the placed partition, one corner a session. The constraints leave out the
# port drivers, which would count into every arc of the view.
VIEW_CORNERS = slow typical fast
rc_of = $(if $(filter fast,$(1)),min,max)

$(PIPE_VIEWS)/inputs.md5: $(PIPE)/place/place.odb flow/views.tcl $(LAYOUT_SCRIPTS) constraints/dgm_pipe.func.sdc FORCE
	$(call stamp,$(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES) $(ADDITIONAL_LIBS))

$(PIPE_VIEWS)/dgm_pipe.lef $(foreach corner,$(VIEW_CORNERS),$(PIPE_VIEWS)/dgm_pipe_$(corner).lib) &: $(PIPE_VIEWS)/inputs.md5
	grep -v '^set_driving_cell' constraints/dgm_pipe.func.sdc > $(@D)/dgm_pipe.views.sdc
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) $(call layout,flow/views.tcl,$(@D)) && mv $(@D)/views.log $(@D)/views_$(corner).log &&) true

# CLOCK TREE, ROUTING AND FINISH
# $(1) level folder, $(2) level name
define finish_rules
$(1)/cts/inputs.md5: $(1)/place/place.odb flow/cts.tcl flow/scenes.tcl flow/$(2).cfg.tcl $(LAYOUT_SCRIPTS) constraints/$(2).func.sdc FORCE
	$$(call stamp,$$(SLOW_LIB_FILES) $$(FAST_LIB_FILES) $$(DONT_USE_CELLS) $$(ADDITIONAL_LIBS))

$(1)/cts/cts.odb: $(1)/cts/inputs.md5
	$$(call layout,flow/cts.tcl,$$(@D))

$(1)/route/inputs.md5: $(1)/cts/cts.odb flow/route.tcl flow/scenes.tcl flow/$(2).cfg.tcl $(LAYOUT_SCRIPTS) constraints/$(2).func.sdc FORCE
	$$(call stamp,$$(SLOW_LIB_FILES) $$(FAST_LIB_FILES) $$(DONT_USE_CELLS) $$(ADDITIONAL_LIBS))

$(1)/route/route.odb: $(1)/route/inputs.md5
	$$(call layout,flow/route.tcl,$$(@D))

$(1)/finish/inputs.md5: $(1)/route/route.odb flow/finish.tcl flow/scenes.tcl flow/$(2).cfg.tcl $(LAYOUT_SCRIPTS) constraints/$(2).func.sdc FORCE
	$$(call stamp,$$(SLOW_LIB_FILES) $$(FAST_LIB_FILES) $$(ADDITIONAL_LIBS))

$(1)/finish/finish.odb: $(1)/finish/inputs.md5
	$$(call layout,flow/finish.tcl,$$(@D))

# The GDS takes each cell's own layout. SRAM models without a layout stay empty cells.
$(1)/finish/$(2).gds: $(1)/finish/finish.odb flow/gds.py
	$$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(1)/finish/finish.def -rd out=$$@ \
	  -rd tech=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)" \
	  -rd gds="$$(CELL_GDS) $$(ADDITIONAL_GDS)" -rd allow_empty='$$(GDS_ALLOW_EMPTY)' > $(1)/finish/gds.log 2>&1
endef

$(eval $(call finish_rules,$(PIPE),dgm_pipe))

# PARASITICS OF THE FINISHED LAYOUT
# Extracted as the sign-off extracts them, maximum RC for the slow and typical corners and minimum
# RC for the fast one. The place-and-route tool's own extraction gave the top's clock trunk 15 ps
# less latency at the slow corner, so the views and the hand-off read these files. The kit's rules
# hold a single model, so both take model 0.
# $(1) level folder, $(2) level name
define extract_rules
$(1)/finish/$(2).%.spef: $(1)/finish/finish.odb flow/extract.tcl
	RC=$$* RC_MODEL=0 DEF=$(1)/finish/finish.def SPEF=$$@ $$(OPENROAD) flow/extract.tcl > $(1)/finish/extract_$$*.log 2>&1
endef

$(eval $(call extract_rules,$(PIPE),dgm_pipe))
$(eval $(call extract_rules,$(TOP),dgm_top))

# ROUTED PARTITION VIEWS
# LEF and Liberty of the routed partition, one corner a session, from the same constraints
# without port drivers as the placed views. Where the view can't be exact, the committed margins
# say by how much it is pessimistic, and the header names them.
PIPE_VIEW_MARGINS = constraints/dgm_pipe.view_margins.tsv

$(FINAL_VIEWS)/inputs.md5: $(PIPE)/finish/finish.odb $(PIPE)/finish/dgm_pipe.max.spef $(PIPE)/finish/dgm_pipe.min.spef \
  flow/final_views.tcl flow/view_header.py tools/view_hooks.tcl $(PIPE_VIEW_MARGINS) $(LAYOUT_SCRIPTS) constraints/dgm_pipe.func.sdc FORCE
	$(call stamp,$(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES) $(ADDITIONAL_LIBS))

$(FINAL_VIEWS)/dgm_pipe.lef $(foreach corner,$(VIEW_CORNERS),$(FINAL_VIEWS)/dgm_pipe_$(corner).lib) &: $(FINAL_VIEWS)/inputs.md5
	grep -v '^set_driving_cell' constraints/dgm_pipe.func.sdc > $(@D)/dgm_pipe.views.sdc
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) VIEW_SPEF=$(PIPE)/finish/dgm_pipe.$(call rc_of,$(corner)).spef IDEAL_PORTS= \
	  $(call layout,flow/final_views.tcl,$(@D)) && mv $(@D)/final_views.log $(@D)/views_$(corner).log && \
	  python3 flow/view_header.py --view $(@D)/dgm_pipe_$(corner).lib --level dgm_pipe --corner $(corner) --margins $(PIPE_VIEW_MARGINS) &&) true

# CLOCK TREE, ROUTING AND FINISH OF THE TOP
# The top's stages time the partitions by their routed views at both corners. Its GDS takes in
# each partition's drawn layout, through a copy whose library cells are left empty so that the
# merge draws every library cell once.
TOP_BLOCK_VIEWS = $(PIPE_VIEW_LEF) $(PIPE_VIEW_LIB) $(PIPE_VIEW_FAST_LIB)
TOP_STAGE_SCRIPTS = flow/dgm_top.scenes.tcl flow/dgm_top.cfg.tcl $(LAYOUT_SCRIPTS) constraints/dgm_top.func.sdc \
  constraints/dgm_top.shift.sdc
$(TOP)/%: CONGESTION_LAYERS = M2 M3 M4 M5 M6 M7

$(TOP)/cts/inputs.md5: $(TOP)/place/place.odb $(TOP_BLOCK_VIEWS) flow/dgm_top.cts.tcl $(TOP_STAGE_SCRIPTS) FORCE
	$(call stamp,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(DONT_USE_CELLS) $(ADDITIONAL_LIBS) $(FAST_ADDITIONAL_LIBS))

$(TOP)/cts/cts.odb: $(TOP)/cts/inputs.md5
	$(call layout,flow/dgm_top.cts.tcl,$(@D))

$(TOP)/route/inputs.md5: $(TOP)/cts/cts.odb flow/dgm_top.route.tcl $(TOP_STAGE_SCRIPTS) FORCE
	$(call stamp,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(DONT_USE_CELLS) $(ADDITIONAL_LIBS) $(FAST_ADDITIONAL_LIBS))

$(TOP)/route/route.odb: $(TOP)/route/inputs.md5
	$(call layout,flow/dgm_top.route.tcl,$(@D))

$(TOP)/finish/inputs.md5: $(TOP)/route/route.odb flow/dgm_top.finish.tcl $(TOP_STAGE_SCRIPTS) FORCE
	$(call stamp,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(ADDITIONAL_LIBS) $(FAST_ADDITIONAL_LIBS))

$(TOP)/finish/finish.odb: $(TOP)/finish/inputs.md5
	$(call layout,flow/dgm_top.finish.tcl,$(@D))

$(TOP)/finish/dgm_pipe.shell.gds: $(PIPE_GDS) flow/gds_shell.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/gds_shell.py -rd gds=$< -rd out=$@ -rd libraries="$(CELL_GDS)" > $(@D)/gds_shell.log 2>&1

$(TOP)/finish/dgm_top.gds: $(TOP)/finish/finish.odb $(TOP)/finish/dgm_pipe.shell.gds flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(TOP)/finish/finish.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(abspath $(ADDITIONAL_LEFS))" \
	  -rd gds="$(CELL_GDS) $(TOP)/finish/dgm_pipe.shell.gds" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(TOP)/finish/gds.log 2>&1

# EARLY SIGN-OFF
# Constraints and taps on the placed layout, or on the netlist of a level that is not placed yet.
EARLY_OUT ?= build/signoff
SIGNOFF_OUT ?= build/signoff
early_input = $(if $(wildcard $(1)/place/place.def),$(1)/place/place.def,$(1)/synth/netlist.v)

# PICTURES
# The picture is drawn from the DEF, which both place and route tools read.
%/place/place.png: %/place/place.odb flow/picture.tcl
	DEF=$*/place/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/picture.tcl > $*/place/picture.log 2>&1

%/route/route.png: %/route/route.odb flow/picture.tcl
	DEF=$*/route/route.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -no_splash -gui flow/picture.tcl > $*/route/picture.log 2>&1

# Share of the routing tracks that signal wires take, gcell by gcell, over the whole partition
# and beside the SRAMs.
CONGESTION_LAYERS = M2 M3 M4 M5
congestion = $(PIN) $(KLAYOUT) -zz -r flow/congestion.py -rd def_file=$(1)/route/route.def -rd guides=$(1)/route/route.guide \
  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(abspath $(ADDITIONAL_LEFS))" \
  -rd layers="$(CONGESTION_LAYERS)" -rd supplies="VDD VSS" -rd macros="$(basename $(notdir $(ADDITIONAL_LEFS)))" \
  -rd image=$(2) -rd image_width=$(3) -rd image_height=$(4) -rd area="$(5)"

%/route/congestion.png: %/route/route.odb flow/congestion.py
	$(call congestion,$*,$@,2400,800,) > $*/route/congestion.log 2>&1

$(TOP)/route/congestion.png: $(TOP)/route/route.odb flow/congestion.py
	$(call congestion,$(TOP),$@,800,1440,) > $(TOP)/route/congestion.log 2>&1

$(PIPE)/route/congestion_srams.png: $(PIPE)/route/route.odb flow/congestion.py
	$(call congestion,$(PIPE),$@,1200,1000,84 0 120.528 38.61) > $(PIPE)/route/congestion_srams.log 2>&1

# TARGETS
.PHONY: synth-pipe floorplan-pipe scan-pipe pdn-pipe place-pipe views-pipe picture-pipe early-pipe
.PHONY: cts-pipe route-pipe finish-pipe signoff-pipe
.PHONY: synth-top floorplan-top scan-top pdn-top place-top picture-top early-top
.PHONY: cts-top route-top finish-top signoff-top

synth-pipe: $(PIPE)/synth/netlist.v
floorplan-pipe: $(PIPE)/floorplan/floorplan.odb
scan-pipe: $(PIPE)/scan/scan.odb
pdn-pipe: $(PIPE)/pdn/pdn.odb
place-pipe: $(PIPE)/place/place.odb
views-pipe: $(PIPE_VIEWS)/dgm_pipe.lef $(PIPE_VIEWS)/dgm_pipe_slow.lib
picture-pipe: $(PIPE)/place/place.png $(PIPE)/route/route.png $(PIPE)/route/congestion.png $(PIPE)/route/congestion_srams.png
cts-pipe: $(PIPE)/cts/cts.odb
route-pipe: $(PIPE)/route/route.odb
finish-pipe: $(PIPE)/finish/finish.odb $(PIPE)/finish/dgm_pipe.gds $(FINAL_VIEWS)/dgm_pipe.lef $(foreach corner,$(VIEW_CORNERS),$(FINAL_VIEWS)/dgm_pipe_$(corner).lib)

signoff-pipe: finish-pipe
	$(MEASURE) $(PIN) signoff run signoff/dgm_pipe.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dgm_pipe

synth-top: $(TOP)/synth/netlist.v
floorplan-top: $(TOP)/floorplan/floorplan.odb
scan-top: $(TOP)/scan/scan.odb
pdn-top: $(TOP)/pdn/pdn.odb
place-top: $(TOP)/place/place.odb
picture-top: $(TOP)/place/place.png $(TOP)/route/route.png $(TOP)/route/congestion.png
cts-top: $(TOP)/cts/cts.odb
route-top: $(TOP)/route/route.odb
finish-top: $(TOP)/finish/finish.odb $(TOP)/finish/dgm_top.gds

signoff-top: finish-top check-feed-points
	$(MEASURE) $(PIN) signoff run signoff/dgm_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dgm_top

# FEED POINTS
# The chip grid feeds the top where its M8 straps cross the top's M7 straps. The chip's straps
# stand every 21.6 um, at a phase that the block cannot know: lines from y = 0, 5.4, 10.8 or
# 16.2 um above the top's south edge. The top's sign-off configuration takes the points of the
# worst phase, and make signoff runs the sign-off's IR check alone at each of the other three,
# each failing the run where it is over the top's share. The checkout carries the four files, so
# each must match the grid of the layout. A run with the straps every 10.8 um is for information.
CHIP_FEED_PITCH = 21.6
CHIP_FEED_PHASES = 0 5.4 10.8 16.2
CHIP_FEED_SIGNOFF_PHASE = 0
CHIP_FEED_PITCH_DENSE = 10.8
CHIP_FEED_OFFSET_DENSE = 5.4
FEED_POINTS = signoff/dgm_top.feed.toml
feed_tag = y$(subst .,p,$(1))
feed_file = $(if $(filter $(1),$(CHIP_FEED_SIGNOFF_PHASE)),$(FEED_POINTS),signoff/dgm_top.feed_$(call feed_tag,$(1)).toml)
FEED_OTHER_PHASES = $(filter-out $(CHIP_FEED_SIGNOFF_PHASE),$(CHIP_FEED_PHASES))
FEED_FILES = $(foreach phase,$(CHIP_FEED_PHASES),$(call feed_file,$(phase)))

$(TOP)/checks/feed_y%.toml: $(TOP)/place/place.odb flow/feed_points.tcl
	@mkdir -p $(@D)
	FEED_POINTS=$@ CHIP_FEED_PITCH=$(CHIP_FEED_PITCH) CHIP_FEED_OFFSET=$(subst p,.,$*) \
	  $(call layout,flow/feed_points.tcl,$(@D)) && mv $(@D)/feed_points.log $(@D)/feed_y$*.log

$(TOP)/checks/feed_dense.toml: $(TOP)/place/place.odb flow/feed_points.tcl
	@mkdir -p $(@D)
	FEED_POINTS=$@ CHIP_FEED_PITCH=$(CHIP_FEED_PITCH_DENSE) CHIP_FEED_OFFSET=$(CHIP_FEED_OFFSET_DENSE) \
	  $(call layout,flow/feed_points.tcl,$(@D)) && mv $(@D)/feed_points.log $(@D)/feed_dense.log

.PHONY: feed-points check-feed-points
feed-points: $(foreach phase,$(CHIP_FEED_PHASES),$(TOP)/checks/feed_$(call feed_tag,$(phase)).toml)
	$(foreach phase,$(CHIP_FEED_PHASES),cp $(TOP)/checks/feed_$(call feed_tag,$(phase)).toml $(call feed_file,$(phase)) &&) true

check-feed-points: $(foreach phase,$(CHIP_FEED_PHASES),$(TOP)/checks/feed_$(call feed_tag,$(phase)).toml)
	@status=0; $(foreach phase,$(CHIP_FEED_PHASES),cmp -s $(TOP)/checks/feed_$(call feed_tag,$(phase)).toml $(call feed_file,$(phase)) \
	  || { echo "FAIL $(call feed_file,$(phase)) differs from the grid of the layout: make feed-points writes it"; status=1; };) exit $$status

# The sign-off's IR check alone, with the feed points of each other phase, and at 10.8 um. The
# runs go side by side, on two threads each.
IR_RUNS = $(foreach phase,$(FEED_OTHER_PHASES),ir-$(call feed_tag,$(phase))) ir-dense
ir_drops = grep -h 'Percentage drop' $(SIGNOFF_OUT)/$(1)/ir/VDD.log $(SIGNOFF_OUT)/$(1)/ir/VSS.log

.PHONY: ir-phases check-feed-phase $(IR_RUNS)
ir-phases: finish-top check-feed-points
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; $(MAKE) --no-print-directory -k -j $(words $(IR_RUNS)) $(IR_RUNS) THREADS=2 || status=1; \
	  $(MAKE) --no-print-directory check-feed-phase || status=1; exit $$status

# The sign-off phase must drop the most: its whole run against the IR runs of the others.
check-feed-phase:
	python3 checks/feed_phase.py --layout $(TOP)/finish/finish.def --signoff $(CHIP_FEED_SIGNOFF_PHASE) $(SIGNOFF_OUT)/dgm_top/report.json \
	  $(foreach phase,$(FEED_OTHER_PHASES),--phase $(phase) $(SIGNOFF_OUT)/ir_$(call feed_tag,$(phase))/report.json)

# $(1) phase
define ir_phase_rule
ir-$(call feed_tag,$(1)):
	$$(MEASURE) $$(PIN) signoff run signoff/dgm_top.toml -D feed_points=$(call feed_file,$(1)) --only ir -j $$(THREADS) \
	  --out $$(SIGNOFF_OUT)/ir_$(call feed_tag,$(1)) > $$(SIGNOFF_OUT)/ir_$(call feed_tag,$(1)).log 2>&1 \
	  || { $$(call ir_drops,ir_$(call feed_tag,$(1))); echo "FAIL IR with the chip's M8 straps from y = $(1) um, see $$(SIGNOFF_OUT)/ir_$(call feed_tag,$(1))"; exit 1; }
	@echo "PASS IR with the chip's M8 straps from y = $(1) um:"; $$(call ir_drops,ir_$(call feed_tag,$(1)))
endef
$(foreach phase,$(FEED_OTHER_PHASES),$(eval $(call ir_phase_rule,$(phase))))

# For information: the run does not fail the target.
ir-dense: $(TOP)/checks/feed_dense.toml
	-$(MEASURE) $(PIN) signoff run signoff/dgm_top.toml -D feed_points=$< --only ir -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/ir_dense > $(SIGNOFF_OUT)/ir_dense.log 2>&1
	@echo "IR with the chip's M8 straps every $(CHIP_FEED_PITCH_DENSE) um, for information:"; $(call ir_drops,ir_dense)

early-pipe:
	signoff run signoff/dgm_pipe.toml --early $(call early_input,$(PIPE)) --out $(EARLY_OUT)/dgm_pipe.early

early-top:
	signoff run signoff/dgm_top.toml --early $(call early_input,$(TOP)) --out $(EARLY_OUT)/dgm_top.early

include tests/phase/phase.mk
include tests/latency/latency.mk
include tests/filter/filter.mk
include tests/pipe/pipe.mk

# Own simulation checks beside the phase check
.PHONY: checks-sim
checks-sim: latency filter pipe-bench

include ci.mk

# CHECKS OF THE PLACED LAYOUT
# Constraints of every mode, macros and supply pins, then the floorplan and scan targets. Each
# takes seconds, so they run on every call.
CHECK_MODES = func shift

build/%/checks/placed: build/%/place/place.odb FORCE
	@mkdir -p $(@D)
	@for mode in $(CHECK_MODES); do \
	  MODE=$$mode $(PNR) flow/check_placed.tcl > $(@D)/placed_$$mode.log 2>&1 \
	    || { grep -A20 '^FAULT\|^Error' $(@D)/placed_$$mode.log; exit 1; }; \
	  tail -1 $(@D)/placed_$$mode.log; \
	done
	@touch $@

build/%/checks/floorplan: build/%/place/place.odb FORCE
	@mkdir -p $(@D)
	@$(PNR) checks/floorplan.tcl > $(@D)/floorplan.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^Error' $(@D)/floorplan.log; exit $$status
	@touch $@

# NETLIST OF THE PLACED LAYOUT
%/place/place.v %/place/place.noscan.v: %/place/place.odb flow/netlist.tcl $(LAYOUT_SCRIPTS)
	STAGE=place $(call layout,flow/netlist.tcl,$(@D))

# EQUIVALENCE
# The placed and stitched partition against its RTL, in functional mode.
include tools/equiv.mk
$(eval $(call equivalence_rules,$(PIPE),dgm_pipe,$(PIPE_RTL),$(PIPE_MACROS),core_clk half_clk,place))

.PHONY: check-placed-pipe check-placed-top check-floorplan-pipe check-floorplan-top equiv-pipe
check-placed-pipe: $(PIPE)/checks/placed
check-placed-top: $(TOP)/checks/placed
check-floorplan-pipe: $(PIPE)/checks/floorplan
check-floorplan-top: $(TOP)/checks/floorplan
equiv-pipe: $(PIPE)/equiv/equivalent

# PICTURES OF THE DOCUMENTS
# The committed pictures in doc/images are made here from the placed layouts.
doc/images/dgm_top_placed.png: $(TOP)/place/place.png
	convert $< -resize 280x -colors 64 $@

doc/images/dgm_pipe_placed.png: $(PIPE)/place/place.png
	convert $< -resize 800x -colors 64 $@

.PHONY: pictures
pictures: doc/images/dgm_top_placed.png doc/images/dgm_pipe_placed.png

doc/images/dgm_pipe_routed.png: $(PIPE)/route/route.png
	convert $< -resize 800x -colors 64 $@

doc/images/dgm_pipe_congestion.png: $(PIPE)/route/congestion.png
	convert $< -resize 800x -colors 32 $@

pictures: doc/images/dgm_pipe_routed.png doc/images/dgm_pipe_congestion.png

doc/images/dgm_top_routed.png: $(TOP)/route/route.png
	convert $< -resize 400x -colors 64 $@

doc/images/dgm_top_congestion.png: $(TOP)/route/congestion.png
	convert $< -resize 400x -colors 32 $@

pictures: doc/images/dgm_top_routed.png doc/images/dgm_top_congestion.png

# SPARE MAPS
# Spare cells in red over each level's finished layout, their ties black.
spare_map = python3 flow/spare_map.py $(1)/finish/finish.def "$(SC_LEF) $(call macro_lef,$(2)) $(3)" $@ $(4)

doc/images/dgm_pipe_spares.png: $(PIPE)/finish/finish.odb flow/spare_map.py
	$(call spare_map,$(PIPE),$(PIPE_MACROS),,0.15)

doc/images/dgm_top_spares.png: $(TOP)/finish/finish.odb flow/spare_map.py
	$(call spare_map,$(TOP),$(TOP_MACROS),$(PIPE_VIEW_LEF),0.6)

pictures: doc/images/dgm_pipe_spares.png doc/images/dgm_top_spares.png

# DROP MAPS
# Static drop of each supply of the top, from the voltage files of sign-off IR runs, one map a
# run side by side: the chip's M8 straps every 21.6 um from y = 0, 5.4, 10.8 and 16.2 um (the
# sign-off phase from the whole run, the others from make ir-phases), then every 10.8 um. The
# runs can be named to draw the maps of another build (IR_RUNS_DIR).
DROP_LIMIT_PCT = 2.0
IR_RUNS_DIR ?= $(SIGNOFF_OUT)
drop_run = $(IR_RUNS_DIR)/$(if $(filter $(1),$(CHIP_FEED_SIGNOFF_PHASE)),dgm_top,ir_$(call feed_tag,$(1)))/ir
DROP_RUNS = $(foreach phase,$(CHIP_FEED_PHASES),$(call drop_run,$(phase))) $(IR_RUNS_DIR)/ir_dense/ir
TOP_DIE = 192.24 345.6
drop_map = python3 flow/drop_map.py $(1) 0.7 $(TOP_DIE) $(DROP_LIMIT_PCT) $(2) $(foreach run,$(DROP_RUNS),$(run)/$(1).voltage.csv)

doc/images/dgm_top_drop_vdd.png: $(foreach run,$(DROP_RUNS),$(run)/VDD.voltage.csv) flow/drop_map.py
	$(call drop_map,VDD,$@)

doc/images/dgm_top_drop_vss.png: $(foreach run,$(DROP_RUNS),$(run)/VSS.voltage.csv) flow/drop_map.py
	$(call drop_map,VSS,$@)

.PHONY: drop-maps
drop-maps: doc/images/dgm_top_drop_vdd.png doc/images/dgm_top_drop_vss.png

# SCAN SHIFT
include tests/scan/scan.mk

# VT SHARE AND UTILIZATION
# SLVT share of the final netlist cells, and utilization at floorplan and final.
build/%/checks/slvt: build/%/floorplan/floorplan.odb build/%/finish/finish.odb checks/slvt.tcl FORCE
	@mkdir -p $(@D)
	@$(PNR) checks/slvt.tcl > $(@D)/slvt.log 2>&1; status=$$?; \
	  grep '^FIGURE\|^PASS\|^FAIL\|^Error\|_dgm_' $(@D)/slvt.log; exit $$status
	@touch $@

.PHONY: check-slvt
check-slvt: $(PIPE)/checks/slvt $(TOP)/checks/slvt

# CLOCK TARGETS AND FLAT TIMING
# Insertion delay, skew and the skew between ratios on the final layouts, and the flat timing of
# the top in every mode, one corner a session. The top is linked with each partition from the
# partition's own netlist, and the partition's parasitics are read by instance. Until the top is
# finished, its placed netlist stands in, with wires estimated from the placement.
CHECK_CORNERS = slow fast
FLAT_MODES = func shift
PIPE_INSTANCES = $(foreach k,0 1 2 3 4 5 6 7,u_pipe$(k))
TOP_FINISHED = $(wildcard $(TOP)/finish/dgm_top.spef)
TOP_FINAL_NETLIST = $(if $(TOP_FINISHED),$(TOP)/finish/dgm_top.v,$(TOP)/place/place.v)
TOP_FINAL_SPEF = $(if $(TOP_FINISHED),$(TOP)/finish/dgm_top.spef,$(TOP)/checks/place.spef)
TOP_FINAL = $(if $(TOP_FINISHED),$(TOP)/finish/finish.odb,$(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF))
TIMING_CHECK_SCRIPTS = checks/load_timing.tcl checks/targets.tcl

pipe_timing = DESIGN=dgm_pipe MACRO_LEFS="$(call macro_lef,$(PIPE_MACROS))" MACRO_LIBS="$(call macro_lib,$(PIPE_MACROS))" \
  NETLISTS=$(PIPE)/finish/dgm_pipe.v SPEF=$(PIPE)/finish/dgm_pipe.spef
top_timing = DESIGN=dgm_top MACRO_LEFS="$(call macro_lef,$(TOP_MACROS))" MACRO_LIBS="$(call macro_lib,$(TOP_MACROS))" \
  NETLISTS="$(PIPE)/finish/dgm_pipe.v $(TOP_FINAL_NETLIST)" SPEF=$(TOP_FINAL_SPEF) \
  BLOCK_SPEFS="$(foreach instance,$(PIPE_INSTANCES),$(instance) $(PIPE)/finish/dgm_pipe.spef)"

# $(1) script, $(2) report name, $(3) design settings, $(4) modes
define timing_check
	@mkdir -p $(@D)
	@status=0; for mode in $(4); do for corner in $(CHECK_CORNERS); do \
	  name=$(2)_$${mode}_$${corner}; \
	  MODE=$$mode CORNER=$$corner REPORT=$(@D)/$$name.rpt $(3) $(PNR) $(1) > $(@D)/$$name.log 2>&1 || status=1; \
	  grep -h '^PASS\|^FAIL\|^Error' $(@D)/$$name.log || echo "FAIL $(2) $$mode $$corner: no result, see $(@D)/$$name.log"; \
	done; done; exit $$status
	@touch $@
endef

$(TOP)/checks/place.spef: $(TOP)/place/place.odb checks/estimate_parasitics.tcl
	@mkdir -p $(@D)
	DESIGN=dgm_top DATABASE=$< SPEF=$@ MACRO_LIBS="$(call macro_lib,$(TOP_MACROS))" $(PNR) checks/estimate_parasitics.tcl > $(@D)/estimate_parasitics.log 2>&1

$(PIPE)/checks/clocks: $(PIPE)/finish/finish.odb checks/clocks.tcl $(TIMING_CHECK_SCRIPTS) FORCE
	$(call timing_check,checks/clocks.tcl,clocks,$(pipe_timing),func)

$(PIPE)/checks/crossings: $(PIPE)/finish/finish.odb checks/crossings.tcl $(TIMING_CHECK_SCRIPTS) FORCE
	$(call timing_check,checks/crossings.tcl,crossings,$(pipe_timing),func)

$(TOP)/checks/clocks: $(PIPE)/finish/finish.odb $(TOP_FINAL) checks/clocks.tcl $(TIMING_CHECK_SCRIPTS) FORCE
	$(call timing_check,checks/clocks.tcl,clocks,$(top_timing),func shift)

$(TOP)/checks/crossings: $(PIPE)/finish/finish.odb $(TOP_FINAL) checks/crossings.tcl $(TIMING_CHECK_SCRIPTS) FORCE
	$(call timing_check,checks/crossings.tcl,crossings,$(top_timing),func)

$(TOP)/checks/flat: $(PIPE)/finish/finish.odb $(TOP_FINAL) checks/flat_timing.tcl $(TIMING_CHECK_SCRIPTS) FORCE
	$(call timing_check,checks/flat_timing.tcl,flat,$(top_timing),$(FLAT_MODES))

.PHONY: check-clocks-pipe check-crossings-pipe check-clocks-top check-crossings-top check-flat
check-clocks-pipe: $(PIPE)/checks/clocks
check-crossings-pipe: $(PIPE)/checks/crossings
check-clocks-top: $(TOP)/checks/clocks
check-crossings-top: $(TOP)/checks/crossings
check-flat: $(TOP)/checks/flat

# SPARE CELLS
# Count, share and reach of each level's spares on its final layout, and the map of the hand-off.
# The reach of the spare flops is taken per clock, each clock named by its root.
SPARE_CLOCKS_dgm_pipe = core=PIN:core_clk half=PIN:half_clk
SPARE_CLOCKS_dgm_top = core=u_clock_reset.u_core_top_gate.u_icg half=u_clock_reset.u_half_top_gate.u_icg \
  quarter=u_clock_reset.u_quarter_top_gate.u_icg apb=u_clock_reset.u_apb_mux.u_and_or

build/%/checks/spares: build/%/finish/finish.odb checks/spares.py FORCE
	@mkdir -p $(@D)
	@python3 checks/spares.py --def build/$*/finish/finish.def --lef $(SC_LEF) --level $* \
	  --clock $(SPARE_CLOCKS_$*) --map $(@D)/spares.tsv > $(@D)/spares.log 2>&1; status=$$?; \
	  grep -v '^NOTE' $(@D)/spares.log; exit $$status
	@touch $@

.PHONY: check-spares-pipe check-spares-top
check-spares-pipe: $(PIPE)/checks/spares
check-spares-top: $(TOP)/checks/spares

# CELL COUNTS
# Placed cells of each level's final layout by class, with hold cells apart.
build/%/finish/cells.rpt: build/%/finish/finish.odb flow/cell_report.tcl
	$(call layout,flow/cell_report.tcl,$(@D))

.PHONY: report-cells
report-cells: $(PIPE)/finish/cells.rpt $(TOP)/finish/cells.rpt
	@cat $^

# HOLD CELLS BY CLASS
# Each hold cell of a level's final layout on the path it repairs, one mode and corner a session
# (the partition alone, the top flat), then a table by class with the power of the sign-off's
# power run. The table reads the sign-off runs in SIGNOFF_OUT.
HOLD_SESSIONS = func_fast func_slow shift_fast shift_slow
hold_session = MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) REPORT=$(2) LEVEL=$(3)

$(PIPE)/checks/hold_%.tsv: $(PIPE)/finish/finish.odb checks/hold_cells.tcl $(TIMING_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(call hold_session,$*,$@,dgm_pipe) $(pipe_timing) $(PNR) checks/hold_cells.tcl > $(@D)/hold_$*.log 2>&1

$(TOP)/checks/hold_%.tsv: $(PIPE)/finish/finish.odb $(TOP_FINAL) checks/hold_cells.tcl $(TIMING_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(call hold_session,$*,$@,dgm_top) $(top_timing) $(PNR) checks/hold_cells.tcl > $(@D)/hold_$*.log 2>&1

hold_table = python3 checks/hold_table.py --level $(1) --sessions $(filter %.tsv,$^) --lef $(SC_LEF) \
  --power $(SIGNOFF_OUT)/$(1)/power/instances.tsv --report $(SIGNOFF_OUT)/$(1)/report.json \
  --cells build/$(1)/checks/hold_cells.tsv $(2) > $@.new || { cat $@.new; exit 1; }; mv $@.new $@

$(PIPE)/checks/hold_table.txt: $(foreach session,$(HOLD_SESSIONS),$(PIPE)/checks/hold_$(session).tsv) checks/hold_table.py FORCE
	$(call hold_table,dgm_pipe,)

$(TOP)/checks/hold_table.txt: $(foreach session,$(HOLD_SESSIONS),$(TOP)/checks/hold_$(session).tsv) $(PIPE)/checks/hold_table.txt \
  checks/hold_table.py FORCE
	$(call hold_table,dgm_top,--partition-table $(PIPE)/checks/hold_table.txt)

.PHONY: report-hold-cells
report-hold-cells: $(PIPE)/checks/hold_table.txt $(TOP)/checks/hold_table.txt
	@cat $^

# HOLD-CELL TARGETS
# Release 1.3 holds each level to half of its release 1.2 hold-cell area (111.6 um2 a partition,
# 1,037.0 um2 at the top), the top to half of its 13,497 hold cells, and the block, each partition
# counted eight times, to half of its 24,449. The partitions repair their pipe inputs' hold, so
# no hold cell of the top may stand on a net into a partition's pipe input. Release 1.4 forwards
# ring_clk without pad cells in both modes, and holds the top to 1,100 hold cells.
HOLD_MAX_AREA_PIPE = 55.8
HOLD_MAX_AREA_TOP = 518.5
HOLD_MAX_CELLS_TOP = 1100
HOLD_MAX_CELLS_BLOCK = 12200
HOLD_MAX_CELLS_PIPE = $(HOLD_MAX_CELLS_BLOCK)
hold_budget = python3 checks/hold_budget.py --level $(1) --def build/$(1)/finish/finish.def --lef $(SC_LEF) \
  --max-cells $(HOLD_MAX_CELLS_$(2)) --max-area $(HOLD_MAX_AREA_$(2))

$(PIPE)/checks/hold_budget: $(PIPE)/finish/finish.odb checks/hold_budget.py FORCE
	@mkdir -p $(@D)
	@$(call hold_budget,dgm_pipe,PIPE)
	@touch $@

$(TOP)/checks/hold_budget: $(TOP)/finish/finish.odb $(PIPE)/finish/finish.odb checks/hold_budget.py FORCE
	@mkdir -p $(@D)
	@$(call hold_budget,dgm_top,TOP) --partition-def $(PIPE)/finish/finish.def --partitions 8 \
	  --max-block-cells $(HOLD_MAX_CELLS_BLOCK) --no-hold-pins 'u_pipe[0-7]/pipe_(data\[[0-9]+\]|valid)' 
	@touch $@

.PHONY: check-hold-pipe check-hold-top
check-hold-pipe: $(PIPE)/checks/hold_budget
check-hold-top: $(TOP)/checks/hold_budget

# SIGN-OFF OF EVERY LEVEL
# The partition first, since the top's levels check reads its run, then the own scripts.
# Every step runs, and the target fails if any of them failed.
OWN_CHECKS = phase checks-sim check-placed-pipe check-placed-top check-floorplan-pipe check-floorplan-top \
             equiv-pipe check-clocks-pipe check-clocks-top check-crossings-pipe check-crossings-top \
             check-flat check-scan-pipe check-scan-top check-slvt check-spares-pipe check-spares-top \
             check-hold-pipe check-hold-top report-cells ir-phases

.PHONY: signoff
signoff:
	$(MAKE) -k signoff-pipe signoff-top $(OWN_CHECKS)

# HAND-OFF VIEWS
include flow/handoff.mk

# METAL-ONLY ECO
include flow/eco.mk

# FAULTS OF THE OWN CHECKS
include tests/faults/faults.mk
