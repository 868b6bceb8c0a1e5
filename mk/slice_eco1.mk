# ECO 1: saturating error counters, applied to a copy of the released sources

ECO1_BUILD := $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched.key

# Copy the released RTL and testbench, then apply the ECO's patches to the copy
$(ECO1_SRC)/patched.key: FORCE
	$(call content_key,$(wildcard rtl/*.sv tb/*.sv) $(ECO1_PATCHES),)
	@if [ ! -f $(ECO1_SRC)/applied ] || ! cmp -s $@ $(ECO1_SRC)/applied; then \
	  rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/ && \
	  for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done && cp $@ $(ECO1_SRC)/applied; \
	fi

# Synthesis of the patched copy, with the release's script and settings
ECO1_SLICE_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(SLICE_RTL))

.PHONY: eco1-synth
eco1-synth: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.key: $(ECO1_SRC)/patched.key FORCE
	$(call content_key,$(ECO1_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(ECO1_SLICE_RTL))
$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.key
	$(call synthesize,noosa_slice,$(ECO1_SLICE_RTL),$(SLICE_SDC),$@,$(ECO1_BUILD)/synth,rst_n)

# Fan-in cones of the changed registers in the patched netlist
ECO1_REGISTERS := bad_count\[* unknown_count\[*

$(ECO1_BUILD)/cones.tcl: $(ECO1_BUILD)/synth.v flow/eco/cones.tcl
	$(call layout,flow/eco/cones.tcl,$(ECO1_BUILD)/logs/cones.log,ECO_NETLIST=$< ECO_TOP=noosa_slice ECO_CONES=$@ ECO_REGISTERS="$(ECO1_REGISTERS)")
	@grep '^cones:' $(ECO1_BUILD)/logs/cones.log

# The ECO on the routed release slice, then its layout stream
ECO1_SLICE := $(ECO1_BUILD)/slice

.PHONY: eco1-slice
eco1-slice: $(ECO1_SLICE)/noosa_slice.gds

$(ECO1_SLICE)/eco.key: $(ECO1_BUILD)/cones.tcl FORCE
	@test -f $(SLICE_BUILD)/7_route.odb || { echo "eco1: no routed slice in $(SLICE_BUILD); run make route-slice first"; exit 1; }
	$(call content_key,$(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/7_route.spef $< $(SLICE_SDC) $(SLICE_FLOW)/libs.tcl flow/eco/slice.tcl,ECO_PREFIX=eco1)
$(ECO1_SLICE)/7_route.odb $(ECO1_SLICE)/7_route.def $(ECO1_SLICE)/7_route.spef &: $(ECO1_SLICE)/eco.key
	$(call layout,flow/eco/slice.tcl,$(ECO1_SLICE)/logs/eco.log,SLICE_BUILD=$(ECO1_SLICE) SLICE_SDC=$(SLICE_SDC) ECO_START=$(SLICE_BUILD)/7_route.odb ECO_START_SPEF=$(SLICE_BUILD)/7_route.spef ECO_CONES=$(ECO1_BUILD)/cones.tcl ECO_PREFIX=eco1)
	@grep '^eco:' $(ECO1_SLICE)/logs/eco.log

$(ECO1_SLICE)/noosa_slice.gds: $(ECO1_SLICE)/7_route.def $(SLICE_FLOW)/gds.py
	@echo "gds: $@, log $(ECO1_SLICE)/logs/8_gds.log"
	@klayout -zz -r $(SLICE_FLOW)/gds.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(ECO1_SLICE)/logs/8_gds.log 2>&1 || { tail -20 $(ECO1_SLICE)/logs/8_gds.log; exit 1; }

# Views of the ECO slice for the top, one corner a session, as for the released slice
.PHONY: eco1-views
eco1-views: $(ECO1_SLICE)/noosa_slice.lef $(foreach corner,ss tt ff,$(ECO1_SLICE)/noosa_slice_$(corner).lib)

# eco1_view_session: corner
define eco1_view_session
	$(call layout,$(SLICE_FLOW)/views.tcl,$(ECO1_SLICE)/logs/views_$(1).log,SLICE_BUILD=$(ECO1_SLICE) SLICE_SDC=$(SLICE_SDC) VIEW_CORNER=$(1) VIEW_LIBS="$(SLICE_VIEW_LIBS_$(1))")
	@grep '^views:' $(ECO1_SLICE)/logs/views_$(1).log
endef

$(ECO1_SLICE)/noosa_slice.lef $(ECO1_SLICE)/noosa_slice_ss.lib &: $(ECO1_SLICE)/7_route.odb $(ECO1_SLICE)/noosa_slice.gds
	$(call eco1_view_session,ss)
	@klayout -zz -r $(SLICE_FLOW)/abstract_cuts.py -rd lef_file=$(ECO1_SLICE)/noosa_slice.lef \
	  -rd gds_file=$(ECO1_SLICE)/noosa_slice.gds
	@cmp -s $(ECO1_SLICE)/noosa_slice.lef $(SLICE_BUILD)/noosa_slice.lef \
	  && echo "eco1: the ECO slice's abstract equals the released one" \
	  || { echo "eco1: the ECO slice's abstract differs from the released one"; exit 1; }

$(ECO1_SLICE)/noosa_slice_tt.lib: $(ECO1_SLICE)/7_route.odb
	$(call eco1_view_session,tt)

$(ECO1_SLICE)/noosa_slice_ff.lib: $(ECO1_SLICE)/7_route.odb
	$(call eco1_view_session,ff)

# The release 1.1 top: the released top's layout with the ECO slice's layout merged in
ECO1_TOP := $(ECO1_BUILD)/top

.PHONY: eco1-top
eco1-top: $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/6_final.def

# The top's own cells and wires stay as released, so its DEF is a copy of the released one
$(ECO1_TOP)/6_final.def: $(TOP_BUILD)/6_final.def
	@mkdir -p $(@D)
	cp $< $@.new && mv $@.new $@

$(ECO1_TOP)/6_final.gds: $(ECO1_SLICE)/noosa_slice.gds $(ECO1_SLICE)/noosa_slice.lef flow/top/gds.py
	@test -f $(TOP_BUILD)/6_final.def || { echo "eco1: no routed top in $(TOP_BUILD); run make gds-top first"; exit 1; }
	@mkdir -p $(ECO1_TOP)/logs
	@echo "gds: $@, log $(ECO1_TOP)/logs/6_gds.log"
	@klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd slice_lef=$(ECO1_SLICE)/noosa_slice.lef \
	  -rd slice_gds=$(ECO1_SLICE)/noosa_slice.gds -rd pll_lef=$(TOP_PLL_VIEWS)/noosa_pll.lef \
	  > $(ECO1_TOP)/logs/6_gds.log 2>&1 || { tail -20 $(ECO1_TOP)/logs/6_gds.log; exit 1; }
	@grep '^gds:' $(ECO1_TOP)/logs/6_gds.log

# The 1.1 top's own layout against the released top's, since the sign-off command cannot
# compare a layout with an equal start: only the slice's structures may differ
.PHONY: eco1-top-compare
eco1-top-compare: $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/6_final.def
	@cmp -s $(TOP_BUILD)/6_final.def $(ECO1_TOP)/6_final.def \
	  && echo "eco1: the 1.1 top's DEF equals the released top's: no cell added, removed or moved, no net rerouted" \
	  || { echo "eco1: FAIL, the 1.1 top's DEF differs from the released top's"; exit 1; }
	python3 scripts/compare_gds.py --released $(TOP_BUILD)/6_final.gds --new $(ECO1_TOP)/6_final.gds --block-cell noosa_slice

# Picture of the ECO slice for the record: added cells red, removed cells blue (doc/images/slice_eco1.png)
.PHONY: eco1-picture
eco1-picture: $(ECO1_SLICE)/7_route.def flow/eco/picture.py
	python3 flow/eco/picture.py --released $(SLICE_BUILD)/7_route.def --eco $(ECO1_SLICE)/7_route.def \
	  --png doc/images/slice_eco1.png
