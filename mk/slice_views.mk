# Slice views for the top: abstract LEF and one Liberty model per corner

SLICE_VIEWS_KEY := $(SLICE_BUILD)/views.key
SLICE_VIEW_LIBS_ss := $(ASAP7_SS_LIBS) $(SRAM_LIBS)
SLICE_VIEW_LIBS_tt := $(subst _SS_,_TT_,$(ASAP7_SS_LIBS)) $(SRAM_LIBS)
SLICE_VIEW_LIBS_ff := $(ASAP7_FF_LIBS) $(SRAM_LIBS)

.PHONY: views-slice
views-slice: $(SLICE_BUILD)/noosa_slice.lef $(foreach corner,ss tt ff,$(SLICE_BUILD)/noosa_slice_$(corner).lib)

# The routed slice is read by content only: as a prerequisite it would start the slice's flow
# from every top target. Route the slice first (make route-slice).
$(SLICE_VIEWS_KEY): FORCE
	@test -f $(SLICE_BUILD)/7_route.odb -a -f $(SLICE_BUILD)/7_route.spef \
	  || { echo "views: no routed slice in $(SLICE_BUILD); run make route-slice first"; exit 1; }
	$(call content_key,$(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/7_route.spef $(SLICE_SDC) $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/abstract_cuts.py mk/slice_views.mk,)

# view_session: corner; each corner is written in a session of its own
define view_session
	$(call layout,$(SLICE_FLOW)/views.tcl,$(SLICE_BUILD)/logs/views_$(1).log,SLICE_BUILD=$(SLICE_BUILD) SLICE_SDC=$(SLICE_SDC) VIEW_CORNER=$(1) VIEW_LIBS="$(SLICE_VIEW_LIBS_$(1))")
	@grep '^views:' $(SLICE_BUILD)/logs/views_$(1).log
endef

$(SLICE_BUILD)/noosa_slice.lef $(SLICE_BUILD)/noosa_slice_ss.lib: THREADS = $(TOP_THREADS)
# The abstract then takes the via cuts along its pin edges from the slice's layout, which is
# made from the same routed database
$(SLICE_BUILD)/noosa_slice.lef $(SLICE_BUILD)/noosa_slice_ss.lib &: $(SLICE_VIEWS_KEY) | $(SLICE_BUILD)/noosa_slice.gds
	$(call view_session,ss)
	@klayout -zz -r $(SLICE_FLOW)/abstract_cuts.py -rd lef_file=$(SLICE_BUILD)/noosa_slice.lef \
	  -rd gds_file=$(SLICE_BUILD)/noosa_slice.gds

$(SLICE_BUILD)/noosa_slice_tt.lib: THREADS = $(TOP_THREADS)
$(SLICE_BUILD)/noosa_slice_tt.lib: $(SLICE_VIEWS_KEY)
	$(call view_session,tt)

$(SLICE_BUILD)/noosa_slice_ff.lib: THREADS = $(TOP_THREADS)
$(SLICE_BUILD)/noosa_slice_ff.lib: $(SLICE_VIEWS_KEY)
	$(call view_session,ff)
