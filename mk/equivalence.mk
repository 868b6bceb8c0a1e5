# Equivalence of the placed slice with its RTL

EQUIVALENCE_THREADS ?= 4
include tools/equivalence.mk

EQUIVALENCE_BUILD := $(BUILD)/equivalence
EQUIVALENCE_DB ?= $(BUILD)/slice/5_place.odb
EQUIVALENCE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/slice.json'))['files']))")
EQUIVALENCE_SCAN_OUTPUTS := scan_out

.PHONY: equivalence-slice equivalence-slice-fault equivalence-slice-inputs

equivalence-slice-inputs: THREADS = $(EQUIVALENCE_THREADS)

# Write the placed netlist, and a copy without the scan outputs for the check
# Scan is held off in the check, and the chains end on flops that the RTL does not stitch.
equivalence-slice-inputs: $(EQUIVALENCE_DB)
	@rm -rf $(EQUIVALENCE_BUILD)/slice/in
	@mkdir -p $(EQUIVALENCE_BUILD)/slice/in
	$(call layout,flow/checks/write_netlist.tcl,$(EQUIVALENCE_BUILD)/logs/write_netlist.log,\
	  NETLIST_DB=$< NETLIST_OUT=$(EQUIVALENCE_BUILD)/$(notdir $(basename $<)).v NETLIST_TRIMMED=$(EQUIVALENCE_BUILD)/slice/in/net.v \
	  NETLIST_DROP_PORTS=$(EQUIVALENCE_SCAN_OUTPUTS))
	@grep '^netlist:' $(EQUIVALENCE_BUILD)/logs/write_netlist.log
	$(call equivalence_reference,noosa_slice,$(EQUIVALENCE_RTL),$(SLICE_PARAMS),$(EQUIVALENCE_SCAN_OUTPUTS),$(EQUIVALENCE_BUILD)/slice/in/ref.v)

# Prove the placed slice equal to its RTL with scan held off
equivalence-slice: equivalence-slice-inputs
	$(call equivalence_check,$(EQUIVALENCE_BUILD)/slice,$(EQUIVALENCE_SLICE_JOB),$(EQUIVALENCE_EXIT_SAME))

# Plant a wiring fault at an output: the check must find a difference
equivalence-slice-fault: equivalence-slice-inputs
	@rm -rf $(EQUIVALENCE_BUILD)/fault/in
	@mkdir -p $(EQUIVALENCE_BUILD)/fault/in
	@cp $(EQUIVALENCE_BUILD)/slice/in/ref.v $(EQUIVALENCE_BUILD)/slice/in/ref.v.boxes $(EQUIVALENCE_BUILD)/fault/in/
	python3 tests/cases/equivalence_fault.py $(EQUIVALENCE_BUILD)/slice/in/net.v $(EQUIVALENCE_BUILD)/fault/in/net.v \
	  --victim 'tx_data[0]' --source 'tx_data[1]'
	$(call equivalence_check,$(EQUIVALENCE_BUILD)/fault,$(EQUIVALENCE_SLICE_JOB),$(EQUIVALENCE_EXIT_DIFFERENT))
