# Slice flow: synthesis to routing and GDS

SLICE_BUILD := $(BUILD)/slice
SLICE_FLOW := flow/slice
SLICE_SDC := constraints/slice.sdc
SLICE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/slice.json'))['files']))")
# Trial synthesis only: a parameter for a study, such as SLICE_PARAMS=CONNECTIONS=32
SLICE_PARAMS ?=
SLICE_ENV := SLICE_BUILD=$(SLICE_BUILD) SLICE_NETLIST=$(SLICE_BUILD)/synth.v SLICE_SDC=$(SLICE_SDC)

.PHONY: count-slice synth-slice floorplan-slice pdn-slice scan-slice place-slice cts-slice route-slice gds-slice picture-slice picture-slice-routed check-slice FORCE
FORCE:

synth-slice: $(SLICE_BUILD)/synth.v
floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb
pdn-slice: $(SLICE_BUILD)/3_pdn.odb
scan-slice: $(SLICE_BUILD)/4_scan.odb
place-slice: $(SLICE_BUILD)/reports/place_summary.txt
cts-slice: $(SLICE_BUILD)/reports/cts_summary.txt
route-slice: $(SLICE_BUILD)/reports/route_summary.txt $(SLICE_BUILD)/noosa_slice.gds
gds-slice: $(SLICE_BUILD)/noosa_slice.gds
picture-slice: $(SLICE_BUILD)/reports/slice_placed.png
picture-slice-routed: $(SLICE_BUILD)/reports/slice_routed.png
check-slice: $(SLICE_BUILD)/5_place.def
	python3 scripts/check_floorplan.py --def $< --flow $(SLICE_FLOW)

# Each step runs when the hash of its inputs changes: the key files below are rewritten only then.

# Synthesis
$(SLICE_BUILD)/synth.key: FORCE
	$(call content_key,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(SLICE_RTL) $(SLICE_PARAMS))
$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.key
	$(call synthesize,noosa_slice,$(SLICE_RTL),$(SLICE_SDC),$@,$(SLICE_BUILD)/synth,rst_n,params=$(SLICE_PARAMS))

# Cells by unit, with the unit borders kept
count-slice:
	$(call synthesize,noosa_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_BUILD)/count/units.v,$(SLICE_BUILD)/count,rst_n,"keep=noosa_ingress noosa_qm noosa_sched noosa_egress")

# Floorplan, power grid and scan flops
$(SLICE_BUILD)/2_floorplan.key: $(SLICE_BUILD)/synth.v FORCE
	$(call content_key,$< $(SLICE_SDC) $(SLICE_FLOW)/libs.tcl $(SLICE_FLOW)/floorplan.tcl)
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.key
	$(call layout,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_BUILD)/logs/2_floorplan.log,$(SLICE_ENV))

$(SLICE_BUILD)/3_pdn.key: $(SLICE_BUILD)/2_floorplan.odb FORCE
	$(call content_key,$< $(SLICE_FLOW)/libs.tcl $(SLICE_FLOW)/pdn.tcl)
$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/3_pdn.key
	$(call layout,$(SLICE_FLOW)/pdn.tcl,$(SLICE_BUILD)/logs/3_pdn.log,$(SLICE_ENV))

$(SLICE_BUILD)/4_scan.key: $(SLICE_BUILD)/3_pdn.odb FORCE
	$(call content_key,$< $(SLICE_FLOW)/libs.tcl $(SLICE_FLOW)/scan.tcl)
$(SLICE_BUILD)/4_scan.odb: $(SLICE_BUILD)/4_scan.key
	$(call layout,$(SLICE_FLOW)/scan.tcl,$(SLICE_BUILD)/logs/4_scan.log,$(SLICE_ENV))

# Placement and its reports
$(SLICE_BUILD)/5_place.key: $(SLICE_BUILD)/4_scan.odb FORCE
	$(call content_key,$< $(SLICE_SDC) $(SLICE_FLOW)/libs.tcl $(SLICE_FLOW)/place.tcl)
$(SLICE_BUILD)/5_place.odb $(SLICE_BUILD)/5_place.def &: $(SLICE_BUILD)/5_place.key
	$(call layout,$(SLICE_FLOW)/place.tcl,$(SLICE_BUILD)/logs/5_place.log,$(SLICE_ENV))

$(SLICE_BUILD)/reports/place_summary.txt: $(SLICE_BUILD)/5_place.odb $(SLICE_FLOW)/report.tcl
	$(call layout,$(SLICE_FLOW)/report.tcl,$(SLICE_BUILD)/logs/5_report.log,$(SLICE_ENV) REPORT_STAGE=5_place)
	@awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ {print "overflow", $$NF}' $(SLICE_BUILD)/logs/5_report.log >> $@
	@cat $@

# Clock tree and its reports
$(SLICE_BUILD)/6_cts.key: $(SLICE_BUILD)/5_place.odb FORCE
	$(call content_key,$< $(SLICE_SDC) $(SLICE_FLOW)/libs.tcl $(SLICE_FLOW)/cts.tcl)
$(SLICE_BUILD)/6_cts.odb $(SLICE_BUILD)/6_cts.def &: $(SLICE_BUILD)/6_cts.key
	$(call layout,$(SLICE_FLOW)/cts.tcl,$(SLICE_BUILD)/logs/6_cts.log,$(SLICE_ENV))

$(SLICE_BUILD)/reports/cts_summary.txt: $(SLICE_BUILD)/6_cts.odb $(SLICE_FLOW)/report.tcl
	$(call layout,$(SLICE_FLOW)/report.tcl,$(SLICE_BUILD)/logs/6_report.log,$(SLICE_ENV) REPORT_STAGE=6_cts)
	@awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ {print "overflow", $$NF}' $(SLICE_BUILD)/logs/6_report.log >> $@
	@cat $@

# Routing and its reports
$(SLICE_BUILD)/7_route.key: $(SLICE_BUILD)/6_cts.odb FORCE
	$(call content_key,$< $(SLICE_SDC) $(SLICE_FLOW)/libs.tcl $(SLICE_FLOW)/route.tcl)
$(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/7_route.def &: $(SLICE_BUILD)/7_route.key
	$(call layout,$(SLICE_FLOW)/route.tcl,$(SLICE_BUILD)/logs/7_route.log,$(SLICE_ENV))

$(SLICE_BUILD)/reports/route_summary.txt: $(SLICE_BUILD)/7_route.odb $(SLICE_FLOW)/report.tcl
	$(call layout,$(SLICE_FLOW)/report.tcl,$(SLICE_BUILD)/logs/7_report.log,$(SLICE_ENV) REPORT_STAGE=7_route)
	@grep -c '^ *violation type' $(SLICE_BUILD)/reports/route_drc.rpt | sed 's/^/drc_markers /' >> $@ || true
	@cat $@

# Layout stream: the routed DEF with the cells' own layouts
$(SLICE_BUILD)/noosa_slice.gds: $(SLICE_BUILD)/7_route.def $(SLICE_FLOW)/gds.py
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "gds: $@, log $(SLICE_BUILD)/logs/8_gds.log"
	@klayout -zz -r $(SLICE_FLOW)/gds.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(SLICE_BUILD)/logs/8_gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/8_gds.log; exit 1; }

$(SLICE_BUILD)/reports/slice_placed.png: $(SLICE_BUILD)/5_place.def $(SLICE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_splash -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1

$(SLICE_BUILD)/reports/slice_routed.png: $(SLICE_BUILD)/7_route.def $(SLICE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIRES=1 \
	  openroad -no_splash -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_BUILD)/logs/picture_routed.log 2>&1
