# Hand-off documents

BUILD ?= build
HANDOFF_PYTHON ?= python3
HANDOFF_CASES ?= $(BUILD)/handoff_docs/cases

.PHONY: handoff-docs handoff-docs-check handoff-docs-cases

HANDOFF_PRODUCTS ?= acamar_dls acamar_dls_2k

# Write the pin order and the scan chains of each product from the final layout, netlists and constraints
handoff-docs:
	for top in $(HANDOFF_PRODUCTS); do \
	  $(HANDOFF_PYTHON) scripts/pinout.py --build $(BUILD) --top $$top || exit 1; \
	  $(HANDOFF_PYTHON) scripts/scan_chains.py --build $(BUILD) --top $$top || exit 1; \
	done

# Compare the committed documents with what the build gives now
handoff-docs-check:
	@status=0; \
	for top in $(HANDOFF_PRODUCTS); do \
	  $(HANDOFF_PYTHON) scripts/pinout.py --build $(BUILD) --top $$top --check || status=1; \
	  $(HANDOFF_PYTHON) scripts/scan_chains.py --build $(BUILD) --top $$top --check || status=1; \
	done; \
	exit $$status

# $(call handoff_case,NAME,COMMAND,PATTERN) passes when COMMAND fails and prints a line matching PATTERN
handoff_case = if $(2) > $(HANDOFF_CASES)/$(1).txt 2>&1; then \
    echo "FAIL $(1): the check passed"; failed=1; \
  elif grep -E -q '$(3)' $(HANDOFF_CASES)/$(1).txt; then \
    echo "PASS $(1): the check failed with '$$(grep -E -m1 '$(3)' $(HANDOFF_CASES)/$(1).txt)'"; \
  else \
    echo "FAIL $(1): the check failed without '$(3)'"; tail -5 $(HANDOFF_CASES)/$(1).txt; failed=1; \
  fi

# Each bad case must make its --check fail with a diff of the changed row
# The trimmed copy of the top DEF must match on its own, so that the moved pin alone makes the
# difference.
handoff-docs-cases:
	@rm -rf $(HANDOFF_CASES)/pinout $(HANDOFF_CASES)/pinout_2k $(HANDOFF_CASES)/scan_chains
	@mkdir -p $(HANDOFF_CASES)
	@failed=0; \
	echo "bad case pinout: tests/cases/pinout/moved_pin.def in a trimmed copy of the top DEF"; \
	$(HANDOFF_PYTHON) tests/cases/pinout/make_case.py --def $(BUILD)/flow/acamar_dls/final.def \
	  --pins tests/cases/pinout/moved_pin.def --out $(HANDOFF_CASES)/pinout || failed=1; \
	if $(HANDOFF_PYTHON) scripts/pinout.py --build $(BUILD) --check \
	  --top-def $(HANDOFF_CASES)/pinout/trimmed.def > $(HANDOFF_CASES)/pinout_trimmed.txt 2>&1; then \
	  echo "PASS pinout_trimmed: the trimmed copy alone matches"; \
	else \
	  echo "FAIL pinout_trimmed: the trimmed copy alone differs"; tail -5 $(HANDOFF_CASES)/pinout_trimmed.txt; failed=1; \
	fi; \
	$(call handoff_case,pinout_moved,$(HANDOFF_PYTHON) scripts/pinout.py --build $(BUILD) --check \
	  --top-def $(HANDOFF_CASES)/pinout/moved.def,^\+``tick`` .* 1655\.64); \
	echo "bad case pinout_2k: the same moved pin in the derivative's top DEF"; \
	$(HANDOFF_PYTHON) tests/cases/pinout/make_case.py --def $(BUILD)/flow/acamar_dls_2k/final.def \
	  --pins tests/cases/pinout/moved_pin.def --out $(HANDOFF_CASES)/pinout_2k || failed=1; \
	$(call handoff_case,pinout_2k_moved,$(HANDOFF_PYTHON) scripts/pinout.py --build $(BUILD) --top acamar_dls_2k \
	  --check --top-def $(HANDOFF_CASES)/pinout_2k/moved.def,^\+``tick`` .* 1655\.64); \
	echo "bad case scan_chains: tests/cases/scan_chains/swap.txt in a copy of the top netlist"; \
	$(HANDOFF_PYTHON) tests/cases/scan_chains/make_case.py --top-netlist $(BUILD)/flow/acamar_dls/final.v \
	  --ring-netlist $(BUILD)/flow/dls_ring/final.v --swaps tests/cases/scan_chains/swap.txt \
	  --out $(HANDOFF_CASES)/scan_chains/acamar_dls.v || failed=1; \
	$(call handoff_case,scan_chains_swapped,$(HANDOFF_PYTHON) scripts/scan_chains.py --build $(BUILD) --check \
	  --top-netlist $(HANDOFF_CASES)/scan_chains/acamar_dls.v,^\+2 +2 +``u_ring_1`` chain 3); \
	exit $$failed
