# Equivalence checker recipes

EQCHECK_WALL_S ?= 480
EQUIVALENCE_SLICE_JOB := tools/eqcheck_slice.job.in
EQUIVALENCE_EXIT_SAME := 0
EQUIVALENCE_EXIT_DIFFERENT := 1
comma := ,
EQCHECK_LIBERTY := $(subst ' ','$(comma) ',$(patsubst %,'%',$(SYNTH_LIBS)))

# equivalence_reference: top, RTL files, parameters (NAME=VALUE,..), output ports the netlist lacks, reference file
# The reference reads the synthesis libraries, so that the memories become boxes compared at their pins.
define equivalence_reference
	@mkdir -p $(dir $(5))
	@echo "reference: $(1) into $(5)"
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -G ,$(subst $(comma), ,$(3))) \
	  $(addprefix --remove-port ,$(4)) --threads $(EQUIVALENCE_THREADS) --findings $(5).findings -o $(5) $(2) \
	  > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }
	@test -s $(5) && test -f $(5).boxes || { echo "reference: $(5) or its boxes missing"; exit 1; }
endef

# equivalence_check: work folder with the inputs in its in/, job template, exit code wanted
# The checker refuses paths through a symbolic link, so it runs in the resolved folder.
# Any exit but the one wanted fails, a time-out or no answer (2) included.
define equivalence_check
	@test -s $(1)/in/ref.v && test -s $(1)/in/net.v || { echo "equivalence: inputs missing in $(1)/in"; exit 1; }
	@sed -e "s|@LIBERTY_FILES@|$(EQCHECK_LIBERTY)|" -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' \
	  -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' $(2) > $(1)/job.yaml
	@rm -f $(1)/report.json $(1)/eqcheck.log $(1)/eqcheck.out $(1)/exit_code
	@echo "equivalence: $(EQCHECK) in $$(realpath $(1)), budget $(EQCHECK_WALL_S) s, exit $(3) wanted"
	@cd "$$(realpath $(1))" && { SECONDS=0; $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.out \
	  | grep --line-buffered -E '^eqcheck:|Verdict:'; echo $${PIPESTATUS[0]} > exit_code; \
	  echo "equivalence: exit $$(cat exit_code) after $$SECONDS s"; }
	@code=$$(cat $(1)/exit_code); if [ "$$code" != "$(3)" ]; then \
	  echo "equivalence: FAILED, exit $$code where $(3) was wanted (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run)"; \
	  tail -5 $(1)/eqcheck.out; exit 1; fi
	@echo "equivalence: exit $(3) as wanted"
endef
