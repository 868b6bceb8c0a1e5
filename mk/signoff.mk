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
