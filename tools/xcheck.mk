# Four-state reset simulation recipe

# xcheck_simulate: run name, RTL files, plusargs; leaves the log and the exit code in the run folder
define xcheck_simulate
	@for file in $(XCHECK_MEMORIES) $(XCHECK_CELLS); do \
	  test -f $$file || { echo "xcheck: missing simulation model $$file"; exit 1; }; done
	@mkdir -p $(XCHECK_DIR)/$(1)
	@echo "xcheck: simulating $(1), log $(XCHECK_DIR)/$(1)/sim.log"
	@$(POPPY) sim --timescale 1ps/1ps $(XCHECK_MODELS) $(2) $(XCHECK_MEMORIES) \
	  $(foreach cells,$(XCHECK_CELLS),-v $(cells)) $(XCHECK_BENCH) --top xcheck_tb \
	  --seed $(XCHECK_SEED) -nospecify --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
	  $(3) > $(XCHECK_DIR)/$(1)/sim.log 2>&1; echo $$? > $(XCHECK_DIR)/$(1)/exit_code
	@grep -E '^[0-9]+ ps (phase|.*: )|^xcheck:|^XCHECK' $(XCHECK_DIR)/$(1)/sim.log | head -40 || true
endef
