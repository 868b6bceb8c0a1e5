# ECO 1: saturating error counters, applied to a copy of the released sources

ECO1_BUILD := $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched.key

# Copy the released RTL and testbench, then apply the ECO's patches to the copy
$(ECO1_SRC)/patched.key: FORCE
	$(call content_key,$(wildcard rtl/*.sv tb/*.sv) $(ECO1_PATCHES),)
	@if [ ! -f $(ECO1_SRC)/applied ] || ! cmp -s $@ $(ECO1_SRC)/applied; then \
	  rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/ && \
	  for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done && cp $@ $(ECO1_SRC)/applied; \
	fi
