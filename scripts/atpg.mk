# Stuck-at ATPG model and fault list

ATPG_PYTHON ?= python3
ATPG_FLOW ?= $(or $(FLOW_OUT),$(BUILD)/flow)
ATPG_OUT ?= $(BUILD)/atpg
# The bad case gives the AND-OR-invert cell the translation of the AND-OR cell
ATPG_CELLS_SWAP := sg13g2_a21oi_1=sg13g2_a21o_1
ATPG_CELLS_FAILURE := FAIL sg13g2_a21oi_1 (comb): Y 0 for {'A1': 0, 'A2': 0, 'B1': 0}, Liberty gives 1

.PHONY: atpg-model atpg-model-ring atpg-cells atpg-cells-case

# Write the flat model of the top with its four partitions, then the partition's own
atpg-model:
	@mkdir -p $(ATPG_OUT)/$(TOP)
	$(ATPG_PYTHON) scripts/atpg/model.py --netlists $(ATPG_FLOW)/$(TOP)/final.v $(ATPG_FLOW)/$(RING)/final.v \
	  --top-settings flow/$(TOP)/settings.tcl --ring-settings flow/$(RING)/settings.tcl \
	  --out $(ATPG_OUT)/$(TOP) 2>&1 | tee $(ATPG_OUT)/$(TOP)/model.log

atpg-model-ring:
	@mkdir -p $(ATPG_OUT)/$(RING)
	$(ATPG_PYTHON) scripts/atpg/model.py --netlists $(ATPG_FLOW)/$(RING)/final.v \
	  --top-settings flow/$(BASE_TOP)/settings.tcl --ring-settings flow/$(RING)/settings.tcl \
	  --out $(ATPG_OUT)/$(RING) 2>&1 | tee $(ATPG_OUT)/$(RING)/model.log

# Compare every cell translation with its Liberty function
atpg-cells:
	$(ATPG_PYTHON) scripts/atpg/cell_check.py

# See the cell check fail when one cell is translated as another
atpg-cells-case:
	@out=$$(mktemp); \
	echo "bad case: $(ATPG_CELLS_SWAP)"; \
	if $(ATPG_PYTHON) scripts/atpg/cell_check.py --swap $(ATPG_CELLS_SWAP) > $$out 2>&1; then \
	  echo "FAIL bad case: the check passed"; rm -f $$out; exit 1; \
	fi; \
	if grep -F -q -x -- "$(ATPG_CELLS_FAILURE)" $$out; then \
	  echo "PASS bad case: '$(ATPG_CELLS_FAILURE)'"; rm -f $$out; \
	else \
	  echo "FAIL bad case: no line '$(ATPG_CELLS_FAILURE)'"; tail -5 $$out; rm -f $$out; exit 1; \
	fi
