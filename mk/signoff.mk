# Sign-off of every level

SIGNOFF_THREADS ?= $(THREADS)

# RELEASE=1 applies the release bars at both levels: nothing may be open
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)

# Each level is built to GDS, then judged by the sign-off command; the project's own checks
# follow. Every step runs even when an earlier one fails, and the summary names the failures.
SIGNOFF_STEPS := \
  signoff-slice \
  signoff-top \
  xcheck \
  scan-shift \
  check-slice \
  project-checks \
  keepout-report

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

# Further draws of DRC windows at each level, each in its own folder
DRC_SEEDS ?= 2 3

.PHONY: drc-draws
drc-draws:
	@failed=""; \
	for seed in $(DRC_SEEDS); do \
	  for level in slice top; do \
	    echo "drc-draws: $$level, seed $$seed"; \
	    signoff run signoff/$$level.toml --only drc --seed $$seed -j $(SIGNOFF_THREADS) \
	      --out $(BUILD)/signoff/drc_$${level}_seed$$seed || failed="$$failed $$level/$$seed"; \
	  done; \
	done; \
	python3 scripts/drc_windows.py $(BUILD)/signoff || failed="$$failed windows"; \
	$(MAKE) --no-print-directory drc-windows-fault || failed="$$failed windows-fault"; \
	if [ -n "$$failed" ]; then echo "drc-draws: failed:$$failed"; exit 1; fi

# Drop one window layout from a copy of the slice's draw: the coverage count must fail
.PHONY: drc-windows-fault
drc-windows-fault:
	@rm -rf $(BUILD)/signoff/windows_fault && mkdir -p $(BUILD)/signoff/windows_fault/slice/drc
	@cp $(BUILD)/signoff/slice/report.json $(BUILD)/signoff/windows_fault/slice/
	@cp $(BUILD)/signoff/slice/drc/window*.gds $(BUILD)/signoff/windows_fault/slice/drc/
	@rm $(BUILD)/signoff/windows_fault/slice/drc/window0.gds
	@! python3 scripts/drc_windows.py $(BUILD)/signoff/windows_fault > $(BUILD)/signoff/windows_fault/check.log
	@grep 'window layouts for' $(BUILD)/signoff/windows_fault/check.log
	@echo "drc-windows-fault: the coverage count failed on a missing window, as it must"
