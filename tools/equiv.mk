# EQUIVALENCE
# $(call equivalence_rules,LEVEL_FOLDER,TOP,RTL,MACROS,CLOCKS,STAGE)
# The reference is the RTL as elaborated, with the scan outputs taken off, since the RTL ties
# them low and the layout drives them from the chains. eqcheck refuses a path through a
# symbolic link and inputs in its own folder, so it runs in the real folder, inputs one below.
EQUIV_TEMPLATE = tools/equiv.yaml
EQUIV_WALL_S  ?= 900

empty :=
space := $(empty) $(empty)
comma := ,
quote_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

define equivalence_rules
$(1)/equiv/inputs/reference.v: $(3)
	@mkdir -p $$(@D)
	$$(SYNTH) ref --top $(2) $$(foreach lib,$$(call macro_lib,$(4)),--lib $$(lib)) \
	  $$(foreach macro,$(4),--blackbox $$(macro)) --remove-port scan_out \
	  --findings $$(@D)/reference.findings -o $$@ $(3) > $$(@D)/reference.log 2>&1

$(1)/equiv/inputs/netlist.v: $(1)/$(6)/$(6).noscan.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/equiv/job.yaml: $(EQUIV_TEMPLATE) $(1)/equiv/inputs/reference.v $(1)/equiv/inputs/netlist.v
	sed -e "s|@TOP@|$(2)|" -e "s|@CLOCKS@|$$(call quote_list,$(5))|" \
	  -e "s|@LIBS@|$$(call quote_list,$$(SLOW_LIB_FILES) $$(call macro_lib,$(4)))|" \
	  -e "s|@WALL@|$$(EQUIV_WALL_S)|" -e "s|@THREADS@|$$(THREADS)|" $$< > $$@

$(1)/equiv/equivalent: $(1)/equiv/job.yaml
	rm -f $$@
	cd -P $$(@D) && $$(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -m1 Verdict $$(@D)/run.log | tee $$@
endef
