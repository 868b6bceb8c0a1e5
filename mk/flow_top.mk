# Top flow: synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS

include flow/top/config.mk

TOP_BUILD := $(BUILD)/top
TOP_KEYS := $(TOP_BUILD)/keys
TOP_NETLIST := $(TOP_BUILD)/synth/noosa_top.v
TOP_TIMING_VIEWS := $(TOP_SLICE_VIEWS)/noosa_slice_ss.lib $(TOP_PLL_VIEWS)/noosa_pll_ss.lib
TOP_FAST_VIEWS := $(TOP_SLICE_VIEWS)/noosa_slice_ff.lib $(TOP_PLL_VIEWS)/noosa_pll_ff.lib
TOP_VIEW_FILES := $(TOP_SLICE_VIEWS)/noosa_slice.lef $(TOP_PLL_VIEWS)/noosa_pll.lef $(TOP_TIMING_VIEWS)

# The top needs the asynchronous-clear flops of its synchronizers
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))

TOP_STAGE_DB := $(foreach stage,2_floorplan 3_pdn 3_scan 4_place 4_cts 4_repair 4_hold 5_route 5_shift 6_final,$(TOP_BUILD)/$(stage).odb)

.PHONY: synth-top floorplan-top pdn-top scan-top place-top cts-top route-top final-top gds-top FORCE
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
scan-top: $(TOP_BUILD)/3_scan.odb
place-top: $(TOP_BUILD)/4_place.odb
cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_route.odb
final-top: $(TOP_BUILD)/6_final.odb
gds-top: $(TOP_BUILD)/6_final.gds
FORCE:

# Planned slice abstract
# The placed slice is read by content only: as a prerequisite it would start the slice's flow.
$(TOP_KEYS)/planned: FORCE
	$(call content_key,flow/top/planned_slice.py $(wildcard $(SLICE_PLACED)),$(SLICE_PLACED))
$(TOP_PLANNED)/noosa_slice.lef $(TOP_PLANNED)/noosa_slice_ss.lib $(TOP_PLANNED)/noosa_slice_tt.lib \
  $(TOP_PLANNED)/noosa_slice_ff.lib &: $(TOP_KEYS)/planned
	python3 flow/top/planned_slice.py $(TOP_PLANNED) $(wildcard $(SLICE_PLACED))

# Content keys: a stage reruns only when its own inputs change
$(TOP_KEYS)/synth: FORCE | $(TOP_VIEW_FILES)
	$(call content_key,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_TIMING_VIEWS),$(ASAP7_SS_LIBS) $(TOP_DONT_USE))
$(TOP_KEYS)/floorplan: FORCE | $(TOP_VIEW_FILES)
	$(call content_key,flow/top/libs.tcl flow/top/floorplan.tcl $(TOP_SDC) $(TOP_VIEW_FILES),$(TOP_SLICE_VIEWS))
$(TOP_KEYS)/pdn: FORCE
	$(call content_key,flow/top/libs.tcl flow/top/pdn.tcl,)
$(TOP_KEYS)/scan: FORCE
	$(call content_key,flow/top/libs.tcl flow/top/scan.tcl,)
$(TOP_KEYS)/place: FORCE
	$(call content_key,flow/top/libs.tcl flow/top/place.tcl $(TOP_SDC),)
$(TOP_KEYS)/cts: FORCE | $(TOP_FAST_VIEWS)
	$(call content_key,flow/top/libs.tcl flow/top/cts.tcl $(TOP_SDC) $(TOP_FAST_VIEWS),)
$(TOP_KEYS)/repair: FORCE
	$(call content_key,flow/top/libs.tcl flow/top/cts_repair.tcl $(TOP_SDC),)
$(TOP_KEYS)/hold: FORCE
	$(call content_key,flow/top/libs.tcl flow/top/shift_hold.tcl $(TOP_SDC),)
$(TOP_KEYS)/route: FORCE
	$(call content_key,flow/top/libs.tcl flow/top/route.tcl $(TOP_SDC),)
$(TOP_KEYS)/shift: FORCE
	$(call content_key,flow/top/libs.tcl flow/top/shift_eco.tcl $(TOP_SDC),)
# The typical view is for sign-off alone
$(TOP_KEYS)/final: FORCE | $(TOP_SLICE_VIEWS)/noosa_slice_tt.lib
	$(call content_key,flow/top/libs.tcl flow/top/final.tcl $(TOP_SDC),)

# Synthesis, with the slices and the PLL by their Liberty views
$(TOP_NETLIST): private SYNTH_LIBS = $(ASAP7_SS_LIBS) $(TOP_TIMING_VIEWS)
$(TOP_NETLIST): private DONT_USE = $(TOP_DONT_USE)
$(TOP_NETLIST): private THREADS = $(TOP_THREADS)
$(TOP_NETLIST): $(TOP_KEYS)/synth
	$(call synthesize,noosa_top,$(TOP_RTL),$(TOP_SDC),$@,$(TOP_BUILD)/synth,)

# Layout stages, each from the one before
$(TOP_STAGE_DB) report-top: private THREADS = $(TOP_THREADS)
$(TOP_STAGE_DB) report-top: private DONT_USE = $(TOP_DONT_USE)
$(TOP_STAGE_DB) report-top: export TOP_BUILD := $(TOP_BUILD)
$(TOP_STAGE_DB) report-top: export TOP_NETLIST := $(TOP_NETLIST)
$(TOP_STAGE_DB) report-top: export TOP_SDC := $(TOP_SDC)
$(TOP_STAGE_DB) report-top: export TOP_SLICE_VIEWS := $(TOP_SLICE_VIEWS)
$(TOP_STAGE_DB) report-top: export TOP_PLL_VIEWS := $(TOP_PLL_VIEWS)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_KEYS)/floorplan
	$(call layout,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_KEYS)/pdn
	$(call layout,flow/top/pdn.tcl,$(TOP_BUILD)/logs/3_pdn.log)

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_KEYS)/scan
	$(call layout,flow/top/scan.tcl,$(TOP_BUILD)/logs/3_scan.log)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_scan.odb $(TOP_KEYS)/place
	$(call layout,flow/top/place.tcl,$(TOP_BUILD)/logs/4_place.log)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_place.odb $(TOP_KEYS)/cts
	$(call layout,flow/top/cts.tcl,$(TOP_BUILD)/logs/4_cts.log)

$(TOP_BUILD)/4_repair.odb: $(TOP_BUILD)/4_cts.odb $(TOP_KEYS)/repair
	$(call layout,flow/top/cts_repair.tcl,$(TOP_BUILD)/logs/4_repair.log)

$(TOP_BUILD)/4_hold.odb: $(TOP_BUILD)/4_repair.odb $(TOP_KEYS)/hold
	$(call layout,flow/top/shift_hold.tcl,$(TOP_BUILD)/logs/4_hold.log)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/4_hold.odb $(TOP_KEYS)/route
	$(call layout,flow/top/route.tcl,$(TOP_BUILD)/logs/5_route.log)

$(TOP_BUILD)/5_shift.odb: $(TOP_BUILD)/5_route.odb $(TOP_KEYS)/shift
	$(call layout,flow/top/shift_eco.tcl,$(TOP_BUILD)/logs/5_shift.log)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_shift.odb $(TOP_KEYS)/final
	$(call layout,flow/top/final.tcl,$(TOP_BUILD)/logs/6_final.log)

# Layout stream: the final DEF with the cells' and the slices' own layouts
# The slice's GDS is read by content only, like its database.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb flow/top/gds.py
	@test -f $(TOP_SLICE_VIEWS)/noosa_slice.gds || { echo "gds: no $(TOP_SLICE_VIEWS)/noosa_slice.gds; run make gds-slice first"; exit 1; }
	@echo "gds: $@, log $(TOP_BUILD)/logs/6_gds.log"
	@klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd slice_lef=$(TOP_SLICE_VIEWS)/noosa_slice.lef \
	  -rd slice_gds=$(TOP_SLICE_VIEWS)/noosa_slice.gds -rd pll_lef=$(TOP_PLL_VIEWS)/noosa_pll.lef \
	  > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	@grep '^gds:' $(TOP_BUILD)/logs/6_gds.log

# Clock and timing summary of a stage, by default the final one
.PHONY: report-top
REPORT_STAGE ?= 6_final
report-top: $(TOP_BUILD)/$(REPORT_STAGE).odb
	$(call layout,flow/top/report.tcl,$(TOP_BUILD)/logs/report_$(REPORT_STAGE)_func.log,REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=func)
	$(call layout,flow/top/report.tcl,$(TOP_BUILD)/logs/report_$(REPORT_STAGE)_shift.log,REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=shift)
	@cat $(TOP_BUILD)/reports/$(REPORT_STAGE)_func_summary.txt $(TOP_BUILD)/reports/$(REPORT_STAGE)_shift_summary.txt

# PLL keep-out: on the placed top, and on the test cases (the bad one must fail)
KEEPOUT_LEFS := $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLL_VIEWS)/noosa_pll.lef $(TOP_SLICE_VIEWS)/noosa_slice.lef

.PHONY: keepout-top keepout-final-top keepout-test
keepout-top: $(TOP_BUILD)/4_place.odb
	set -o pipefail; python3 scripts/check_keepout.py $(TOP_BUILD)/4_place.def $(KEEPOUT_LEFS) | tee $(TOP_BUILD)/reports/keepout.txt

keepout-final-top: $(TOP_BUILD)/6_final.odb
	set -o pipefail; python3 scripts/check_keepout.py $(TOP_BUILD)/6_final.def $(KEEPOUT_LEFS) | tee $(TOP_BUILD)/reports/keepout_final.txt

# The test cases hold the PLL and one cell alone, so they need no slice views
KEEPOUT_TEST_LEFS := $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLL_VIEWS)/noosa_pll.lef

keepout-test:
	python3 scripts/check_keepout.py tests/cases/keepout_good.def $(KEEPOUT_TEST_LEFS)
	python3 scripts/check_keepout.py tests/cases/keepout_bad.def $(KEEPOUT_TEST_LEFS); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "keepout-test: the bad case gave $$status, not 1"; exit 1; fi
	@echo "keepout-test: the bad case failed as it must"

# Bump feed points of the sign-off configuration, from the power grid
.PHONY: bumps-top
bumps-top: $(TOP_BUILD)/3_pdn.odb
	python3 flow/top/bumps.py $(TOP_BUILD)/3_pdn.def signoff/top.toml

# Pictures of the placed and the routed top
.PHONY: picture-top picture-top-routed
picture-top: $(TOP_BUILD)/4_place.odb
	TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_PLL_VIEWS=$(TOP_PLL_VIEWS) TOP_DEF=$(TOP_BUILD)/4_place.def \
	  TOP_IMAGE=doc/images/top_placed.png TOP_IMAGE_WEST=doc/images/top_placed_west.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

picture-top-routed: $(TOP_BUILD)/6_final.odb
	TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_PLL_VIEWS=$(TOP_PLL_VIEWS) TOP_DEF=$(TOP_BUILD)/6_final.def \
	  TOP_IMAGE=doc/images/top_routed.png TOP_IMAGE_WIRES=1 TOP_IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/logs/picture_routed.log 2>&1
