# Sign-off of every level

SIGNOFF_THREADS ?= $(THREADS)

# RELEASE=1 applies the release bars at both levels: nothing may be open
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)

# Each level of release 1.0, of ECO 1 and of ECO 2 is built to GDS, then judged by the sign-off
# command; the project's own checks of the release 1.2 layouts follow. Every step runs even when
# an earlier one fails, and the summary names the failures.
SIGNOFF_STEPS := \
  signoff-slice \
  signoff-top \
  signoff-slice-eco1 \
  signoff-top-eco1 \
  eco1-top-compare \
  signoff-slice-eco2 \
  signoff-top-eco2 \
  eco2-top-compare \
  xcheck-eco2 \
  scan-shift-eco2 \
  check-slice \
  project-checks-eco2

.PHONY: signoff signoff-slice signoff-top
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

signoff-slice: $(BUILD)/slice/noosa_slice.gds pll-views
	signoff run signoff/slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/slice

signoff-top: $(BUILD)/top/6_final.gds views-slice pll-views
	signoff run signoff/top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top

# ECO 1 starts from the rebuilt release databases of each level
.PHONY: signoff-slice-eco1 signoff-top-eco1 xcheck-eco1 scan-shift-eco1 project-checks-eco1
signoff-slice-eco1: eco1-slice eco1-synth pll-views
	signoff run signoff/slice_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/slice_eco1

signoff-top-eco1: eco1-top eco1-views $(BUILD)/top/6_final.gds pll-views
	signoff run signoff/top_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top_eco1

# The project's checks of release 1.1: the ECO slice in the released top, each in its own folder
ECO1_CHECK_VARS := \
  CHECK_SLICE_DEF=$(BUILD)/eco1/slice/7_route.def CHECK_SLICE_DB=$(BUILD)/eco1/slice/7_route.odb \
  CHECK_SLICE_SPEF=$(BUILD)/eco1/slice/7_route.spef CHECK_SLICE_LEF=$(BUILD)/eco1/slice/noosa_slice.lef \
  CHECK_TOP_SLICE_LEF=$(BUILD)/eco1/slice/noosa_slice.lef PROJECT_CHECKS=$(BUILD)/checks_eco1 \
  SCAN_SLICE_LAYOUT=$(BUILD)/eco1/slice/7_route.odb SCAN_DIR=$(BUILD)/scan_eco1 \
  XCHECK_RTL="$(patsubst rtl/%,$(BUILD)/eco1/src/rtl/%,$(sort $(wildcard rtl/*.sv)))" XCHECK_DIR=$(BUILD)/xcheck_eco1

xcheck-eco1: eco1-src
	$(MAKE) --no-print-directory xcheck $(ECO1_CHECK_VARS)

scan-shift-eco1: eco1-slice
	$(MAKE) --no-print-directory scan-shift $(ECO1_CHECK_VARS)

project-checks-eco1: eco1-slice eco1-views
	$(MAKE) --no-print-directory project-checks $(ECO1_CHECK_VARS)

# ECO 2 starts from the rebuilt release 1.1 slice and the release 1.0 top
.PHONY: signoff-slice-eco2 signoff-top-eco2 xcheck-eco2 scan-shift-eco2 project-checks-eco2
signoff-slice-eco2: eco2-slice eco2-synth pll-views
	signoff run signoff/slice_eco2.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/slice_eco2

signoff-top-eco2: eco2-top eco2-views $(BUILD)/top/6_final.gds pll-views
	signoff run signoff/top_eco2.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top_eco2

# The project's checks of release 1.2: the ECO 2 slice in the released top, each in its own folder
ECO2_CHECK_VARS := \
  CHECK_SLICE_DEF=$(BUILD)/eco2/slice/7_route.def CHECK_SLICE_DB=$(BUILD)/eco2/slice/7_route.odb \
  CHECK_SLICE_SPEF=$(BUILD)/eco2/slice/7_route.spef CHECK_SLICE_LEF=$(BUILD)/eco2/slice/noosa_slice.lef \
  CHECK_TOP_SLICE_LEF=$(BUILD)/eco2/slice/noosa_slice.lef PROJECT_CHECKS=$(BUILD)/checks_eco2 \
  SCAN_SLICE_LAYOUT=$(BUILD)/eco2/slice/7_route.odb SCAN_DIR=$(BUILD)/scan_eco2 \
  XCHECK_RTL="$(patsubst rtl/%,$(BUILD)/eco2/src/rtl/%,$(sort $(wildcard rtl/*.sv)))" XCHECK_DIR=$(BUILD)/xcheck_eco2

xcheck-eco2: eco2-src
	$(MAKE) --no-print-directory xcheck $(ECO2_CHECK_VARS)

scan-shift-eco2: eco2-slice
	$(MAKE) --no-print-directory scan-shift $(ECO2_CHECK_VARS)

project-checks-eco2: eco2-slice eco2-views
	$(MAKE) --no-print-directory project-checks $(ECO2_CHECK_VARS)

# Further draws of DRC windows at each level, each in its own folder; DRC_LEVELS="slice_eco1
# top_eco1" draws those of release 1.1
DRC_SEEDS ?= 2 3
DRC_LEVELS ?= slice top

.PHONY: drc-draws
drc-draws:
	@failed=""; \
	for seed in $(DRC_SEEDS); do \
	  for level in $(DRC_LEVELS); do \
	    echo "drc-draws: $$level, seed $$seed"; \
	    signoff run signoff/$$level.toml --only drc --seed $$seed -j $(SIGNOFF_THREADS) \
	      --out $(BUILD)/signoff/drc_$${level}_seed$$seed || failed="$$failed $$level/$$seed"; \
	  done; \
	done; \
	python3 scripts/drc_windows.py $(BUILD)/signoff --levels $(DRC_LEVELS) || failed="$$failed windows"; \
	$(MAKE) --no-print-directory drc-windows-fault || failed="$$failed windows-fault"; \
	if [ -n "$$failed" ]; then echo "drc-draws: failed:$$failed"; exit 1; fi

# Drop one window layout from a copy of the first level's draw: the coverage count must fail
DRC_FAULT_LEVEL = $(firstword $(DRC_LEVELS))
.PHONY: drc-windows-fault
drc-windows-fault:
	@rm -rf $(BUILD)/signoff/windows_fault && mkdir -p $(BUILD)/signoff/windows_fault/$(DRC_FAULT_LEVEL)/drc
	@cp $(BUILD)/signoff/$(DRC_FAULT_LEVEL)/report.json $(BUILD)/signoff/windows_fault/$(DRC_FAULT_LEVEL)/
	@cp $(BUILD)/signoff/$(DRC_FAULT_LEVEL)/drc/window*.gds $(BUILD)/signoff/windows_fault/$(DRC_FAULT_LEVEL)/drc/
	@rm $(BUILD)/signoff/windows_fault/$(DRC_FAULT_LEVEL)/drc/window0.gds
	@! python3 scripts/drc_windows.py $(BUILD)/signoff/windows_fault --levels $(DRC_FAULT_LEVEL) \
	  > $(BUILD)/signoff/windows_fault/check.log
	@grep 'window layouts for' $(BUILD)/signoff/windows_fault/check.log
	@echo "drc-windows-fault: the coverage count failed on a missing window, as it must"

# Every DRC window in which an ECO changed a cell, a wire or a shape of the slice must be among
# those that the sign-off run and the further draws of its slice level ran (scripts/eco_windows.py);
# eco-windows-top carries the same windows into the eight slices of the ECO top's GDS and sets
# them against the draws of its top level. ECO selects ECO 1 (slice_eco1, top_eco1) or ECO 2.
ECO ?= 1
ECO_WINDOWS_START = $(if $(filter 2,$(ECO)),$(BUILD)/eco1/slice,$(BUILD)/slice)
ECO_WINDOWS_FINAL = $(BUILD)/eco$(ECO)/slice
ECO_WINDOWS_ARGS = $(ECO_WINDOWS_START)/7_route.def $(ECO_WINDOWS_FINAL)/7_route.def $(BUILD)/signoff \
  --level slice_eco$(ECO) --gds $(ECO_WINDOWS_START)/noosa_slice.gds $(ECO_WINDOWS_FINAL)/noosa_slice.gds

.PHONY: eco-windows eco-windows-top eco-windows-fault
eco-windows:
	python3 scripts/eco_windows.py $(ECO_WINDOWS_ARGS)

eco-windows-top:
	python3 scripts/eco_windows.py $(ECO_WINDOWS_ARGS) --top-gds $(BUILD)/eco$(ECO)/top/6_final.gds \
	  --top-level top_eco$(ECO)

# A copy of the ECO DEF whose first signal net gains a wire along the die's bottom row and one
# up its left column, where the draws seldom fall: the check must name a changed window that
# was not drawn
eco-windows-fault:
	@mkdir -p $(BUILD)/signoff/eco_windows_fault
	@sed '/^NETS /,/+ ROUTED /s/+ ROUTED /+ ROUTED M4 ( 0 500 ) ( 100000000 * )\n      NEW M5 ( 500 0 ) ( * 100000000 )\n      NEW /' \
	  $(ECO_WINDOWS_FINAL)/7_route.def > $(BUILD)/signoff/eco_windows_fault/7_route.def
	@! python3 scripts/eco_windows.py $(ECO_WINDOWS_START)/7_route.def $(BUILD)/signoff/eco_windows_fault/7_route.def \
	  $(BUILD)/signoff --level slice_eco$(ECO) > $(BUILD)/signoff/eco_windows_fault/check.log
	@grep 'was changed and not drawn' $(BUILD)/signoff/eco_windows_fault/check.log | head -3
	@echo "eco-windows-fault: the check failed on a planted wire in windows that were not drawn, as it must"
