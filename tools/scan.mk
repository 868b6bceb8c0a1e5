# Simulator recipes for the scan shift simulation

POPPY ?= poppy
SCAN_SIM_THREADS := 3
SCAN_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
SCAN_CELL_MODELS := $(foreach group,SEQ INVBUF AO OA SIMPLE,$(firstword $(wildcard \
  $(SCAN_VERILOG)/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)))
SCAN_MEMORY_MODELS := $(SCAN_VERILOG)/fakeram_256x64.v $(SCAN_VERILOG)/fakeram7_256x32.v

# scan_netlist: layout database, netlist, log
# The kit's cell models come in the RVT flavour only, so the LVT and SLVT cells are renamed
# to their RVT twins, which have the same function.
define scan_netlist
	@mkdir -p $(dir $(2)) $(dir $(3))
	@echo "scan: netlist $(2) from $(1), log $(3)"
	@SCAN_LAYOUT=$(1) SCAN_NETLIST=$(2).layout.v $(LAYPNR) -log $(3) tests/cases/scan_netlist.tcl \
	  > /dev/null 2>&1 || { tail -20 $(3); exit 1; }
	@grep '^scan' $(3) || true
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(2).layout.v > $(2)
endef

# scan_simulate: run folder, bench module, design files, plusargs
# The netlists run in four states from X, with the cells' timing left out.
define scan_simulate
	@for file in $(SCAN_CELL_MODELS) $(SCAN_MEMORY_MODELS) $(3); do \
	  test -f $$file || { echo "scan: missing simulation input $$file"; exit 1; }; done
	@test $(words $(SCAN_CELL_MODELS)) = 5 || { echo "scan: cell models missing under $(SCAN_VERILOG)/stdcell"; exit 1; }
	@mkdir -p $(1)
	@rm -f $(1)/sim.log $(1)/exit_code
	@echo "scan: simulating $(2), log $(1)/sim.log"
	@SECONDS=0; $(POPPY) sim --timescale 1ps/1ps $(3) $(SCAN_MEMORY_MODELS) $(addprefix -v ,$(SCAN_CELL_MODELS)) \
	  --top $(2) --seed 1 -nospecify --threads 1 --build-threads $(SCAN_SIM_THREADS) \
	  $(4) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code; grep -E '^(scan|SCAN)' $(1)/sim.log | head -80; \
	  echo "scan: simulation took $$SECONDS s, exit code $$(cat $(1)/exit_code)"
endef
