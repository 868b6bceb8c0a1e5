# Tool names and recipes

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF := $(PLATFORM_DIR)/lef

GATESYN ?= gatesyn
LAYPNR ?= laypnr -threads $(THREADS) -no_splash -exit
POPPY ?= poppy
EQCHECK ?= eqcheck

# Slow-corner Liberty: LVT, then SLVT, then the RVT flops for the instantiated clock gate,
# and the memories last, since the first file sets the time unit
ASAP7_GROUPS := AO INVBUF OA SIMPLE
ASAP7_SS_LIBS := \
  $(foreach vt,LVT SLVT,$(foreach group,$(ASAP7_GROUPS),$(firstword $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SRAM_LIBS := $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_256x32.lib
SYNTH_LIBS := $(ASAP7_SS_LIBS) $(SRAM_LIBS)

# Fast-corner Liberty for hold repair from the clock tree on; the memories have one view only
ASAP7_FF_LIBS := $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))

# Cells that synthesis and repair never pick: the platform's small cells, scan flops and
# clock gates (added on purpose only), the flop without a scan twin, latches, asynchronous
# flops and the RVT flavour
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

# content_key: write the target as the hash of the named files and words, and touch it
# only when that hash changes, so that make redoes a step only on new content
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# synthesize: top, RTL files, SDC, netlist, report folder, reset port, further words
define synthesize
	@mkdir -p $(dir $(4)) $(5)
	@echo "synthesis: $(1) into $(4), log $(5)/synth.log"
	@$(GATESYN) tools/synth.tcl top=$(1) "files=$(2)" "libs=$(SYNTH_LIBS)" sdc=$(3) out=$(4) \
	  "dont_use=$(DONT_USE)" threads=$(THREADS) reports=$(5) reset=$(6) $(7) > $(5)/synth.log 2>&1 \
	  || { tail -20 $(5)/synth.log; exit 1; }
	@grep -E 'FLOW-040|cells |worst slack' $(5)/synth.log || true
endef

# layout: stage script, log, environment (NAME=VALUE ..); the script reads its settings there
define layout
	@mkdir -p $(dir $(2))
	@echo "layout: $(1), log $(2)"
	@$(3) FLOW_HOME=$(FLOW_HOME) DONT_USE="$(DONT_USE)" SS_LIBS="$(ASAP7_SS_LIBS) $(SRAM_LIBS)" \
	  FF_LIBS="$(ASAP7_FF_LIBS) $(SRAM_LIBS)" \
	  $(LAYPNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef
