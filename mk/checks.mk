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
