# Top flow: synthesis, floorplan, power grid, placement

include flow/top/config.mk

TOP_BUILD := $(BUILD)/top
TOP_KEYS := $(TOP_BUILD)/keys
TOP_NETLIST := $(TOP_BUILD)/synth/noosa_top.v
TOP_TIMING_VIEWS := $(TOP_SLICE_VIEWS)/noosa_slice_ss.lib $(TOP_PLL_VIEWS)/noosa_pll_ss.lib
TOP_VIEW_FILES := $(TOP_SLICE_VIEWS)/noosa_slice.lef $(TOP_PLL_VIEWS)/noosa_pll.lef $(TOP_TIMING_VIEWS)

# The top needs the asynchronous-clear flops of its synchronizers
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))

TOP_STAGE_DB := $(foreach stage,2_floorplan 3_pdn 4_place,$(TOP_BUILD)/$(stage).odb)

.PHONY: synth-top floorplan-top pdn-top place-top FORCE
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb
FORCE:

# Planned slice abstract
# The placed slice is read by content only: as a prerequisite it would start the slice's flow.
$(TOP_KEYS)/planned: FORCE
	$(call content_key,flow/top/planned_slice.py $(wildcard $(SLICE_PLACED)),$(SLICE_PLACED))
$(TOP_PLANNED)/noosa_slice.lef $(TOP_PLANNED)/noosa_slice_ss.lib &: $(TOP_KEYS)/planned
	python3 flow/top/planned_slice.py $(TOP_PLANNED) $(wildcard $(SLICE_PLACED))

# Content keys: a stage reruns only when its own inputs change
$(TOP_KEYS)/synth: FORCE | $(TOP_VIEW_FILES)
	$(call content_key,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_TIMING_VIEWS),$(ASAP7_SS_LIBS) $(TOP_DONT_USE))
$(TOP_KEYS)/floorplan: FORCE | $(TOP_VIEW_FILES)
	$(call content_key,flow/top/libs.tcl flow/top/floorplan.tcl $(TOP_SDC) $(TOP_VIEW_FILES),$(TOP_SLICE_VIEWS))
$(TOP_KEYS)/pdn: FORCE
	$(call content_key,flow/top/libs.tcl flow/top/pdn.tcl,)
$(TOP_KEYS)/place: FORCE
	$(call content_key,flow/top/libs.tcl flow/top/place.tcl $(TOP_SDC),)

# Synthesis, with the slices and the PLL by their Liberty views
$(TOP_NETLIST): SYNTH_LIBS = $(ASAP7_SS_LIBS) $(TOP_TIMING_VIEWS)
$(TOP_NETLIST): DONT_USE = $(TOP_DONT_USE)
$(TOP_NETLIST): THREADS = $(TOP_THREADS)
$(TOP_NETLIST): $(TOP_KEYS)/synth
	$(call synthesize,noosa_top,$(TOP_RTL),$(TOP_SDC),$@,$(TOP_BUILD)/synth,)

# Layout stages, each from the one before
$(TOP_STAGE_DB): THREADS = $(TOP_THREADS)
$(TOP_STAGE_DB): DONT_USE = $(TOP_DONT_USE)
$(TOP_STAGE_DB): export TOP_BUILD := $(TOP_BUILD)
$(TOP_STAGE_DB): export TOP_NETLIST := $(TOP_NETLIST)
$(TOP_STAGE_DB): export TOP_SDC := $(TOP_SDC)
$(TOP_STAGE_DB): export TOP_SLICE_VIEWS := $(TOP_SLICE_VIEWS)
$(TOP_STAGE_DB): export TOP_PLL_VIEWS := $(TOP_PLL_VIEWS)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_KEYS)/floorplan
	$(call layout,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_KEYS)/pdn
	$(call layout,flow/top/pdn.tcl,$(TOP_BUILD)/logs/3_pdn.log)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_KEYS)/place
	$(call layout,flow/top/place.tcl,$(TOP_BUILD)/logs/4_place.log)

# PLL keep-out: on the placed top, and on the test cases (the bad one must fail)
KEEPOUT_LEFS := $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLL_VIEWS)/noosa_pll.lef $(TOP_SLICE_VIEWS)/noosa_slice.lef

.PHONY: keepout-top keepout-test
keepout-top: $(TOP_BUILD)/4_place.odb
	set -o pipefail; python3 scripts/check_keepout.py $(TOP_BUILD)/4_place.def $(KEEPOUT_LEFS) | tee $(TOP_BUILD)/reports/keepout.txt

keepout-test:
	python3 scripts/check_keepout.py tests/cases/keepout_good.def $(KEEPOUT_LEFS)
	python3 scripts/check_keepout.py tests/cases/keepout_bad.def $(KEEPOUT_LEFS); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "keepout-test: the bad case gave $$status, not 1"; exit 1; fi
	@echo "keepout-test: the bad case failed as it must"

# Bump feed points of the sign-off configuration, from the power grid
.PHONY: bumps-top
bumps-top: $(TOP_BUILD)/3_pdn.odb
	python3 flow/top/bumps.py $(TOP_BUILD)/3_pdn.def signoff/top.toml

# Picture of the placed top
.PHONY: picture-top
picture-top: $(TOP_BUILD)/4_place.odb
	TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_PLL_VIEWS=$(TOP_PLL_VIEWS) TOP_DEF=$(TOP_BUILD)/4_place.def \
	  TOP_IMAGE=doc/images/top_placed.png TOP_IMAGE_WEST=doc/images/top_placed_west.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
