# ECO 2: no receive credit in the cycle after a partner reset starts, applied to a copy of the
# release 1.1 sources and to the release 1.1 slice's routed database

ECO2_BUILD := $(BUILD)/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/patched.key

# Copy the release 1.1 RTL and testbench (the released sources with ECO 1's patches), then
# apply ECO 2's patches to the copy
$(ECO2_SRC)/patched.key: $(ECO1_SRC)/patched.key FORCE
	$(call content_key,$(wildcard rtl/*.sv tb/*.sv) $(ECO1_PATCHES) $(ECO2_PATCHES),)
	@if [ ! -f $(ECO2_SRC)/applied ] || ! cmp -s $@ $(ECO2_SRC)/applied; then \
	  rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb && mkdir -p $(ECO2_SRC) && \
	  cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO2_SRC)/ && \
	  for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done && cp $@ $(ECO2_SRC)/applied; \
	fi

# Synthesis of the patched copy, with the release's script and settings
ECO2_SLICE_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(SLICE_RTL))

.PHONY: eco2-synth
eco2-synth: $(ECO2_BUILD)/synth.v

$(ECO2_BUILD)/synth.key: $(ECO2_SRC)/patched.key FORCE
	$(call content_key,$(ECO2_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(ECO2_SLICE_RTL))
$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/synth.key
	$(call synthesize,noosa_slice,$(ECO2_SLICE_RTL),$(SLICE_SDC),$@,$(ECO2_BUILD)/synth,rst_n)

# Fan-in cone of the changed register in the patched netlist
ECO2_REGISTERS := u_qm.rx_credit\$$_*

$(ECO2_BUILD)/cones.tcl: $(ECO2_BUILD)/synth.v flow/eco/cones.tcl
	$(call layout,flow/eco/cones.tcl,$(ECO2_BUILD)/logs/cones.log,ECO_NETLIST=$< ECO_TOP=noosa_slice ECO_CONES=$@ ECO_REGISTERS="$(ECO2_REGISTERS)")
	@grep '^cones:' $(ECO2_BUILD)/logs/cones.log

# The ECO on the routed release 1.1 slice, then its layout stream
ECO2_SLICE := $(ECO2_BUILD)/slice

.PHONY: eco2-slice
eco2-slice: $(ECO2_SLICE)/noosa_slice.gds

$(ECO2_SLICE)/eco.key: $(ECO2_BUILD)/cones.tcl $(ECO1_SLICE)/7_route.odb FORCE
	$(call content_key,$(ECO1_SLICE)/7_route.odb $(ECO1_SLICE)/7_route.spef $< $(SLICE_SDC) $(SLICE_FLOW)/libs.tcl flow/eco/slice.tcl,ECO_PREFIX=eco2)
$(ECO2_SLICE)/7_route.odb $(ECO2_SLICE)/7_route.def $(ECO2_SLICE)/7_route.spef &: $(ECO2_SLICE)/eco.key
	$(call layout,flow/eco/slice.tcl,$(ECO2_SLICE)/logs/eco.log,SLICE_BUILD=$(ECO2_SLICE) SLICE_SDC=$(SLICE_SDC) ECO_START=$(ECO1_SLICE)/7_route.odb ECO_START_SPEF=$(ECO1_SLICE)/7_route.spef ECO_CONES=$(ECO2_BUILD)/cones.tcl ECO_PREFIX=eco2)
	@grep '^eco:' $(ECO2_SLICE)/logs/eco.log

$(ECO2_SLICE)/noosa_slice.gds: $(ECO2_SLICE)/7_route.def $(SLICE_FLOW)/gds.py
	@echo "gds: $@, log $(ECO2_SLICE)/logs/8_gds.log"
	@klayout -zz -r $(SLICE_FLOW)/gds.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(ECO2_SLICE)/logs/8_gds.log 2>&1 || { tail -20 $(ECO2_SLICE)/logs/8_gds.log; exit 1; }

# Views of the ECO slice for the top, one corner a session, as for the released slice
.PHONY: eco2-views
eco2-views: $(ECO2_SLICE)/noosa_slice.lef $(foreach corner,ss tt ff,$(ECO2_SLICE)/noosa_slice_$(corner).lib)

# eco2_view_session: corner
define eco2_view_session
	$(call layout,$(SLICE_FLOW)/views.tcl,$(ECO2_SLICE)/logs/views_$(1).log,SLICE_BUILD=$(ECO2_SLICE) SLICE_SDC=$(SLICE_SDC) VIEW_CORNER=$(1) VIEW_LIBS="$(SLICE_VIEW_LIBS_$(1))")
	@grep '^views:' $(ECO2_SLICE)/logs/views_$(1).log
endef

$(ECO2_SLICE)/noosa_slice.lef $(ECO2_SLICE)/noosa_slice_ss.lib &: $(ECO2_SLICE)/7_route.odb $(ECO2_SLICE)/noosa_slice.gds
	$(call eco2_view_session,ss)
	@klayout -zz -r $(SLICE_FLOW)/abstract_cuts.py -rd lef_file=$(ECO2_SLICE)/noosa_slice.lef \
	  -rd gds_file=$(ECO2_SLICE)/noosa_slice.gds
	@cmp -s $(ECO2_SLICE)/noosa_slice.lef $(SLICE_BUILD)/noosa_slice.lef \
	  && echo "eco2: the ECO slice's abstract equals the released one" \
	  || { echo "eco2: the ECO slice's abstract differs from the released one"; exit 1; }

$(ECO2_SLICE)/noosa_slice_tt.lib: $(ECO2_SLICE)/7_route.odb
	$(call eco2_view_session,tt)

$(ECO2_SLICE)/noosa_slice_ff.lib: $(ECO2_SLICE)/7_route.odb
	$(call eco2_view_session,ff)

# The release 1.2 top: the released top's layout with the ECO 2 slice's layout merged in
ECO2_TOP := $(ECO2_BUILD)/top

.PHONY: eco2-top
eco2-top: $(ECO2_TOP)/6_final.gds $(ECO2_TOP)/6_final.def

# The top's own cells and wires stay as released, so its DEF is a copy of the released one
$(ECO2_TOP)/6_final.def: $(TOP_BUILD)/6_final.def
	@mkdir -p $(@D)
	cp $< $@.new && mv $@.new $@

$(ECO2_TOP)/6_final.gds: $(ECO2_SLICE)/noosa_slice.gds $(ECO2_SLICE)/noosa_slice.lef flow/top/gds.py
	@test -f $(TOP_BUILD)/6_final.def || { echo "eco2: no routed top in $(TOP_BUILD); run make gds-top first"; exit 1; }
	@mkdir -p $(ECO2_TOP)/logs
	@echo "gds: $@, log $(ECO2_TOP)/logs/6_gds.log"
	@klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd slice_lef=$(ECO2_SLICE)/noosa_slice.lef \
	  -rd slice_gds=$(ECO2_SLICE)/noosa_slice.gds -rd pll_lef=$(TOP_PLL_VIEWS)/noosa_pll.lef \
	  > $(ECO2_TOP)/logs/6_gds.log 2>&1 || { tail -20 $(ECO2_TOP)/logs/6_gds.log; exit 1; }
	@grep '^gds:' $(ECO2_TOP)/logs/6_gds.log

# The 1.2 top's own layout against the released top's: only the slice's structures may differ
.PHONY: eco2-top-compare
eco2-top-compare: $(ECO2_TOP)/6_final.gds $(ECO2_TOP)/6_final.def
	@cmp -s $(TOP_BUILD)/6_final.def $(ECO2_TOP)/6_final.def \
	  && echo "eco2: the 1.2 top's DEF equals the released top's: no cell added, removed or moved, no net rerouted" \
	  || { echo "eco2: FAIL, the 1.2 top's DEF differs from the released top's"; exit 1; }
	python3 scripts/compare_gds.py --released $(ECO1_TOP)/6_final.gds --new $(ECO2_TOP)/6_final.gds --block-cell noosa_slice

# Picture of the ECO 2 slice for the record: added cells red, removed cells blue (doc/images/slice_eco2.png)
.PHONY: eco2-picture
eco2-picture: $(ECO2_SLICE)/7_route.def flow/eco/picture.py
	python3 flow/eco/picture.py --released $(ECO1_SLICE)/7_route.def --eco $(ECO2_SLICE)/7_route.def \
	  --png doc/images/slice_eco2.png
