# Stand-alone hand-off constraints

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(BUILD)/checks/handoff_sdc
HANDOFF_LEVELS ?= dls_ring acamar_dls
HANDOFF_MODES ?= func shift bist
HANDOFF_CORNERS ?= slow fast
HANDOFF_FLOW ?= $(BUILD)/flow
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_THREADS ?= 4
HANDOFF_JOBS ?= 4
HANDOFF_PYTHON ?= python3
HANDOFF_BLOCK_acamar_dls ?= dls_ring
HANDOFF_CASE ?= tests/cases/handoff_sdc/acamar_dls_func_link_late.sdc

# $(call handoff_write,LEVEL,MODE,CORNER) writes one level's constraints for one mode and corner
define handoff_write
echo "writing $(HANDOFF)/$(1)_$(2)_$(3).sdc"; \
HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_OUT=$(HANDOFF) HANDOFF_FLOW=$(HANDOFF_FLOW) \
  HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF)/$(1)/parasitics HANDOFF_BLOCK=$(HANDOFF_BLOCK_$(1)) \
  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
  > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 \
  || { echo "FAIL writing $(1)_$(2)_$(3).sdc:"; grep -E '^(FAIL|Error|\[ERROR|constraint fault)' $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log | head -10; exit 1; }; 
endef

# $(call handoff_check,LEVELS,MODES) reads the files back, one thread a session and HANDOFF_JOBS sessions at once
handoff_check = $(HANDOFF_PYTHON) scripts/handoff_sdc_check.py --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
  --flow $(HANDOFF_FLOW) --levels "$(1)" --modes "$(2)" --corners "$(HANDOFF_CORNERS)" \
  $(foreach level,$(1),$(if $(HANDOFF_BLOCK_$(level)),--block $(level)=$(HANDOFF_BLOCK_$(level)))) \
  --jobs $(HANDOFF_JOBS) --threads 1

# Write the constraints of every level, mode and corner, with the partition budgets beside them
handoff-sdc:
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_write,$(level),$(mode),$(corner)))))
	cp constraints/budgets.rst $(HANDOFF)/budgets.rst
	@ls $(HANDOFF)/*.sdc $(HANDOFF)/budgets.rst

# Read each file back on the sign-off run's extraction and compare the worst slacks
check-handoff-sdc:
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@$(call handoff_check,$(HANDOFF_LEVELS),$(HANDOFF_MODES)) --source --out $(HANDOFF_LOGS)/check \
	  --report $(HANDOFF_LOGS)/sdc_check.txt

# The bad case has the router input link's delay raised by 1 ns, so the check must fail on it
check-handoff-sdc-case:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "case $(HANDOFF_CASE)"
	@if $(call handoff_check,acamar_dls,func) --sdc acamar_dls_func=$(HANDOFF_CASE) \
	    --out $(HANDOFF_LOGS)/case > $(HANDOFF_LOGS)/case.txt 2>&1; then \
	  cat $(HANDOFF_LOGS)/case.txt; echo "FAIL case: the check passed on $(HANDOFF_CASE)"; exit 1; \
	fi; \
	cat $(HANDOFF_LOGS)/case.txt; \
	if grep -q '^FAIL acamar_dls func slow: the hand-off SDC differs from sign-off' $(HANDOFF_LOGS)/case.txt \
	    && ! grep -E '^FAIL' $(HANDOFF_LOGS)/case.txt | grep -v 'differs from sign-off' | grep -q .; then \
	  echo "PASS case: the check failed on the raised link delay, as expected"; \
	else \
	  echo "FAIL case: the check failed, but not on the raised link delay alone"; exit 1; \
	fi

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-case
