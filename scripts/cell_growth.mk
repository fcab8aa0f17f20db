# Cell growth from synthesis to the final layout

CELL_GROWTH_PYTHON ?= python3
CELL_GROWTH_SYNTH ?= $(or $(SYNTH_OUT),$(BUILD)/synth)
CELL_GROWTH_FLOW ?= $(or $(FLOW_OUT),$(BUILD)/flow)
# The partition is counted with the base top only, unless CHECK_PARTITION asks for it again. A
# derivative top is compared with the base top, read from the same build.
CELL_GROWTH_LEVELS ?= $(strip $(if $(CHECK_PARTITION),dls_ring) $(TOP))
CELL_GROWTH_AGAINST ?= $(if $(filter-out $(BASE_TOP),$(TOP)),$(TOP)=$(BASE_TOP))
CELL_GROWTH_REPORT ?= $(or $(TOP_CHECKS),$(BUILD)/checks)/cell_growth.txt
CELL_GROWTH_CASE := tests/cases/cell_growth
CELL_GROWTH_CASE_OUT ?= $(BUILD)/checks/cell_growth_case.txt

.PHONY: cell-growth cell-growth-case

# Count each level's cells at every stage and split the growth by cause
cell-growth:
	$(CELL_GROWTH_PYTHON) scripts/cell_growth.py --synth $(CELL_GROWTH_SYNTH) --flow $(CELL_GROWTH_FLOW) \
	  --levels "$(CELL_GROWTH_LEVELS)" --report $(CELL_GROWTH_REPORT)$(foreach pair,$(CELL_GROWTH_AGAINST), \
	  --against $(pair))

# See the count fail on a small build whose final layout holds a cell of no known kind
# expected.txt lists the lines that the failing count must print.
cell-growth-case:
	@mkdir -p $(dir $(CELL_GROWTH_CASE_OUT))
	@echo "bad case $(CELL_GROWTH_CASE)/spare_cell: spare_buffer_1 in the final DEF"
	@if $(CELL_GROWTH_PYTHON) scripts/cell_growth.py --build $(CELL_GROWTH_CASE)/spare_cell --levels dls_ring \
	    > $(CELL_GROWTH_CASE_OUT) 2>&1; then \
	  echo "FAIL bad case: the count passed"; exit 1; \
	fi; \
	failed=0; \
	while read -r line; do \
	  if grep -F -q -x -- "$$line" $(CELL_GROWTH_CASE_OUT); then \
	    echo "PASS bad case: '$$line'"; \
	  else \
	    echo "FAIL bad case: no line '$$line'"; failed=1; \
	  fi; \
	done < $(CELL_GROWTH_CASE)/expected.txt; \
	if [ $$failed != 0 ]; then tail -5 $(CELL_GROWTH_CASE_OUT); fi; \
	exit $$failed
