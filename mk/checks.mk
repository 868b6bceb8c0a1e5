# Checks of the placed slice

CHECK_BUILD := $(BUILD)/checks

.PHONY: check-placed-slice check-placed-fault early-slice early-top

# Hold the placed slice to its macros, supplies and placement rules
check-placed-slice: $(BUILD)/slice/5_place.odb
	@$(MAKE) -s --no-print-directory placed-check-of DB=$< LOG=$(CHECK_BUILD)/placed_slice.log
	@grep '^check:' $(CHECK_BUILD)/placed_slice.log

# Plant an overlapping macro and a loose supply pin: the check must fail
check-placed-fault: $(BUILD)/slice/5_place.odb
	$(call layout,tests/cases/placed_bad.tcl,$(CHECK_BUILD)/placed_bad_make.log,CHECK_DB=$< BAD_DB=$(CHECK_BUILD)/placed_bad.odb)
	@mkdir -p $(CHECK_BUILD)
	@echo "check: planted faults must fail the placed check"
	@! $(MAKE) -s --no-print-directory placed-check-of DB=$(CHECK_BUILD)/placed_bad.odb LOG=$(CHECK_BUILD)/placed_bad.log
	@grep '^check: MISS' $(CHECK_BUILD)/placed_bad.log

.PHONY: placed-check-of
placed-check-of:
	$(call layout,flow/checks/placed.tcl,$(LOG),CHECK_DB=$(DB))

# Constraints and taps of the placed slice and the synthesized top, before routing
early-slice: $(BUILD)/slice/5_place.def
	signoff run signoff/slice.toml --early $< --out $(BUILD)/early/slice

early-top: $(BUILD)/top/synth/noosa_top.v
	signoff run signoff/top.toml --early $(BUILD)/top/synth/noosa_top.v --out $(BUILD)/early/top

# Constraints of both levels, read on their synthesized netlists in every mode
SDC_CHECKS := $(CHECK_BUILD)/sdc
SDC_FAULT := tests/cases/top_lock_hold.sdc

.PHONY: sdc-check sdc-check-slice sdc-check-top sdc-check-of sdc-check-fault
sdc-check: sdc-check-slice sdc-check-top

sdc-check-slice: $(BUILD)/slice/synth.v
	$(call sdc_start_points,noosa_slice,$<,$(SLICE_SDC),,flow,$(SDC_CHECKS)/slice_flow.log)
	$(call sdc_start_points,noosa_slice,$<,$(SLICE_SDC),,func,$(SDC_CHECKS)/slice_func.log)
	$(call sdc_start_points,noosa_slice,$<,$(SLICE_SDC),,shift,$(SDC_CHECKS)/slice_shift.log)

sdc-check-top: $(BUILD)/top/synth/noosa_top.v
	$(call sdc_start_points,noosa_top,$<,$(TOP_SDC),$(TOP_TIMING_VIEWS),func,$(SDC_CHECKS)/top_func.log)
	$(call sdc_start_points,noosa_top,$<,$(TOP_SDC),$(TOP_TIMING_VIEWS),shift,$(SDC_CHECKS)/top_shift.log)

sdc-check-of:
	$(call sdc_start_points,noosa_top,$(TOP_NETLIST),$(SDC),$(TOP_TIMING_VIEWS),$(MODE),$(LOG))

# Plant a hold exception from LOCK, where no path starts, in a copy of the top's constraints
sdc-check-fault: $(BUILD)/top/synth/noosa_top.v
	@mkdir -p $(SDC_CHECKS)
	$(call expect_failure,$(MAKE) --no-print-directory sdc-check-of SDC=$(SDC_FAULT) MODE=func \
	  LOG=$(SDC_CHECKS)/fault_func.log,$(SDC_CHECKS)/fault.make.log,^sdc: FAIL noosa_top func)
