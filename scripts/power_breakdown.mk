# Workload power by group and by unit

POWER_BREAKDOWN_PYTHON ?= python3
POWER_BREAKDOWN_SIGNOFF ?= $(BUILD)/signoff
POWER_BREAKDOWN_LEVELS ?= dls_ring acamar_dls
POWER_BREAKDOWN_REPORT ?= $(BUILD)/checks/power_breakdown.txt
POWER_BREAKDOWN_STA ?= openroad -no_splash -no_init -exit -threads 1
POWER_BREAKDOWN_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_BREAKDOWN_CASE := tests/cases/power_breakdown
POWER_BREAKDOWN_CASE_OUT ?= $(BUILD)/checks/power_breakdown_case.txt

.PHONY: power-breakdown power-breakdown-case

# Split each level's power from the sign-off run by group and by unit
# OpenROAD gives the clock-pin power of every register, latch and macro first, one session a level.
power-breakdown:
	$(POWER_BREAKDOWN_PYTHON) scripts/power_breakdown.py --signoff $(POWER_BREAKDOWN_SIGNOFF) \
	  --levels "$(POWER_BREAKDOWN_LEVELS)" --report $(POWER_BREAKDOWN_REPORT) \
	  --sta "$(POWER_BREAKDOWN_STA)" --liberty $(POWER_BREAKDOWN_LIBERTY)

# See the breakdown fail on two small tops
# stale_partition: a partition's own power changed after the top's run. bad_row: a row of the
# power table holds a field that is no number. Each case's expected.txt lists the lines that the
# failing run must print.
power-breakdown-case:
	@mkdir -p $(dir $(POWER_BREAKDOWN_CASE_OUT))
	@failed=0; \
	for case in stale_partition bad_row; do \
	  folder=$(POWER_BREAKDOWN_CASE)/$$case; \
	  echo "bad case $$folder"; \
	  if $(POWER_BREAKDOWN_PYTHON) scripts/power_breakdown.py --signoff $$folder --levels acamar_dls \
	      --clock-pins $$folder/clock_pins --report $(BUILD)/checks/power_breakdown_case/$$case.txt \
	      > $(POWER_BREAKDOWN_CASE_OUT) 2>&1; then \
	    echo "FAIL bad case $$case: the breakdown passed"; failed=1; continue; \
	  fi; \
	  while read -r line; do \
	    if grep -F -q -x -- "$$line" $(POWER_BREAKDOWN_CASE_OUT); then \
	      echo "PASS bad case $$case: '$$line'"; \
	    else \
	      echo "FAIL bad case $$case: no line '$$line'"; failed=1; tail -5 $(POWER_BREAKDOWN_CASE_OUT); \
	    fi; \
	  done < $$folder/expected.txt; \
	done; \
	exit $$failed
