# HAND-OFF VIEWS
# Everything chip integration takes, one folder a level under build/handoff, from the finished
# databases. Logs and scratch files stay in build/handoff_work, so that the manifest lists the
# delivered files alone.
# The release number is the first section of the release notes, so that the manifest can't name
# an older release than the notes describe.
RELEASE = $(shell sed -n 's/^Release \([0-9][0-9.]*\)$$/\1/p' doc/release.rst | head -n 1)
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_LEVELS = dgm_pipe dgm_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast

kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
level_folder = build/$(1)

# TOP VIEWS
# The top's LEF and Liberty are made like the partition's, one corner a session, each with the
# partition's view of that corner. The resets' bounds ignore clock latency, so their arcs come
# from a view with ideal clocks. Where the view can't be exact, the committed margins say by how
# much it is pessimistic, and the header names them.
TOP_VIEWS = $(TOP)/finish/views
TOP_VIEW_FILES = $(TOP_VIEWS)/dgm_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/dgm_top_$(corner).lib)
TOP_VIEW_MARGINS = constraints/dgm_top.view_margins.tsv
TOP_PARENT_SDC = constraints/dgm_top.parent.sdc
LATENCY_FREE_PORTS = $(shell sed -n 's/^set_max_delay .*-ignore_clock_latency -from \[get_ports \([a-z_]*\)\]$$/\1/p' constraints/dgm_top.func.sdc)

$(TOP_VIEWS)/inputs.md5: $(TOP)/finish/finish.odb $(TOP)/finish/dgm_top.max.spef $(TOP)/finish/dgm_top.min.spef \
  flow/final_views.tcl flow/view_header.py tools/view_hooks.tcl $(TOP_VIEW_MARGINS) $(LAYOUT_SCRIPTS) constraints/dgm_top.func.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(FINAL_VIEWS)/dgm_pipe_$(corner).lib) FORCE
	$(call stamp,$(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES) $(LATENCY_FREE_PORTS))

$(TOP_VIEW_FILES) &: $(TOP_VIEWS)/inputs.md5
	test -n "$(LATENCY_FREE_PORTS)"
	grep -v '^set_driving_cell' constraints/dgm_top.func.sdc > $(@D)/dgm_top.views.sdc
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) ADDITIONAL_LIBS="$(call macro_lib,$(TOP_MACROS)) $(FINAL_VIEWS)/dgm_pipe_$(corner).lib" \
	  VIEW_SPEF=$(TOP)/finish/dgm_top.$(call rc_of,$(corner)).spef IDEAL_PORTS="$(LATENCY_FREE_PORTS)" \
	  $(call layout,flow/final_views.tcl,$(@D)) && mv $(@D)/final_views.log $(@D)/views_$(corner).log && \
	  python3 flow/view_header.py --view $(@D)/dgm_top_$(corner).lib --level dgm_top --corner $(corner) \
	    --ideal $(@D)/dgm_top_$(corner).ideal.lib --ports "$(LATENCY_FREE_PORTS)" --margins $(TOP_VIEW_MARGINS) &&) true

# MACROS AND VIEWS OF EACH LEVEL
# $(1) corner
handoff_lefs_dgm_pipe = $(call macro_lef,$(PIPE_MACROS))
handoff_lefs_dgm_top = $(call macro_lef,$(TOP_MACROS)) $(PIPE_VIEW_LEF)
handoff_libs_dgm_pipe = $(call macro_lib,$(PIPE_MACROS))
handoff_libs_dgm_top = $(call macro_lib,$(TOP_MACROS)) $(FINAL_VIEWS)/dgm_pipe_$(1).lib
level_views_dgm_pipe = $(FINAL_VIEWS)
level_views_dgm_top = $(TOP_VIEWS)

# CLOCK GATE MODELS
# The kit's clock gates time CLK to GCLK only under a condition on the enables. Under the scan
# constants the timer then sees no upright clock at any register and the port budgets can't be
# resolved, so the constraints are resolved on copies of the register libraries without it.
HANDOFF_LIB = $(HANDOFF_WORK)/lib
resolve_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIB)/$(notdir $(lib)),$(lib)))

$(HANDOFF_LIB)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# $(1) level
define handoff_level_rules
$(HANDOFF)/$(1)/$(1).gds: $(call level_folder,$(1))/finish/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(call level_folder,$(1))/finish/finish.odb
	@mkdir -p $$(@D)
	cp $(call level_folder,$(1))/finish/$(1).v $$@

$(HANDOFF)/$(1)/$(1).pg.v: $(call level_folder,$(1))/finish/finish.odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	LEVEL=$(1) ADDITIONAL_LIBS="$(call handoff_libs_$(1),slow)" NETLIST=$$@ $$(call layout,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/$(1))

$(HANDOFF)/$(1)/$(1).%.spef: $(call level_folder,$(1))/finish/$(1).%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(level_views_$(1))/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(level_views_$(1))/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spares.tsv: $(call level_folder,$(1))/checks/spares
	@mkdir -p $$(@D)
	cp $(call level_folder,$(1))/checks/spares.tsv $$@

$(HANDOFF)/$(1)/$(1).crossings.%.rpt $(HANDOFF)/$(1)/$(1).crossings.%.pairs: $(call level_folder,$(1))/checks/crossings
	@mkdir -p $$(@D)
	cp $(call level_folder,$(1))/checks/crossings_func_$$*.rpt $(HANDOFF)/$(1)/$(1).crossings.$$*.rpt
	cp $(call level_folder,$(1))/checks/crossings_func_$$*.rpt.pairs $(HANDOFF)/$(1)/$(1).crossings.$$*.pairs
endef

# CONSTRAINTS
# Each mode and corner from the committed constraints, read on the finished layout with the
# hand-off parasitics, with every clock arrival that a port budget counts from written as a number.
# A second session, on the numbers, gives each bus the tree credit that the numbers lost.
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(call level_folder,$(1))/finish/finish.odb $(HANDOFF)/$(1)/$(1).$(call rc_of,$(3)).spef \
  constraints/$(1).$(2).sdc flow/handoff_sdc.tcl flow/handoff_sdc_credit.tcl checks/port_groups.tcl \
  $(call resolve_libs,$(call kit_corner,$(3))) $(call handoff_libs_$(1),$(3))
	@mkdir -p $(HANDOFF_WORK)/$(1)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(call resolve_libs,$(call kit_corner,$(3))) $(call handoff_libs_$(1),$(3))" \
	  ADDITIONAL_LEFS="$(handoff_lefs_$(1))" DEF=$(call level_folder,$(1))/finish/finish.def \
	  SPEF=$(HANDOFF)/$(1)/$(1).$(call rc_of,$(3)).spef WORK=$(HANDOFF_WORK)/$(1)/$(1).$(2).$(3) \
	  $$(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log 2>&1
	LIBS="$(call resolve_libs,$(call kit_corner,$(3))) $(call handoff_libs_$(1),$(3))" \
	  ADDITIONAL_LEFS="$(handoff_lefs_$(1))" DEF=$(call level_folder,$(1))/finish/finish.def SPEF=$(HANDOFF)/$(1)/$(1).$(call rc_of,$(3)).spef \
	  SDC=$$@ WORK=$(HANDOFF_WORK)/$(1)/$(1).$(2).$(3) $$(OPENROAD) flow/handoff_sdc_credit.tcl > $(HANDOFF_WORK)/$(1)/credit_$(2)_$(3).log 2>&1
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# PARENT CONSTRAINTS
# The lines that a parent adds when it times the top by its views.
$(HANDOFF)/dgm_top/dgm_top.parent.sdc: $(TOP_PARENT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# PHASE SIMULATION
$(HANDOFF)/dgm_top/phase_unit.log $(HANDOFF)/dgm_top/phase_top.log &: phase
	@mkdir -p $(@D)
	cp $(PHASE_DIR)/unit.log $(HANDOFF)/dgm_top/phase_unit.log
	cp $(PHASE_DIR)/top.log $(HANDOFF)/dgm_top/phase_top.log

# FILES OF EACH LEVEL
handoff_files = $(foreach name,$(1).gds $(1).v $(1).pg.v $(1).max.spef $(1).min.spef $(1).lef $(1).spares.tsv \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc)) \
  $(foreach corner,$(CHECK_CORNERS),$(1).crossings.$(corner).rpt $(1).crossings.$(corner).pairs),$(HANDOFF)/$(1)/$(name))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) \
  $(HANDOFF)/dgm_top/dgm_top.parent.sdc $(HANDOFF)/dgm_top/phase_unit.log $(HANDOFF)/dgm_top/phase_top.log

# MANIFEST
# Checksums of every file, the commit it was built from and the sign-off runs of both levels.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) flow/handoff_manifest.py FORCE
	@test -n "$(RELEASE)" || { echo "FAIL manifest: no release section heads the release notes"; exit 1; }
	python3 flow/handoff_manifest.py --handoff $(HANDOFF) --signoff $(SIGNOFF_OUT) --levels "$(HANDOFF_LEVELS)" --release $(RELEASE) > $@.new
	mv $@.new $@

.PHONY: handoff views-top handoff-check
views-top: $(TOP_VIEW_FILES)
handoff: $(HANDOFF)/MANIFEST

# NEW-USER TIMING CHECK
# A fresh timing session in a folder of its own, with the hand-off folder and the kit alone, in the
# sign-off's timer and with the same edit of the kit's clock gates as the constraints' session.
# Each level is timed by its netlist, its parasitics and the hand-off constraints, in both modes at
# every corner, the top with the partition by its Liberty view as the sign-off reads it. The worst
# slacks must be the sign-off's. A wrapper netlist then times each level by its LEF and Liberty,
# in func, and each port group must time within the view's stated margin of the routed layout: no
# worse than its own margin, or the margin of every other port, and no better than that last one.
# Each case writes its verdict line to a file of its own, and the cases run side by side.
HANDOFF_UNDER_TEST ?= $(HANDOFF)
HANDOFF_CHECK = build/handoff_check
HANDOFF_TOLERANCE = 2
HANDOFF_JOBS = 6
signoff_figure = $(shell python3 -c "import json; print(json.load(open('$(SIGNOFF_OUT)/$(1)/report.json'))['figures']['$(2)'])" 2>/dev/null)
handoff_kit = TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" MACRO_LEFS="$(call macro_lef,$(TOP_MACROS))" \
  LIBS="$(abspath $(call resolve_libs,$(call kit_corner,$(1)))) $(call macro_lib,$(TOP_MACROS))" HANDOFF=$(abspath $(HANDOFF_UNDER_TEST)) CORNER=$(1)
HANDOFF_CHECK_INPUTS = checks/handoff_timing.tcl checks/handoff_wrapper.tcl checks/port_groups.tcl checks/trace_ports.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(call resolve_libs,$(call kit_corner,$(corner))))

# $(1) level, $(2) mode, $(3) corner
define handoff_timing_rule
$(HANDOFF_CHECK)/timing_$(1)_$(2)_$(3).result: $(HANDOFF_CHECK_INPUTS)
	@cd $(HANDOFF_CHECK) && LEVEL=$(1) MODE=$(2) RC=$(call rc_of,$(3)) TOLERANCE=$(HANDOFF_TOLERANCE) REPORT=timing_$(1)_$(2)_$(3).rpt \
	  SIGNOFF_SETUP=$$(call signoff_figure,$(1),setup_slack_$(2)_$(call kit_corner,$(3))_ns) \
	  SIGNOFF_HOLD=$$(call signoff_figure,$(1),hold_slack_$(2)_$(call kit_corner,$(3))_ns) \
	  PORT_SLACKS=$(abspath $(HANDOFF_WORK))/$(1)/$(1).$(2).$(3).ports $$(call handoff_kit,$(3)) \
	  $$(OPENROAD) $(CURDIR)/checks/handoff_timing.tcl > timing_$(1)_$(2)_$(3).log 2>&1; \
	  grep -h '^PASS\|^FAIL\|^Error' timing_$(1)_$(2)_$(3).log > $$(@F) \
	    || echo "FAIL hand-off $(1) $(2) $(3): no result, see $(HANDOFF_CHECK)/timing_$(1)_$(2)_$(3).log" > $$(@F); \
	  cat $$(@F); grep -q '^PASS' $$(@F) && ! grep -q '^FAIL\|^Error' $$(@F)
endef

view_margins_dgm_pipe = $(PIPE_VIEW_MARGINS)
view_margins_dgm_top = $(TOP_VIEW_MARGINS)
parent_sdc_dgm_pipe =
parent_sdc_dgm_top = $(CURDIR)/$(TOP_PARENT_SDC)

# $(1) level, $(2) corner
define handoff_wrapper_rule
$(HANDOFF_CHECK)/wrapper_$(1)_$(2).result: $(HANDOFF_CHECK)/timing_$(1)_func_$(2).result $(view_margins_$(1)) $(TOP_PARENT_SDC)
	@cd $(HANDOFF_CHECK) && LEVEL=$(1) REPORT=wrapper_$(1)_$(2).rpt \
	  LAYOUT_PORT_SLACKS=timing_$(1)_func_$(2).rpt.ports $$(call handoff_kit,$(2)) PARENT_SDC=$(parent_sdc_$(1)) \
	  MARGINS=$(CURDIR)/$(view_margins_$(1)) $$(OPENROAD) $(CURDIR)/checks/handoff_wrapper.tcl > wrapper_$(1)_$(2).log 2>&1; \
	  grep -h '^PASS\|^FAIL\|^Error' wrapper_$(1)_$(2).log > $$(@F) \
	    || echo "FAIL wrapper $(1) $(2): no result, see $(HANDOFF_CHECK)/wrapper_$(1)_$(2).log" > $$(@F); \
	  cat $$(@F); grep -q '^PASS' $$(@F) && ! grep -q '^FAIL\|^Error' $$(@F)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_rule,$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_wrapper_rule,$(level),$(corner)))))
HANDOFF_RESULTS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/timing_$(level)_$(mode)_$(corner).result) $(HANDOFF_CHECK)/wrapper_$(level)_$(corner).result))

# Every check runs, and the target fails if any of them fails.
.PHONY: handoff-check handoff-check-cases
handoff-check-cases: $(HANDOFF_RESULTS)

handoff-check: $(if $(filter $(HANDOFF),$(HANDOFF_UNDER_TEST)),$(HANDOFF)/MANIFEST) $(HANDOFF_CHECK_INPUTS)
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	  $(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-check-cases || status=1; \
	  $(MAKE) --no-print-directory handoff-supply || status=1; \
	  echo "hand-off checks:"; cat $(HANDOFF_RESULTS) 2>/dev/null; \
	  for result in $(HANDOFF_RESULTS); do test -f $$result || { echo "FAIL $$result: not run"; status=1; }; done; \
	  exit $$status

# RELEASE
# The whole sign-off with the release bars, then the hand-off and its checks, in that order.
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff
	$(MAKE) handoff-check

# SUPPLY NETLIST
# Each level's netlist with supplies must put every supply pin, fill and taps included, on VDD or
# VSS by the pin's use in the LEF, and must equal the sign-off's netlist and the hand-off netlist
# once supply pins and physical-only cells are set aside. The top takes the partition's pins from
# the partition's hand-off LEF. The hand-off files are built first only when the own hand-off is
# under test.
supply_lefs_dgm_pipe = $(SC_LEF) $(call macro_lef,$(PIPE_MACROS))
supply_lefs_dgm_top = $(SC_LEF) $(call macro_lef,$(TOP_MACROS)) $(HANDOFF_UNDER_TEST)/dgm_pipe/dgm_pipe.lef
SUPPLY_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).pg.v $(HANDOFF)/$(level)/$(level).v) \
  $(HANDOFF)/dgm_pipe/dgm_pipe.lef

# $(1) level, $(2) netlist with supplies, $(3) report
define supply_check
  $(PIN) python3 checks/handoff_supply.py --level $(1) --netlist $(2) --lef $(supply_lefs_$(1)) \
    --reference $(SIGNOFF_OUT)/$(1)/layout/final.v --reference $(HANDOFF_UNDER_TEST)/$(1)/$(1).v > $(3) 2>&1
endef

.PHONY: handoff-supply
handoff-supply: checks/handoff_supply.py $(if $(filter $(HANDOFF),$(HANDOFF_UNDER_TEST)),$(SUPPLY_INPUTS))
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	  $(foreach level,$(HANDOFF_LEVELS),\
	    $(call supply_check,$(level),$(HANDOFF_UNDER_TEST)/$(level)/$(level).pg.v,$(HANDOFF_CHECK)/supply_$(level).rpt) || status=1; \
	    grep -h '^PASS\|^FAIL' $(HANDOFF_CHECK)/supply_$(level).rpt \
	      || { echo "FAIL supply netlist $(level): no result, see $(HANDOFF_CHECK)/supply_$(level).rpt"; status=1; };) \
	  exit $$status
