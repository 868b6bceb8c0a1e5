# Layout tool recipe for the project checks

CHECK_LAYPNR := laypnr -threads 3 -no_splash -exit

# layout_checks: script, log, environment (NAME=VALUE ..); at most three threads
define layout_checks
	@mkdir -p $(dir $(2))
	@echo "layout: $(1), log $(2)"
	@$(3) FLOW_HOME=$(FLOW_HOME) SS_LIBS="$(ASAP7_SS_LIBS) $(SRAM_LIBS)" FF_LIBS="$(ASAP7_FF_LIBS) $(SRAM_LIBS)" \
	  $(CHECK_LAYPNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# sdc_start_points: level, netlist, constraints, macro views, mode, log
# The layout tool warns STA-1554 when an exception names a pin at which no path can start,
# and such an exception constrains nothing. The check fails on that warning, and on a session
# that did not reach the end of the constraints.
define sdc_start_points
	$(call layout_checks,flow/checks/sdc_starts.tcl,$(6),CHECK_LEVEL=$(1) CHECK_NETLIST=$(2) CHECK_SDC=$(3) \
	  CHECK_VIEWS="$(4)" CHECK_MODE=$(5))
	@grep -q '^sdc: $(3) read in mode $(5)$$' $(6) || { echo "sdc: FAIL $(1) $(5), $(3) was not read to its end, log $(6)"; exit 1; }
	@if grep -E 'STA-155[45]' $(6); then echo "sdc: FAIL $(1) $(5), an exception of $(3) names a pin at which no path can start"; exit 1; fi
	@echo "sdc: PASS $(1) $(5), every exception of $(3) names a start point"
endef
