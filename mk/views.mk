# Hand-off views of both levels and their read-back

# Release builds
# The views are made from the slice build and the top's merged layout named here, and written
# beside that slice build. Release 1.1 takes the 1.0 top database with the ECO 1 slice:
#   make views VIEW_SLICE_BUILD=build/eco1/slice VIEW_TOP_GDS=build/eco1/top/6_final.gds
# which writes build/eco1/views.
VIEW_SLICE_BUILD ?= $(SLICE_BUILD)
VIEW_TOP_GDS ?= $(TOP_BUILD)/6_final.gds
VIEWS := $(patsubst %/slice,%/views,$(patsubst %/,%,$(VIEW_SLICE_BUILD)))
ifeq ($(VIEWS),$(patsubst %/,%,$(VIEW_SLICE_BUILD)))
$(error views: VIEW_SLICE_BUILD must be a folder named slice, not $(VIEW_SLICE_BUILD))
endif
VIEWS_SLICE := $(VIEWS)/slice
VIEWS_TOP := $(VIEWS)/top
VIEWS_WORK := $(VIEWS)/work
VIEWS_CHECKS := $(VIEWS)/checks
VIEWS_THREADS := 4
VIEW_CORNERS := ss tt ff
SPEF_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SCRIPTS := $(addprefix flow/views/,top_lef.tcl liberty.tcl netlist.tcl spef.tcl sdc.tcl) mk/views.mk
TOP_VIEW_LIBS_ss := $(SLICE_VIEW_LIBS_ss) $(VIEW_SLICE_BUILD)/noosa_slice_ss.lib $(TOP_PLL_VIEWS)/noosa_pll_ss.lib
TOP_VIEW_LIBS_tt := $(SLICE_VIEW_LIBS_tt) $(VIEW_SLICE_BUILD)/noosa_slice_tt.lib $(TOP_PLL_VIEWS)/noosa_pll_tt.lib
TOP_VIEW_LIBS_ff := $(SLICE_VIEW_LIBS_ff) $(VIEW_SLICE_BUILD)/noosa_slice_ff.lib $(TOP_PLL_VIEWS)/noosa_pll_ff.lib
SLICE_HANDOFF_FILES := $(addprefix $(VIEWS_SLICE)/noosa_slice,.gds .lef .v _pg.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach corner,$(SPEF_CORNERS),_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
TOP_HANDOFF_FILES := $(subst slice,top,$(SLICE_HANDOFF_FILES))
VIEW_CHECK_FILES := $(foreach level,slice top,$(VIEWS_CHECKS)/$(level)_model.txt $(VIEWS_CHECKS)/$(level)_gds.txt \
  $(foreach corner,tt ff,$(VIEWS_CHECKS)/$(level)_model_$(corner).txt) \
  $(foreach corner,$(SPEF_CORNERS),$(VIEWS_CHECKS)/$(level)_parasitics_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_CHECKS)/$(level)_sdc_$(mode).txt) $(VIEWS_CHECKS)/$(level)_supplies.txt)

.PHONY: views views-build views-check views-times views-check-fault
views: views-build views-check views-times
views-build: $(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
views-check: $(VIEW_CHECK_FILES)
	@grep -h '^check:' $^ | grep -E 'slack|instances|abstract|drivers|linked|slow model|clocks|accepted|delay|PASS|FAIL' | tee $(VIEWS_CHECKS)/summary.txt

$(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(VIEW_CHECK_FILES): private THREADS = $(VIEWS_THREADS)

# Timed step: each recipe notes its start, and its end with the time taken
define step_start
	@mkdir -p $(VIEWS)/times $(VIEWS_WORK) $(VIEWS_CHECKS) $(VIEWS_SLICE) $(VIEWS_TOP)
	@date +%s.%N > $(VIEWS)/times/$(1).start
endef
define step_end
	@awk -v start=$$(cat $(VIEWS)/times/$(1).start) -v end=$$(date +%s.%N) \
	  'BEGIN {printf "%-26s %7.1f s\n", "$(1)", end - start}' | tee $(VIEWS)/times/$(1).txt
	@rm -f $(VIEWS)/times/$(1).start
endef

views-times:
	@cat $(VIEWS)/times/*.txt | tee $(VIEWS)/times.txt | awk '{total += $$2} END {printf "views: %d steps, %.1f s in all\n", NR, total}'

# The routed databases are read by content only: as prerequisites they would start the flows.
$(VIEWS)/keys/slice: FORCE
	@test -f $(VIEW_SLICE_BUILD)/7_route.odb -a -f $(VIEW_SLICE_BUILD)/7_route.spef -a -f $(VIEW_SLICE_BUILD)/noosa_slice.gds \
	  -a -f $(VIEW_SLICE_BUILD)/noosa_slice.lef \
	  || { echo "views: no routed slice with its GDS and abstract in $(VIEW_SLICE_BUILD); run make gds-slice views-slice"; exit 1; }
	$(call content_key,$(VIEW_SLICE_BUILD)/7_route.odb $(VIEW_SLICE_BUILD)/7_route.spef $(VIEW_SLICE_BUILD)/noosa_slice.gds \
	  $(VIEW_SLICE_BUILD)/noosa_slice.lef $(SLICE_SDC) $(VIEW_SCRIPTS),$(SLICE_VIEW_LIBS_ss))
$(VIEWS)/keys/top: FORCE
	@test -f $(TOP_BUILD)/6_final.odb -a -f $(TOP_BUILD)/6_final.spef -a -f $(VIEW_TOP_GDS) \
	  || { echo "views: no final top in $(TOP_BUILD) or no merged layout $(VIEW_TOP_GDS); run make gds-top"; exit 1; }
	$(call content_key,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(VIEW_TOP_GDS) $(TOP_SDC) \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW_SLICE_BUILD)/noosa_slice_$(corner).lib $(TOP_PLL_VIEWS)/noosa_pll_$(corner).lib) \
	  $(VIEW_SCRIPTS),$(SLICE_VIEW_LIBS_ss))

# Layouts
# The flow's GDS of each level already holds the cells' layouts, and the top's the slices'
# layouts merged in by the top's GDS step; the read-back below checks that.
$(VIEWS_SLICE)/noosa_slice.gds: $(VIEWS)/keys/slice
	$(call step_start,slice_gds)
	@mkdir -p $(@D)
	cp $(VIEW_SLICE_BUILD)/noosa_slice.gds $@
	$(call step_end,slice_gds)

$(VIEWS_TOP)/noosa_top.gds: $(VIEWS)/keys/top
	$(call step_start,top_gds)
	@mkdir -p $(@D)
	cp $(VIEW_TOP_GDS) $@
	$(call step_end,top_gds)

# Abstracts: the slice's own, made for the top, and the top's from its final database
$(VIEWS_SLICE)/noosa_slice.lef: $(VIEWS)/keys/slice
	$(call step_start,slice_lef)
	@mkdir -p $(@D)
	cp $(VIEW_SLICE_BUILD)/noosa_slice.lef $@
	$(call step_end,slice_lef)

$(VIEWS_TOP)/noosa_top.lef: $(VIEWS)/keys/top
	$(call step_start,top_lef)
	$(call layout,flow/views/top_lef.tcl,$(VIEWS_WORK)/top_lef.log,VIEW_DB=$(TOP_BUILD)/6_final.odb VIEW_LEF=$@)
	@grep '^views:' $(VIEWS_WORK)/top_lef.log
	$(call step_end,top_lef)

# Timing models, one corner a session
# The slice's are made as for the top, in the constraints' flow mode. The top's are made in
# shift: in func the core clock starts at the PLL output inside the block, and a func model
# holds no arc at the link ports. In shift scan_clk reaches the same trees from a port,
# through the test clock multiplexers at their roots.
$(VIEWS_SLICE)/noosa_slice_%.lib: $(VIEWS)/keys/slice
	$(call step_start,slice_lib_$*)
	$(call layout,flow/views/liberty.tcl,$(VIEWS_WORK)/slice_lib_$*.log,VIEW_BLOCK=noosa_slice VIEW_CORNER=$* \
	  VIEW_LIBS="$(SLICE_VIEW_LIBS_$*)" VIEW_DB=$(VIEW_SLICE_BUILD)/7_route.odb VIEW_SPEF=$(VIEW_SLICE_BUILD)/7_route.spef \
	  VIEW_SDC=$(SLICE_SDC) VIEW_MODE=flow VIEW_CLOCK=core_clk VIEW_LIB=$@ \
	  VIEW_ARRIVAL=$(VIEWS_SLICE)/noosa_slice_$*_origin.txt VIEW_WORK=$(VIEWS_WORK))
	@grep '^views:' $(VIEWS_WORK)/slice_lib_$*.log
	$(call step_end,slice_lib_$*)

$(VIEWS_TOP)/noosa_top_%.lib: $(VIEWS)/keys/top
	$(call step_start,top_lib_$*)
	$(call layout,flow/views/liberty.tcl,$(VIEWS_WORK)/top_lib_$*.log,VIEW_BLOCK=noosa_top VIEW_CORNER=$* \
	  VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" VIEW_DB=$(TOP_BUILD)/6_final.odb VIEW_SPEF=$(TOP_BUILD)/6_final.spef \
	  VIEW_SDC=$(TOP_SDC) VIEW_MODE=shift VIEW_CLOCK=scan_clk VIEW_LIB=$@ \
	  VIEW_ARRIVAL=$(VIEWS_TOP)/noosa_top_$*_origin.txt VIEW_WORK=$(VIEWS_WORK))
	@grep '^views:' $(VIEWS_WORK)/top_lib_$*.log
	$(call step_end,top_lib_$*)

# Netlists: for timing without the physical cells, and for LVS with every cell and the supplies
$(VIEWS_SLICE)/noosa_slice.v $(VIEWS_SLICE)/noosa_slice_pg.v &: $(VIEWS)/keys/slice
	$(call step_start,slice_netlist)
	$(call layout,flow/views/netlist.tcl,$(VIEWS_WORK)/slice_netlist.log,VIEW_DB=$(VIEW_SLICE_BUILD)/7_route.odb \
	  VIEW_NETLIST=$(VIEWS_SLICE)/noosa_slice.v VIEW_NETLIST_PG=$(VIEWS_SLICE)/noosa_slice_pg.v)
	@grep '^views:' $(VIEWS_WORK)/slice_netlist.log
	$(call step_end,slice_netlist)

$(VIEWS_TOP)/noosa_top.v $(VIEWS_TOP)/noosa_top_pg.v &: $(VIEWS)/keys/top
	$(call step_start,top_netlist)
	$(call layout,flow/views/netlist.tcl,$(VIEWS_WORK)/top_netlist.log,VIEW_DB=$(TOP_BUILD)/6_final.odb \
	  VIEW_NETLIST=$(VIEWS_TOP)/noosa_top.v VIEW_NETLIST_PG=$(VIEWS_TOP)/noosa_top_pg.v)
	@grep '^views:' $(VIEWS_WORK)/top_netlist.log
	$(call step_end,top_netlist)

# Parasitics per extraction corner
$(foreach corner,$(SPEF_CORNERS),$(VIEWS_SLICE)/noosa_slice_$(corner).spef) &: $(VIEWS)/keys/slice
	$(call step_start,slice_spef)
	$(call layout,flow/views/spef.tcl,$(VIEWS_WORK)/slice_spef.log,VIEW_BLOCK=noosa_slice VIEW_DIR=$(VIEWS_SLICE) \
	  VIEW_DB=$(VIEW_SLICE_BUILD)/7_route.odb VIEW_LIBS="$(SLICE_VIEW_LIBS_ss)" VIEW_SDC=$(SLICE_SDC) PLATFORM_DIR=$(PLATFORM_DIR))
	@grep '^views:' $(VIEWS_WORK)/slice_spef.log
	$(call step_end,slice_spef)

$(foreach corner,$(SPEF_CORNERS),$(VIEWS_TOP)/noosa_top_$(corner).spef) &: $(VIEWS)/keys/top
	$(call step_start,top_spef)
	$(call layout,flow/views/spef.tcl,$(VIEWS_WORK)/top_spef.log,VIEW_BLOCK=noosa_top VIEW_DIR=$(VIEWS_TOP) \
	  VIEW_DB=$(TOP_BUILD)/6_final.odb VIEW_LIBS="$(TOP_VIEW_LIBS_ss)" VIEW_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR))
	@grep '^views:' $(VIEWS_WORK)/top_spef.log
	$(call step_end,top_spef)

# Constraints per mode, as the timer reads them on the extracted wires
$(VIEWS_SLICE)/noosa_slice_%.sdc: $(VIEWS)/keys/slice
	$(call step_start,slice_sdc_$*)
	$(call layout,flow/views/sdc.tcl,$(VIEWS_WORK)/slice_sdc_$*.log,VIEW_MODE=$* VIEW_LIBS="$(SLICE_VIEW_LIBS_ss)" \
	  VIEW_DB=$(VIEW_SLICE_BUILD)/7_route.odb VIEW_SPEF=$(VIEW_SLICE_BUILD)/7_route.spef VIEW_SDC=$(SLICE_SDC) VIEW_OUT=$@)
	@grep '^views:' $(VIEWS_WORK)/slice_sdc_$*.log
	$(call step_end,slice_sdc_$*)

$(VIEWS_TOP)/noosa_top_%.sdc: $(VIEWS)/keys/top
	$(call step_start,top_sdc_$*)
	$(call layout,flow/views/sdc.tcl,$(VIEWS_WORK)/top_sdc_$*.log,VIEW_MODE=$* VIEW_LIBS="$(TOP_VIEW_LIBS_ss)" \
	  VIEW_DB=$(TOP_BUILD)/6_final.odb VIEW_SPEF=$(TOP_BUILD)/6_final.spef VIEW_SDC=$(TOP_SDC) VIEW_OUT=$@)
	@grep '^views:' $(VIEWS_WORK)/top_sdc_$*.log
	$(call step_end,top_sdc_$*)

# Read-back of the abstract and the slow model in a wrapper, one link input and output against
# the level's link budget: 485 ps at the slice and 445 ps at the top
CHECK_TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
CHECK_PORTS_slice := CHECK_CLOCK=clk CHECK_INPUT=rx_valid CHECK_OUTPUT=tx_valid CHECK_BUDGET=485
CHECK_PORTS_top := CHECK_CLOCK=scan_clk CHECK_INPUT=link0_rx_valid CHECK_OUTPUT=link0_tx_valid CHECK_BUDGET=445

# check_model: level, block, abstract, model, budget origin, report, ports
define check_model
	$(call layout,flow/views/check_model.tcl,$(basename $(6)).log,TECH_LEF=$(CHECK_TECH_LEF) CHECK_BLOCK=$(2) \
	  CHECK_LEF=$(3) CHECK_LIB=$(4) CHECK_ARRIVAL=$(5) CHECK_OUT=$(6) CHECK_WRAPPER=flow/views/$(1)_wrapper.v \
	  CHECK_TOP=$(1)_wrapper $(7))
	@cat $(6)
endef

$(VIEWS_CHECKS)/slice_model.txt: $(VIEWS_SLICE)/noosa_slice.lef $(VIEWS_SLICE)/noosa_slice_ss.lib flow/views/check_model.tcl \
  flow/views/slice_wrapper.v
	$(call step_start,check_slice_model)
	$(call check_model,slice,noosa_slice,$<,$(VIEWS_SLICE)/noosa_slice_ss.lib,$(VIEWS_SLICE)/noosa_slice_ss_origin.txt,$@,$(CHECK_PORTS_slice))
	$(call step_end,check_slice_model)

$(VIEWS_CHECKS)/top_model.txt: $(VIEWS_TOP)/noosa_top.lef $(VIEWS_TOP)/noosa_top_ss.lib flow/views/check_model.tcl \
  flow/views/top_wrapper.v
	$(call step_start,check_top_model)
	$(call check_model,top,noosa_top,$<,$(VIEWS_TOP)/noosa_top_ss.lib,$(VIEWS_TOP)/noosa_top_ss_origin.txt,$@,$(CHECK_PORTS_top))
	$(call step_end,check_top_model)

# Read-back of the layouts: one top cell, and at the top eight slices with the slice's own layout
$(VIEWS_CHECKS)/slice_gds.txt: $(VIEWS_SLICE)/noosa_slice.gds flow/views/check_gds.py
	$(call step_start,check_slice_gds)
	klayout -zz -r flow/views/check_gds.py -rd gds_file=$< -rd top=noosa_slice -rd slices=0 -rd out=$@
	$(call step_end,check_slice_gds)

$(VIEWS_CHECKS)/top_gds.txt: $(VIEWS_TOP)/noosa_top.gds $(VIEWS_SLICE)/noosa_slice.gds flow/views/check_gds.py
	$(call step_start,check_top_gds)
	klayout -zz -r flow/views/check_gds.py -rd gds_file=$< -rd top=noosa_top -rd slices=8 \
	  -rd slice_gds=$(VIEWS_SLICE)/noosa_slice.gds -rd out=$@
	$(call step_end,check_top_gds)

# Read-back of the netlist and parasitics at each corner
# check_parasitics: block, corner, netlist, parasitics, report, corner libraries
define check_parasitics
	$(call layout,flow/views/check_parasitics.tcl,$(basename $(5)).log,CHECK_BLOCK=$(1) CHECK_CORNER=$(2) \
	  CHECK_NETLIST=$(3) CHECK_SPEF=$(4) CHECK_OUT=$(5) CHECK_LIBS="$(6)")
	@cat $(5)
endef

$(VIEWS_CHECKS)/slice_parasitics_%.txt: $(VIEWS_SLICE)/noosa_slice.v $(VIEWS_SLICE)/noosa_slice_%.spef \
  flow/views/check_parasitics.tcl
	$(call step_start,check_slice_parasitics_$*)
	$(call check_parasitics,noosa_slice,$*,$<,$(VIEWS_SLICE)/noosa_slice_$*.spef,$@,$(SLICE_VIEW_LIBS_$(SPEF_LIB_$*)))
	$(call step_end,check_slice_parasitics_$*)

$(VIEWS_CHECKS)/top_parasitics_%.txt: $(VIEWS_TOP)/noosa_top.v $(VIEWS_TOP)/noosa_top_%.spef \
  flow/views/check_parasitics.tcl
	$(call step_start,check_top_parasitics_$*)
	$(call check_parasitics,noosa_top,$*,$<,$(VIEWS_TOP)/noosa_top_$*.spef,$@,$(TOP_VIEW_LIBS_$(SPEF_LIB_$*)))
	$(call step_end,check_top_parasitics_$*)

SPEF_LIB_slow := ss
SPEF_LIB_typical := tt
SPEF_LIB_fast := ff

# Read-back of the typical and fast models: the same ports timed at their corner, and pins and
# arcs compared with the slow model's
$(VIEWS_CHECKS)/slice_model_%.txt: $(VIEWS_SLICE)/noosa_slice.lef $(VIEWS_SLICE)/noosa_slice_%.lib \
  $(VIEWS_SLICE)/noosa_slice_ss.lib flow/views/check_model.tcl flow/views/slice_wrapper.v
	$(call step_start,check_slice_model_$*)
	$(call check_model,slice,noosa_slice,$<,$(VIEWS_SLICE)/noosa_slice_$*.lib,$(VIEWS_SLICE)/noosa_slice_$*_origin.txt,$@,\
	  $(CHECK_PORTS_slice) CHECK_CORNER=$* CHECK_REFERENCE=$(VIEWS_SLICE)/noosa_slice_ss.lib)
	$(call step_end,check_slice_model_$*)

$(VIEWS_CHECKS)/top_model_%.txt: $(VIEWS_TOP)/noosa_top.lef $(VIEWS_TOP)/noosa_top_%.lib \
  $(VIEWS_TOP)/noosa_top_ss.lib flow/views/check_model.tcl flow/views/top_wrapper.v
	$(call step_start,check_top_model_$*)
	$(call check_model,top,noosa_top,$<,$(VIEWS_TOP)/noosa_top_$*.lib,$(VIEWS_TOP)/noosa_top_$*_origin.txt,$@,\
	  $(CHECK_PORTS_top) CHECK_CORNER=$* CHECK_REFERENCE=$(VIEWS_TOP)/noosa_top_ss.lib)
	$(call step_end,check_top_model_$*)

# Read-back of the constraints of each mode on the timing netlist
# Every warning of the read fails, but those that name an accepted object. The PLL's views
# give LOCK no timing arc, so the timer warns at both exceptions from u_pll/LOCK (Timing
# exceptions in the specification). The ports left without a delay are the forwarded clocks
# and the asynchronous inputs, which the constraints bound with set_max_delay.
CHECK_SDC_slice := CHECK_ACCEPTED="" CHECK_FREE_PORTS="port_en link_clk"
CHECK_SDC_top := CHECK_ACCEPTED="u_pll/LOCK" CHECK_FREE_PORTS="rst_n $(foreach link,0 1 2 3 4 5 6 7,link$(link)_clk)"

# check_sdc: block, netlist, constraints, report, libraries, level settings
define check_sdc
	$(call layout,flow/views/check_sdc.tcl,$(basename $(4)).log,CHECK_BLOCK=$(1) CHECK_NETLIST=$(2) CHECK_SDC=$(3) \
	  CHECK_OUT=$(4) CHECK_LIBS="$(5)" $(6))
	@cat $(4)
endef

$(VIEWS_CHECKS)/slice_sdc_%.txt: $(VIEWS_SLICE)/noosa_slice.v $(VIEWS_SLICE)/noosa_slice_%.sdc flow/views/check_sdc.tcl
	$(call step_start,check_slice_sdc_$*)
	$(call check_sdc,noosa_slice,$<,$(VIEWS_SLICE)/noosa_slice_$*.sdc,$@,$(SLICE_VIEW_LIBS_ss),$(CHECK_SDC_slice))
	$(call step_end,check_slice_sdc_$*)

$(VIEWS_CHECKS)/top_sdc_%.txt: $(VIEWS_TOP)/noosa_top.v $(VIEWS_TOP)/noosa_top_%.sdc flow/views/check_sdc.tcl
	$(call step_start,check_top_sdc_$*)
	$(call check_sdc,noosa_top,$<,$(VIEWS_TOP)/noosa_top_$*.sdc,$@,$(TOP_VIEW_LIBS_ss),$(CHECK_SDC_top))
	$(call step_end,check_top_sdc_$*)

# Read-back of the netlists with supply pins: every supply pin of every cell on its own supply
CHECK_CELL_LEFS := $(CHECK_TECH_LEF) $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SUPPLIES_slice := CHECK_SUPPLIES="VDD VSS" \
  CHECK_LEFS="$(CHECK_CELL_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef"
CHECK_SUPPLIES_top := CHECK_SUPPLIES="VDD VSS VDDPLL" \
  CHECK_LEFS="$(CHECK_CELL_LEFS) $(VIEWS_SLICE)/noosa_slice.lef $(TOP_PLL_VIEWS)/noosa_pll.lef"

# check_supplies: level, netlist, report
define check_supplies
	$(call layout,flow/views/check_supplies.tcl,$(basename $(3)).log,CHECK_BLOCK=noosa_$(1) CHECK_NETLIST=$(2) \
	  CHECK_OUT=$(3) $(CHECK_SUPPLIES_$(1)))
	@cat $(3)
endef

$(VIEWS_CHECKS)/slice_supplies.txt: $(VIEWS_SLICE)/noosa_slice_pg.v flow/views/check_supplies.tcl
	$(call step_start,check_slice_supplies)
	$(call check_supplies,slice,$<,$@)
	$(call step_end,check_slice_supplies)

$(VIEWS_CHECKS)/top_supplies.txt: $(VIEWS_TOP)/noosa_top_pg.v $(VIEWS_SLICE)/noosa_slice.lef flow/views/check_supplies.tcl
	$(call step_start,check_top_supplies)
	$(call check_supplies,top,$<,$@)
	$(call step_end,check_top_supplies)

# Planted faults: each read-back must fail on its bad copy
# An abstract without the pin link0_rx_valid, a slice model cut off halfway, a top layout
# with seven empty slices, slice parasitics without the net _00001_, a fast slice model
# without the setup arc of partner_up, slice constraints on a port rx_valid_n that the slice
# does not have, and a top netlist with the PLL's VDDPLL pin on VDD.
VIEWS_FAULTS := $(VIEWS)/faults

.PHONY: views-fault-model views-fault-gds views-fault-parasitics views-fault-corner views-fault-sdc views-fault-supplies
views-fault-model:
	$(call check_model,$(FAULT_LEVEL),noosa_$(FAULT_LEVEL),$(FAULT_LEF),$(FAULT_LIB),$(FAULT_ORIGIN),$(FAULT_OUT),$(CHECK_PORTS_$(FAULT_LEVEL)))
views-fault-gds:
	klayout -zz -r flow/views/check_gds.py -rd gds_file=$(FAULT_GDS) -rd top=noosa_top -rd slices=8 -rd out=$(FAULT_OUT)
views-fault-parasitics:
	$(call check_parasitics,noosa_slice,slow,$(VIEWS_SLICE)/noosa_slice.v,$(FAULT_SPEF),$(FAULT_OUT),$(SLICE_VIEW_LIBS_ss))
views-fault-corner:
	$(call check_model,slice,noosa_slice,$(VIEWS_SLICE)/noosa_slice.lef,$(FAULT_LIB),$(VIEWS_SLICE)/noosa_slice_ff_origin.txt,$(FAULT_OUT),\
	  $(CHECK_PORTS_slice) CHECK_CORNER=ff CHECK_REFERENCE=$(VIEWS_SLICE)/noosa_slice_ss.lib)
views-fault-sdc:
	$(call check_sdc,noosa_slice,$(VIEWS_SLICE)/noosa_slice.v,$(FAULT_SDC),$(FAULT_OUT),$(SLICE_VIEW_LIBS_ss),$(CHECK_SDC_slice))
views-fault-supplies:
	$(call check_supplies,top,$(FAULT_NETLIST),$(FAULT_OUT))

views-check-fault: $(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	@mkdir -p $(VIEWS_FAULTS)
	awk '/^  PIN link0_rx_valid$$/ {skip = 1} !skip; /^  END link0_rx_valid$$/ {skip = 0}' \
	  $(VIEWS_TOP)/noosa_top.lef > $(VIEWS_FAULTS)/noosa_top_no_pin.lef
	head -c $$(( $$(stat -c %s $(VIEWS_SLICE)/noosa_slice_ss.lib) / 2 )) $(VIEWS_SLICE)/noosa_slice_ss.lib \
	  > $(VIEWS_FAULTS)/noosa_slice_ss_cut.lib
	klayout -zz -r tests/cases/views_seven_slices.py -rd gds_file=$(VIEWS_FAULTS)/noosa_top_seven.gds
	awk '/^\*D_NET \*1 / {skip = 1} !skip; /^\*END/ {skip = 0}' $(VIEWS_SLICE)/noosa_slice_slow.spef \
	  > $(VIEWS_FAULTS)/noosa_slice_slow_no_net.spef
	python3 tests/cases/views_drop_arc.py $(VIEWS_SLICE)/noosa_slice_ff.lib $(VIEWS_FAULTS)/noosa_slice_ff_no_arc.lib \
	  partner_up setup_rising
	sed 's/get_ports {rx_valid}/get_ports {rx_valid_n}/' $(VIEWS_SLICE)/noosa_slice_func.sdc > $(VIEWS_FAULTS)/noosa_slice_func_bad_port.sdc
	grep -q 'rx_valid_n' $(VIEWS_FAULTS)/noosa_slice_func_bad_port.sdc
	sed 's/\.VDDPLL(VDDPLL)/.VDDPLL(VDD)/' $(VIEWS_TOP)/noosa_top_pg.v > $(VIEWS_FAULTS)/noosa_top_pg_pll_on_vdd.v
	grep -q '\.VDDPLL(VDD)' $(VIEWS_FAULTS)/noosa_top_pg_pll_on_vdd.v
	$(call expect_failure,$(MAKE) --no-print-directory views-fault-model FAULT_LEVEL=top \
	  FAULT_LEF=$(VIEWS_FAULTS)/noosa_top_no_pin.lef FAULT_LIB=$(VIEWS_TOP)/noosa_top_ss.lib \
	  FAULT_ORIGIN=$(VIEWS_TOP)/noosa_top_ss_origin.txt FAULT_OUT=$(VIEWS_FAULTS)/top_model.txt,\
	  $(VIEWS_FAULTS)/top_model.make.log,abstract and the model differ)
	$(call expect_failure,$(MAKE) --no-print-directory views-fault-model FAULT_LEVEL=slice \
	  FAULT_LEF=$(VIEWS_SLICE)/noosa_slice.lef FAULT_LIB=$(VIEWS_FAULTS)/noosa_slice_ss_cut.lib \
	  FAULT_ORIGIN=$(VIEWS_SLICE)/noosa_slice_ss_origin.txt FAULT_OUT=$(VIEWS_FAULTS)/slice_model.txt,\
	  $(VIEWS_FAULTS)/slice_model.make.log,ERROR)
	$(call expect_failure,$(MAKE) --no-print-directory views-fault-gds FAULT_GDS=$(VIEWS_FAULTS)/noosa_top_seven.gds \
	  FAULT_OUT=$(VIEWS_FAULTS)/top_gds.txt,$(VIEWS_FAULTS)/top_gds.make.log,^check: FAIL expected 8 slices)
	$(call expect_failure,$(MAKE) --no-print-directory views-fault-parasitics \
	  FAULT_SPEF=$(VIEWS_FAULTS)/noosa_slice_slow_no_net.spef FAULT_OUT=$(VIEWS_FAULTS)/slice_parasitics.txt,\
	  $(VIEWS_FAULTS)/slice_parasitics.make.log,^check: FAIL slow)
	$(call expect_failure,$(MAKE) --no-print-directory views-fault-corner \
	  FAULT_LIB=$(VIEWS_FAULTS)/noosa_slice_ff_no_arc.lib FAULT_OUT=$(VIEWS_FAULTS)/slice_model_ff.txt,\
	  $(VIEWS_FAULTS)/slice_model_ff.make.log,^check: FAIL arcs differ .*partner_up setup)
	$(call expect_failure,$(MAKE) --no-print-directory views-fault-sdc \
	  FAULT_SDC=$(VIEWS_FAULTS)/noosa_slice_func_bad_port.sdc FAULT_OUT=$(VIEWS_FAULTS)/slice_sdc_func.txt,\
	  $(VIEWS_FAULTS)/slice_sdc_func.make.log,^check: FAIL .*rx_valid_n)
	$(call expect_failure,$(MAKE) --no-print-directory views-fault-supplies \
	  FAULT_NETLIST=$(VIEWS_FAULTS)/noosa_top_pg_pll_on_vdd.v FAULT_OUT=$(VIEWS_FAULTS)/top_supplies.txt,\
	  $(VIEWS_FAULTS)/top_supplies.make.log,^check: FAIL for example u_pll/VDDPLL on VDD)
