# Stand-alone hand-off constraints

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(BUILD)/checks/handoff_sdc
HANDOFF_LEVELS ?= dls_ring acamar_dls acamar_dls_2k
HANDOFF_GRADES ?= 150 140
HANDOFF_MODES ?= func shift bist
HANDOFF_CORNERS ?= slow fast
HANDOFF_FLOW ?= $(BUILD)/flow
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_THREADS ?= 4
HANDOFF_JOBS ?= 4
HANDOFF_PYTHON ?= python3
HANDOFF_BLOCK_acamar_dls ?= dls_ring
HANDOFF_BLOCK_acamar_dls_2k ?= dls_ring
# Acamar-DLS-2K has the base top's instance names and ports, and takes its constraints
HANDOFF_SOURCE_acamar_dls_2k ?= constraints/acamar_dls.sdc
HANDOFF_CASE ?= tests/cases/handoff_sdc/acamar_dls_150_func_link_late.sdc
HANDOFF_CASE_GRADE ?= 150

# Sign-off run of each grade, as signoff/LEVEL_150.toml and signoff/LEVEL.toml name them
handoff_run_150 = $(1)_150
handoff_run_140 = $(1)

# $(call handoff_write,LEVEL,GRADE,MODE,CORNER) writes one level's constraints for one grade, mode and corner
# into the level's own folder. SPEED_GRADE is given on every session, because make exports its own
# default grade.
define handoff_write
echo "writing $(HANDOFF)/$(1)/$(1)_$(2)_$(3)_$(4).sdc"; \
HANDOFF_LEVEL=$(1) HANDOFF_GRADE=$(2) SPEED_GRADE=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_OUT=$(HANDOFF)/$(1) \
  HANDOFF_FLOW=$(HANDOFF_FLOW) HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF)/$(call handoff_run_$(2),$(1))/parasitics \
  HANDOFF_BLOCK=$(HANDOFF_BLOCK_$(1)) $(if $(HANDOFF_SOURCE_$(1)),HANDOFF_SOURCE=$(HANDOFF_SOURCE_$(1))) \
  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
  > $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_$(4).log 2>&1 \
  || { echo "FAIL writing $(1)_$(2)_$(3)_$(4).sdc:"; grep -E '^(FAIL|Error|\[ERROR|constraint fault)' $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_$(4).log | head -10; exit 1; }; 
endef

# $(call handoff_check,LEVELS,GRADES,MODES) reads the files back, one thread a session and HANDOFF_JOBS sessions at once
handoff_check = $(HANDOFF_PYTHON) scripts/handoff_sdc_check.py --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
  --flow $(HANDOFF_FLOW) --levels "$(1)" --grades "$(2)" --modes "$(3)" --corners "$(HANDOFF_CORNERS)" \
  $(foreach level,$(1),$(if $(HANDOFF_BLOCK_$(level)),--block $(level)=$(HANDOFF_BLOCK_$(level)))) \
  $(foreach level,$(1),$(if $(HANDOFF_SOURCE_$(level)),--source-sdc $(level)=$(HANDOFF_SOURCE_$(level)))) \
  --jobs $(HANDOFF_JOBS) --threads 1

# Write the constraints of every level, grade, mode and corner, with the partition budgets beside the
# partition's. Constraints files at the top of the hand-off folder, of the earlier layout, are
# removed first, because a receiver could take them for current.
handoff-sdc:
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@rm -f $(HANDOFF)/*.sdc $(HANDOFF)/budgets.rst
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_write,$(level),$(grade),$(mode),$(corner))))))
	mkdir -p $(HANDOFF)/dls_ring && cp constraints/budgets.rst $(HANDOFF)/dls_ring/budgets.rst
	@ls $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/*.sdc) $(HANDOFF)/dls_ring/budgets.rst

# Read each file back on the extraction of its grade's sign-off run and compare the worst slacks
check-handoff-sdc:
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@$(call handoff_check,$(HANDOFF_LEVELS),$(HANDOFF_GRADES),$(HANDOFF_MODES)) --source --out $(HANDOFF_LOGS)/check \
	  --report $(HANDOFF_LOGS)/sdc_check.txt

# The first bad case has the router input link's delay raised by 1 ns, so the check must fail on it
# The second reads the partition's 140 MHz func file in place of its 150 MHz ones. Every grade
# shows the same worst slacks, because a borrowing latch sets them, so only the clock periods differ.
check-handoff-sdc-case:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "case $(HANDOFF_CASE)"
	@if $(call handoff_check,acamar_dls,$(HANDOFF_CASE_GRADE),func) --sdc acamar_dls_$(HANDOFF_CASE_GRADE)_func=$(HANDOFF_CASE) \
	    --out $(HANDOFF_LOGS)/case > $(HANDOFF_LOGS)/case.txt 2>&1; then \
	  cat $(HANDOFF_LOGS)/case.txt; echo "FAIL case: the check passed on $(HANDOFF_CASE)"; exit 1; \
	fi; \
	cat $(HANDOFF_LOGS)/case.txt; \
	if grep -q '^FAIL acamar_dls $(HANDOFF_CASE_GRADE) func slow: the hand-off SDC differs from sign-off' $(HANDOFF_LOGS)/case.txt \
	    && ! grep -E '^FAIL' $(HANDOFF_LOGS)/case.txt | grep -v 'differs from sign-off' | grep -q .; then \
	  echo "PASS case: the check failed on the raised link delay, as expected"; \
	else \
	  echo "FAIL case: the check failed, but not on the raised link delay alone"; exit 1; \
	fi
	@echo "case $(HANDOFF)/dls_ring/dls_ring_140_func_slow.sdc read as grade 150"
	@if $(call handoff_check,dls_ring,150,func) --sdc dls_ring_150_func=$(HANDOFF)/dls_ring/dls_ring_140_func_slow.sdc \
	    --out $(HANDOFF_LOGS)/case_grade > $(HANDOFF_LOGS)/case_grade.txt 2>&1; then \
	  cat $(HANDOFF_LOGS)/case_grade.txt; echo "FAIL case: the check passed on the 140 MHz file"; exit 1; \
	fi; \
	cat $(HANDOFF_LOGS)/case_grade.txt; \
	if grep -q "^FAIL dls_ring 150 func slow: the hand-off SDC's clock periods differ from sign-off" $(HANDOFF_LOGS)/case_grade.txt \
	    && ! grep -E '^FAIL' $(HANDOFF_LOGS)/case_grade.txt | grep -v 'clock periods differ from sign-off' | grep -q .; then \
	  echo "PASS case: the check failed on the clock periods of the wrong grade, as expected"; \
	else \
	  echo "FAIL case: the check failed, but not on the clock periods alone"; exit 1; \
	fi

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-case
