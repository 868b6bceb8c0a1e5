# Layout tool recipe for the project checks

CHECK_LAYPNR := laypnr -threads 3 -no_splash -exit

# layout_checks: script, log, environment (NAME=VALUE ..); at most three threads
define layout_checks
	@mkdir -p $(dir $(2))
	@echo "layout: $(1), log $(2)"
	@$(3) FLOW_HOME=$(FLOW_HOME) SS_LIBS="$(ASAP7_SS_LIBS) $(SRAM_LIBS)" FF_LIBS="$(ASAP7_FF_LIBS) $(SRAM_LIBS)" \
	  $(CHECK_LAYPNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef
