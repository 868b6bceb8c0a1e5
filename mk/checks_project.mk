# Project checks of the targets that sign-off does not measure

include tools/checks.mk

PROJECT_CHECKS := $(BUILD)/checks_project
TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
MEMORY_LEFS := $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef

# Latest databases: the highest stage of each level, unless named on the command line
latest = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.$(2))))
CHECK_SLICE_DEF ?= $(call latest,slice,def)
CHECK_SLICE_DB ?= $(call latest,slice,odb)
CHECK_SLICE_SPEF ?= $(BUILD)/slice/7_route.spef
CHECK_SLICE_LEF ?= $(BUILD)/slice/noosa_slice.lef
CHECK_TOP_DEF ?= $(call latest,top,def)
CHECK_TOP_DB ?= $(call latest,top,odb)
# A routed top brings its own extracted parasitics; without them the top's wires are estimated
CHECK_TOP_SPEF ?= $(wildcard $(BUILD)/top/6_final.spef)
CHECK_TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/noosa_slice.lef

.PHONY: project-checks project-checks-fault check-vt check-outline check-m6-band flat-timing vddpll-drop keepout-report
.PHONY: check-vt-fault check-outline-fault check-m6-band-fault flat-timing-fault vddpll-drop-fault keepout-report-fault

# Run every check, and go on past a miss so that each one reports
project-checks:
	@status=0; for target in check-vt check-outline check-m6-band flat-timing keepout-report; do \
	  $(MAKE) --no-print-directory $$target || { echo "project-checks: $$target FAILED"; status=1; }; \
	done; exit $$status

project-checks-fault:
	@status=0; for target in check-vt-fault check-outline-fault check-m6-band-fault flat-timing-fault vddpll-drop-fault keepout-report-fault; do \
	  $(MAKE) --no-print-directory $$target || { echo "project-checks-fault: $$target FAILED"; status=1; }; \
	done; exit $$status

# expect_failure: command, log, and for a command run through make the line that shows the miss.
# It succeeds only on a miss: exit 1 from a check, or a failed make whose log holds that line.
define expect_failure
	@mkdir -p $(PROJECT_CHECKS)/faults
	@set +e; $(1) > $(2) 2>&1; status=$$?; tail -3 $(2); \
	if { [ -z '$(3)' ] && [ $$status -eq 1 ]; } || { [ -n '$(3)' ] && [ $$status -ne 0 ] && grep -q -E '$(3)' $(2); }; then \
	  echo "$@: the check failed on the planted fault, as it must"; \
	else echo "$@: the check gave $$status on the planted fault, not a miss"; exit 1; fi
endef

# SLVT share
check-vt:
	@mkdir -p $(PROJECT_CHECKS)
	set -o pipefail; python3 scripts/check_vt_mix.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) \
	  | tee $(PROJECT_CHECKS)/vt_mix.txt

# Plant SLVT cells: every LVT cell of the top case becomes SLVT
check-vt-fault:
	@mkdir -p $(PROJECT_CHECKS)/faults
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' tests/cases/vt_top.def > $(PROJECT_CHECKS)/faults/vt_top_slvt.def
	python3 scripts/check_vt_mix.py --slice-def tests/cases/vt_slice.def --top-def tests/cases/vt_top.def
	$(call expect_failure,python3 scripts/check_vt_mix.py --slice-def tests/cases/vt_slice.def \
	  --top-def $(PROJECT_CHECKS)/faults/vt_top_slvt.def,$(PROJECT_CHECKS)/faults/vt.log)

# Slice utilization and channels between slices
check-outline:
	@mkdir -p $(PROJECT_CHECKS)
	set -o pipefail; python3 scripts/check_outline.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) \
	  --slice-lef $(CHECK_TOP_SLICE_LEF) | tee $(PROJECT_CHECKS)/outline.txt

# Plant a 12.5 um channel: slice 3 moves 6.5 um east of its 6 um channel
check-outline-fault:
	python3 scripts/check_outline.py --slice-def tests/cases/outline_slice.def --top-def tests/cases/outline_top.def
	$(call expect_failure,python3 scripts/check_outline.py --slice-def tests/cases/outline_slice.def \
	  --top-def tests/cases/outline_wide_top.def,$(PROJECT_CHECKS)/faults/outline.log)

# Free M6 tracks over the slice
check-m6-band:
	@mkdir -p $(PROJECT_CHECKS)
	set -o pipefail; python3 scripts/check_m6_band.py --def $(CHECK_SLICE_DEF) --lef $(CHECK_SLICE_LEF) \
	  --tech-lef $(TECH_LEF) --macro-lef $(MEMORY_LEFS) | tee $(PROJECT_CHECKS)/m6_band.txt

# Plant an obstruction over the band: the abstract then leaves fewer than a third free
check-m6-band-fault:
	python3 scripts/check_m6_band.py --def tests/cases/m6_slice.def --lef tests/cases/m6_slice.lef --tech-lef $(TECH_LEF)
	python3 scripts/check_m6_band.py --def tests/cases/m6_slice.def --tech-lef $(TECH_LEF)
	$(call expect_failure,python3 scripts/check_m6_band.py --def tests/cases/m6_slice.def \
	  --lef tests/cases/m6_blocked.lef --tech-lef $(TECH_LEF),$(PROJECT_CHECKS)/faults/m6.log)
	$(call expect_failure,python3 scripts/check_m6_band.py --def tests/cases/m6_wired.def \
	  --tech-lef $(TECH_LEF),$(PROJECT_CHECKS)/faults/m6_def.log)

# Flat timing: netlists of both levels, parasitics, then each mode and corner in the timer
FLAT := $(PROJECT_CHECKS)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SLICE_NETLIST := $(FLAT)/noosa_slice.v
FLAT_TOP_NETLIST := $(FLAT)/noosa_top.v
FLAT_TOP_ESTIMATE := $(FLAT)/noosa_top_estimated.spef
FLAT_TOP_SPEF = $(or $(CHECK_TOP_SPEF),$(FLAT_TOP_ESTIMATE))
FLAT_TOP_STATE = $(if $(CHECK_TOP_SPEF),routed,placed)
FLAT_MACRO_LIBS_SS = $(SRAM_LIBS) $(TOP_PLL_VIEWS)/noosa_pll_ss.lib
FLAT_MACRO_LIBS_FF = $(SRAM_LIBS) $(TOP_PLL_VIEWS)/noosa_pll_ff.lib

# The databases are read by content only: as prerequisites they would start the levels' flows.
$(FLAT)/keys/slice: FORCE
	$(call content_key,$(CHECK_SLICE_DB) flow/checks/flat_timing.tcl,$(CHECK_SLICE_DB))
$(FLAT)/keys/top: FORCE
	$(call content_key,$(CHECK_TOP_DB) flow/checks/flat_timing.tcl,$(CHECK_TOP_DB) $(CHECK_TOP_SPEF))

$(FLAT_SLICE_NETLIST): $(FLAT)/keys/slice
	$(call layout_checks,flow/checks/flat_timing.tcl,$(FLAT)/slice_netlist.log,FLAT_STEP=netlist FLAT_DB=$(CHECK_SLICE_DB) FLAT_OUT=$@)

$(FLAT_TOP_NETLIST): $(FLAT)/keys/top
	$(call layout_checks,flow/checks/flat_timing.tcl,$(FLAT)/top_netlist.log,FLAT_STEP=netlist FLAT_DB=$(CHECK_TOP_DB) FLAT_OUT=$@ \
	  $(if $(CHECK_TOP_SPEF),,FLAT_ESTIMATE_SPEF=$(FLAT_TOP_ESTIMATE)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS_SS) $(CHECK_TOP_SLICE_LEF:.lef=_ss.lib)")

# flat_run: mode, corner, libraries, report; a session that stops without a verdict fails
define flat_run
	@echo "flat-timing: $(1) $(2), report $(4)"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(3)" FLAT_OUT=$(4) FLAT_SDC=$(TOP_SDC) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_STATE=$(FLAT_TOP_STATE) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	  sta -no_splash -threads 1 -exit flow/checks/flat_timing.tcl > $(4:.txt=.log) 2>&1; status=$$?; \
	grep '^flat:' $(4) 2>/dev/null | sed 1,3d; \
	if [ $$status -ne 0 ] || ! grep -q '^flat: PASS' $(4) 2>/dev/null; then \
	  grep -q '^flat: FAIL' $(4) 2>/dev/null || { grep -m3 -i 'error' $(4:.txt=.log); \
	    echo "flat: FAIL $(1) $(2): the timer stopped without a verdict (exit $$status)" | tee -a $(4); }; \
	  exit 1; fi
endef

# Each mode and corner is a session of its own, three at a time with a thread each (about 8 GB each)
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat-timing: $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)
	@rm -f $(FLAT)/*_*.txt
	@$(MAKE) --no-print-directory -k -j3 $(addprefix flat-run-,$(FLAT_RUNS)); status=$$?; \
	grep -h -E '^flat: (FAIL|PASS|ESTIMATE)' $(FLAT)/*_*.txt | sort -u > $(FLAT)/summary.txt; cat $(FLAT)/summary.txt; \
	exit $$status

flat-run-%:
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(if $(filter %_fast,$*),$(ASAP7_FF_LIBS) $(FLAT_MACRO_LIBS_FF),$(ASAP7_SS_LIBS) $(FLAT_MACRO_LIBS_SS)),$(FLAT)/$*.txt)

# Plant a slice parasitics file without nets: the slices are then timed bare, which must fail
flat-timing-fault: $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)
	@mkdir -p $(PROJECT_CHECKS)/faults
	$(call expect_failure,$(MAKE) --no-print-directory flat-run-func_slow FLAT=$(PROJECT_CHECKS)/faults \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_ESTIMATE=$(FLAT_TOP_ESTIMATE) \
	  CHECK_SLICE_SPEF=tests/cases/flat_empty.spef,$(PROJECT_CHECKS)/faults/flat.log,^flat: FAIL.*without parasitics)

# VDDPLL static drop with the PLL's 3 mA, fed from the west-edge pins
VDDPLL_REPORT := $(PROJECT_CHECKS)/vddpll_drop.txt
vddpll-drop:
	$(call layout_checks,flow/checks/vddpll_drop.tcl,$(PROJECT_CHECKS)/vddpll_drop.log,VDDPLL_DB=$(CHECK_TOP_DB) \
	  VDDPLL_OUT=$(VDDPLL_REPORT) VDDPLL_PLL_LIB=$(TOP_PLL_VIEWS)/noosa_pll_ss.lib) \
	  || { cat $(VDDPLL_REPORT); exit 1; }
	@cat $(VDDPLL_REPORT)

# Plant narrow VDDPLL feeds (0.1 um for 2 um): the drop must then miss
vddpll-drop-fault:
	$(call layout_checks,tests/cases/vddpll_narrow.tcl,$(PROJECT_CHECKS)/faults/vddpll_narrow.log,\
	  VDDPLL_DB=$(CHECK_TOP_DB) VDDPLL_FAULT_DB=$(PROJECT_CHECKS)/faults/vddpll_narrow.odb)
	$(call expect_failure,$(MAKE) --no-print-directory vddpll-drop CHECK_TOP_DB=$(PROJECT_CHECKS)/faults/vddpll_narrow.odb \
	  VDDPLL_REPORT=$(PROJECT_CHECKS)/faults/vddpll_drop.txt,$(PROJECT_CHECKS)/faults/vddpll.log,^vddpll: FAIL)

# Keep-out and VDDPLL report of the acceptance, on the same top database
KEEPOUT_REPORT_LEFS = $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLL_VIEWS)/noosa_pll.lef $(CHECK_TOP_SLICE_LEF)
keepout-report: vddpll-drop
	python3 scripts/keepout_report.py --def $(CHECK_TOP_DEF) --lef $(KEEPOUT_REPORT_LEFS) --drop $(VDDPLL_REPORT) \
	  --out $(PROJECT_CHECKS)/keepout_report.txt

# Plant a cell, a wire and a strap in the halo (the keep-out check's own bad case): the report must fail
keepout-report-fault: vddpll-drop
	@mkdir -p $(PROJECT_CHECKS)/faults
	sed 's|^vddpll: database .*|vddpll: database tests/cases/keepout_bad.odb|' $(VDDPLL_REPORT) \
	  > $(PROJECT_CHECKS)/faults/vddpll_for_bad.txt
	$(call expect_failure,python3 scripts/keepout_report.py --def tests/cases/keepout_bad.def --lef $(KEEPOUT_REPORT_LEFS) \
	  --drop $(PROJECT_CHECKS)/faults/vddpll_for_bad.txt --out $(PROJECT_CHECKS)/faults/keepout_report.txt,\
	  $(PROJECT_CHECKS)/faults/keepout_report.log)
