# FAULTS
# Each own check must fail on a damaged input. make fault-NAME plants a fault in a copy of the
# checkout under build/faults/NAME, whose build folder holds links to the stage files of this
# one, and runs the check there. The folders of the files that the damage writes are copied in
# whole first, so that neither the damage nor a file that make rebuilds from it (the parasitics
# and views of a damaged finish stage) writes back through a link into this build. The copy
# keeps the checkout's dates, so that no rule that reads a script directly finds its linked
# result older than the script. The sign-off faults run the same damage
# targets in a full copy of the project.
FAULT_DIR = build/faults
FAULT_STAGES = synth floorplan scan pdn place cts route finish
# Small results that a check's make may write again in any copy: copied, never linked.
FAULT_OWN_COPIES = build/dgm_pipe/finish/views build/dgm_top/finish/views \
  build/dgm_pipe/finish/dgm_pipe.max.spef build/dgm_pipe/finish/dgm_pipe.min.spef

# $(1) fault, $(2) files that the damage writes, $(3) check target, $(4) line the check prints
define fault_rule
.PHONY: fault-$(1)
fault-$(1):
	@rm -rf $(FAULT_DIR)/$(1)
	@mkdir -p $(FAULT_DIR)/$(1)
	@git ls-files -z --cached --others --exclude-standard | xargs -0 cp --preserve=timestamps --parents -t $(FAULT_DIR)/$(1)
	@for level in dgm_pipe dgm_top; do for stage in $(FAULT_STAGES); do \
	  if [ -d build/$$$$level/$$$$stage ]; then \
	    mkdir -p $(FAULT_DIR)/$(1)/build/$$$$level && cp -rs $$$$(realpath build/$$$$level/$$$$stage) $(FAULT_DIR)/$(1)/build/$$$$level/; \
	  fi; done; done
	@cd $(FAULT_DIR)/$(1) && for dir in $$$$(for file in $(2); do dirname $$$$file; done | sort -u) $(FAULT_OWN_COPIES); do \
	  if [ -e $(CURDIR)/$$$$dir ]; then rm -rf $$$$dir && cp -rp "$$$$(realpath $(CURDIR)/$$$$dir)" $$$$dir; fi; done
	@$$(MAKE) --no-print-directory -C $(FAULT_DIR)/$(1) fault-damage-$(1)
	@if $$(MAKE) --no-print-directory -C $(FAULT_DIR)/$(1) $(3) > $(FAULT_DIR)/$(1)/check.log 2>&1; then \
	  echo "FAIL fault $(1): $(3) passed on the damaged input"; exit 1; fi
	@grep -F '$(4)' $(FAULT_DIR)/$(1)/check.log || { echo "FAIL fault $(1): $(3) failed without '$(4)', see $(FAULT_DIR)/$(1)/check.log"; exit 1; }
	@echo "PASS fault $(1): $(3) fails on the damaged input"

FAULTS += fault-$(1)
endef

# DAMAGE
# Each target runs in the root of a copy and writes only the files that its fault names.
FAULT_LOG = build/fault-damage.log
damage = $(PNR) tests/faults/$(1) > $(FAULT_LOG) 2>&1 || { tail -n 20 $(FAULT_LOG); exit 1; }

PIPE_FINISH_FILES = build/dgm_pipe/finish/finish.odb build/dgm_pipe/finish/finish.def
PIPE_PLACE_FILES = build/dgm_pipe/place/place.odb build/dgm_pipe/place/place.def
PIPE_NETLIST = build/dgm_pipe/finish/dgm_pipe.v

fault-damage-%: export LEVEL = dgm_pipe
fault-damage-%: export ADDITIONAL_LIBS = $(call macro_lib,$(PIPE_MACROS))

# Clock insertion, skew and crossing skew: a half_clk leaf of the partition behind seven delay buffers
.PHONY: fault-damage-clock-branch fault-damage-crossing-branch
fault-damage-clock-branch fault-damage-crossing-branch:
	$(call damage,clock_branch.tcl)
	grep 'sinks behind' $(FAULT_LOG)

$(eval $(call fault_rule,clock-branch,$(PIPE_FINISH_FILES) $(PIPE_NETLIST),check-clocks-pipe,FAIL clocks dgm_pipe))
$(eval $(call fault_rule,crossing-branch,$(PIPE_FINISH_FILES) $(PIPE_NETLIST),check-crossings-pipe,FAIL crossings dgm_pipe))

# The same at the top: the fourth partition's core clock pin behind seven delay buffers
TOP_FINISH_FILES = build/dgm_top/finish/finish.odb build/dgm_top/finish/finish.def build/dgm_top/finish/dgm_top.v
TOP_DAMAGE = fault-damage-partition-clock fault-damage-partition-crossing fault-damage-partition-late fault-damage-partition-moved

$(TOP_DAMAGE): export LEVEL = dgm_top
$(TOP_DAMAGE): export ADDITIONAL_LIBS = $(call macro_lib,$(TOP_MACROS)) $(PIPE_VIEW_LIB)

.PHONY: $(TOP_DAMAGE)
fault-damage-partition-clock fault-damage-partition-crossing fault-damage-partition-late:
	$(call damage,partition_clock.tcl)
	grep 'behind' $(FAULT_LOG)

$(eval $(call fault_rule,partition-clock,$(TOP_FINISH_FILES),check-clocks-top,FAIL clocks dgm_top))
$(eval $(call fault_rule,partition-late,$(TOP_FINISH_FILES),check-clocks-top,pipe input registers after the))
$(eval $(call fault_rule,partition-crossing,$(TOP_FINISH_FILES),check-crossings-top,FAIL crossings dgm_top))

# SLVT share: the partition's logic cells on SLVT
.PHONY: fault-damage-slvt-share
fault-damage-slvt-share:
	$(call damage,slvt_swap.tcl)
	grep 'swapped to SLVT' $(FAULT_LOG)

$(eval $(call fault_rule,slvt-share,$(PIPE_FINISH_FILES),$(PIPE)/checks/slvt,FAIL dgm_pipe: SLVT share))

# Floorplan targets: a queue SRAM turned, the cell area at floorplan raised, a scan chain cut
.PHONY: fault-damage-sram-turned fault-damage-floorplan-area fault-damage-chain-open
fault-damage-sram-turned:
	$(call damage,sram_turn.tcl)
	grep 'turned to' $(FAULT_LOG)

fault-damage-floorplan-area:
	sed -i 's/ INVx1_ASAP7_75t_L / INVx3_ASAP7_75t_L /' build/dgm_pipe/floorplan/floorplan.def

fault-damage-chain-open:
	$(call damage,scan_break.tcl)
	grep 'taken off net' $(FAULT_LOG)

$(eval $(call fault_rule,sram-turned,$(PIPE_PLACE_FILES),check-floorplan-pipe,FAIL orientation_u_queue.u_sram_high.u_ram))
$(eval $(call fault_rule,floorplan-area,build/dgm_pipe/floorplan/floorplan.def,check-floorplan-pipe,FAIL utilization))
$(eval $(call fault_rule,chain-open,$(PIPE_PLACE_FILES),check-floorplan-pipe,FAIL scan_chain_))

# The top's floorplan: a partition moved off its step
fault-damage-partition-moved:
	$(call damage,partition_move.tcl)
	grep 'moved to' $(FAULT_LOG)

$(eval $(call fault_rule,partition-moved,build/dgm_top/place/place.odb build/dgm_top/place/place.def,check-floorplan-top,FAIL partition_u_pipe3))

# Placed layout: one supply pin open
.PHONY: fault-damage-supply-open
fault-damage-supply-open:
	$(call damage,supply_open.tcl)
	grep 'taken off its net' $(FAULT_LOG)

$(eval $(call fault_rule,supply-open,$(PIPE_PLACE_FILES),check-placed-pipe,FAULT: supply pin))

# Feed points: one point of the committed file moved
.PHONY: fault-damage-feed-point
fault-damage-feed-point:
	tclsh tests/faults/feed_point.tcl $(FEED_POINTS)

$(eval $(call fault_rule,feed-point,,check-feed-points,FAIL $(FEED_POINTS) differs))

# Scan shift: one flop's scan enable tied low, and one scan input tied low
SCAN_FAULT_FLOP = u_cache.entry_key[0][0]$$_DFFE_PP_

.PHONY: fault-damage-scan-enable fault-damage-scan-link
fault-damage-scan-enable:
	tclsh tests/faults/scan_netlist.tcl $(PIPE_NETLIST) '\$(SCAN_FAULT_FLOP)' SE

fault-damage-scan-link:
	tclsh tests/faults/scan_netlist.tcl $(PIPE_NETLIST) '\$(SCAN_FAULT_FLOP)' SI

$(eval $(call fault_rule,scan-enable,$(PIPE_NETLIST),check-scan-pipe,SCAN FAIL))
$(eval $(call fault_rule,scan-link,$(PIPE_NETLIST),check-scan-pipe,SCAN FAIL dgm_pipe chain))

# Simulation checks: patches to a copy of the RTL
.PHONY: fault-damage-phase-edge fault-damage-filter-bypass fault-damage-latency-stages fault-damage-pipe-digest
fault-damage-phase-edge:
	patch -p1 < tests/faults/phase_half_edge.patch

fault-damage-filter-bypass:
	patch -p1 < tests/faults/filter_bypass.patch

fault-damage-latency-stages:
	patch -p1 < tests/faults/latency_stages.patch

fault-damage-pipe-digest:
	patch -p1 < tests/faults/pipe_digest_fill.patch

$(eval $(call fault_rule,phase-edge,,phase,PHASE FAIL))
$(eval $(call fault_rule,filter-bypass,,filter,FILTER FAIL))
$(eval $(call fault_rule,latency-stages,,latency,LATENCY FAIL))
$(eval $(call fault_rule,pipe-digest,,pipe-bench,PIPE FAIL))

# Hold-cell targets: 400 logic cells of the partition and 7,000 of the top named as hold cells
.PHONY: fault-damage-hold-area fault-damage-hold-count
fault-damage-hold-area:
	python3 tests/faults/hold_damage.py build/dgm_pipe/finish/finish.def 400

fault-damage-hold-count:
	python3 tests/faults/hold_damage.py build/dgm_top/finish/finish.def 7000

$(eval $(call fault_rule,hold-area,$(PIPE_FINISH_FILES),check-hold-pipe,FAIL hold cells dgm_pipe))
$(eval $(call fault_rule,hold-count,$(TOP_FINISH_FILES),check-hold-top,FAIL hold cells dgm_top))

# Flat timing: the partition's HB4xp67 delay cells, the pipe inputs' port buffers among them, made
# plain buffers in the netlist that flat timing links
.PHONY: fault-damage-flat-hold
fault-damage-flat-hold:
	sed -i 's/^ HB4xp67_ASAP7_75t_L / BUFx2_ASAP7_75t_L /' $(PIPE_NETLIST)
	grep -c '^ BUFx2_ASAP7_75t_L ' $(PIPE_NETLIST)

$(eval $(call fault_rule,flat-hold,$(PIPE_NETLIST),check-flat,FAIL flat dgm_top))

.PHONY: faults
faults: $(FAULTS)

# HAND-OFF SUPPLY NETLIST
# One flop in a copy of the top's netlist with supplies: its VDD connection dropped from the list,
# its VSS connection left empty, its VDD pin on VSS, the flop deleted, its master unknown, or a
# line in front of it that the reader does not take. These run on the hand-off under test and the
# sign-off's netlists, outside make faults.
SUPPLY_FAULT_DIR = $(FAULT_DIR)/pg
SUPPLY_FAULT_CELL = \pipe_epoch[0][0]$$_DFF_P_

# $(1) damage, $(2) line the check prints
define supply_fault_rule
.PHONY: fault-pg-$(1)
fault-pg-$(1): checks/handoff_supply.py tests/faults/supply_netlist.py
	@mkdir -p $(SUPPLY_FAULT_DIR)
	@cp $$(HANDOFF_UNDER_TEST)/dgm_top/dgm_top.pg.v $(SUPPLY_FAULT_DIR)/$(1).pg.v
	@python3 tests/faults/supply_netlist.py $(SUPPLY_FAULT_DIR)/$(1).pg.v '$$(SUPPLY_FAULT_CELL)' $(1)
	@if $$(call supply_check,dgm_top,$(SUPPLY_FAULT_DIR)/$(1).pg.v,$(SUPPLY_FAULT_DIR)/$(1).rpt); then \
	  echo "FAIL fault pg-$(1): handoff-supply passed on the damaged input"; exit 1; fi
	@grep -F '$(2)' $(SUPPLY_FAULT_DIR)/$(1).rpt \
	  || { echo "FAIL fault pg-$(1): handoff-supply failed without '$(2)', see $(SUPPLY_FAULT_DIR)/$(1).rpt"; exit 1; }
	@echo "PASS fault pg-$(1): handoff-supply fails on the damaged input"

SUPPLY_FAULTS += fault-pg-$(1)
endef

$(eval $(call supply_fault_rule,open,is not in the connection list))
$(eval $(call supply_fault_rule,unconnected,is left unconnected))
$(eval $(call supply_fault_rule,tied,is on VSS))
$(eval $(call supply_fault_rule,deleted,of the reference is missing))
$(eval $(call supply_fault_rule,renamed,which no LEF holds))
$(eval $(call supply_fault_rule,stray,FAULT: read:))

.PHONY: handoff-supply-faults
handoff-supply-faults: $(SUPPLY_FAULTS)

# HAND-OFF WRAPPER
# The top's views timed in the wrapper at the slow corner, with the parent's ring uncertainty left
# out (ring_credit then reads optimistic), with the parent's bound on apb_presetn into the core
# clock left out (apb_presetn then reads optimistic by about 4 ns), with the ring ports' margins
# left out or lowered to 20 ps (the ring groups then read pessimistic beyond their margin), or with
# a margin for a port that the view does not have. These take the routed top's port slacks from the last handoff-check, outside
# make faults.
WRAPPER_FAULT_DIR = $(FAULT_DIR)/wrapper

# $(1) damage, $(2) parent constraints, $(3) margins, $(4) word of the report
define wrapper_fault_rule
.PHONY: fault-wrapper-$(1)
fault-wrapper-$(1): checks/handoff_wrapper.tcl $(TOP_PARENT_SDC) $(TOP_VIEW_MARGINS)
	@mkdir -p $(WRAPPER_FAULT_DIR)/$(1)
	@test -f $(HANDOFF_CHECK)/timing_dgm_top_func_slow.rpt.ports || { echo "FAIL fault wrapper-$(1): run make handoff-check first"; exit 1; }
	@$(2)
	@$(3)
	@if cd $(WRAPPER_FAULT_DIR)/$(1) && LEVEL=dgm_top REPORT=wrapper.rpt \
	    LAYOUT_PORT_SLACKS=$(abspath $(HANDOFF_CHECK))/timing_dgm_top_func_slow.rpt.ports $(call handoff_kit,slow) \
	    PARENT_SDC=parent.sdc MARGINS=margins.tsv $(OPENROAD) $(CURDIR)/checks/handoff_wrapper.tcl > wrapper.log 2>&1; then \
	  echo "FAIL fault wrapper-$(1): the wrapper check passed on the damaged input"; exit 1; fi
	@grep -q '$(4)' $(WRAPPER_FAULT_DIR)/$(1)/wrapper.rpt \
	  || { echo "FAIL fault wrapper-$(1): the wrapper check failed without '$(4)', see $(WRAPPER_FAULT_DIR)/$(1)"; exit 1; }
	@echo "PASS fault wrapper-$(1): the wrapper check fails on the damaged input"

WRAPPER_FAULTS += fault-wrapper-$(1)
endef

$(eval $(call wrapper_fault_rule,uncertainty,grep -v 'uncertainty -setup 110 -from' $(TOP_PARENT_SDC) > $(WRAPPER_FAULT_DIR)/uncertainty/parent.sdc,\
  cp $(TOP_VIEW_MARGINS) $(WRAPPER_FAULT_DIR)/uncertainty/margins.tsv,OPTIMISTIC))
$(eval $(call wrapper_fault_rule,reset,grep -v 'apb_presetn_source -to' $(TOP_PARENT_SDC) > $(WRAPPER_FAULT_DIR)/reset/parent.sdc,\
  cp $(TOP_VIEW_MARGINS) $(WRAPPER_FAULT_DIR)/reset/margins.tsv,apb_presetn .*OPTIMISTIC))
$(eval $(call wrapper_fault_rule,margins,cp $(TOP_PARENT_SDC) $(WRAPPER_FAULT_DIR)/margins/parent.sdc,\
  grep -v '^ring_' $(TOP_VIEW_MARGINS) > $(WRAPPER_FAULT_DIR)/margins/margins.tsv,PESSIMISTIC beyond))
$(eval $(call wrapper_fault_rule,lowered,cp $(TOP_PARENT_SDC) $(WRAPPER_FAULT_DIR)/lowered/parent.sdc,\
  awk -F '\t' -v OFS='\t' '/^ring_/ {$$$$3 = 20} {print}' $(TOP_VIEW_MARGINS) > $(WRAPPER_FAULT_DIR)/lowered/margins.tsv,PESSIMISTIC beyond 20 ps))
$(eval $(call wrapper_fault_rule,stale,cp $(TOP_PARENT_SDC) $(WRAPPER_FAULT_DIR)/stale/parent.sdc,\
  { cat $(TOP_VIEW_MARGINS); printf 'head_pop\tinput\t15\tnot a port of the top\n'; } > $(WRAPPER_FAULT_DIR)/stale/margins.tsv,names no port group))

.PHONY: handoff-wrapper-faults
handoff-wrapper-faults: $(WRAPPER_FAULTS)

# Spare cells: no XOR or XNOR spare in any cluster, the spares of the two south-west clusters gone, and
# one spare's input on a logic net
.PHONY: fault-damage-spare-class fault-damage-spare-reach fault-damage-spare-untied
fault-damage-spare-class:
	python3 tests/faults/spare_damage.py class build/dgm_pipe/finish/finish.def

fault-damage-spare-reach:
	python3 tests/faults/spare_damage.py reach build/dgm_pipe/finish/finish.def 0,1

fault-damage-spare-untied:
	python3 tests/faults/spare_damage.py untied build/dgm_pipe/finish/finish.def

$(eval $(call fault_rule,spare-class,$(PIPE_FINISH_FILES),$(PIPE)/checks/spares,FAIL dgm_pipe spares: no spare of class xor))
$(eval $(call fault_rule,spare-reach,$(PIPE_FINISH_FILES),$(PIPE)/checks/spares,more than 20.0 um from a complete cluster))
$(eval $(call fault_rule,spare-untied,$(PIPE_FINISH_FILES),$(PIPE)/checks/spares,spares are not tied and open))

# Spare flops of the top: all quarter-clock spare flops but one on the core tree, and one spare
# flop's clock pin on a logic net
.PHONY: fault-damage-spare-clock fault-damage-spare-trace
fault-damage-spare-clock:
	python3 tests/faults/spare_damage.py clock build/dgm_top/finish/finish.def \
	  quarter=u_clock_reset.u_quarter_top_gate.u_icg $(SC_LEF)

fault-damage-spare-trace:
	python3 tests/faults/spare_damage.py trace build/dgm_top/finish/finish.def

$(eval $(call fault_rule,spare-clock,$(TOP_FINISH_FILES),$(TOP)/checks/spares,registers of clock quarter lie more than 20.0 um))
$(eval $(call fault_rule,spare-trace,$(TOP_FINISH_FILES),$(TOP)/checks/spares,spare flops reach none of the clocks named))

SPARE_FAULTS = fault-spare-class fault-spare-reach fault-spare-untied fault-spare-clock fault-spare-trace
.PHONY: spare-faults
spare-faults: $(SPARE_FAULTS)
faults: $(SPARE_FAULTS)
