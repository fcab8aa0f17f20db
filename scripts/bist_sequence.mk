# BIST sequence of the integration notes

BIST_SEQUENCE_PYTHON ?= python3
BIST_SEQUENCE_BAD := tests/cases/bist_sequence_bad
BIST_SEQUENCE_2K := --source tests/cases/bist_sequence_2k.toml --document doc/bist_sequence_2k.rst
# Log of the derivative's netlist BIST simulation, whose cycle count its notes give
BIST_SEQUENCE_CYCLES_2K ?= $(BUILD)/checks/acamar_dls_2k/bist.log

.PHONY: bist-sequence-doc bist-sequence-check bist-sequence-check-2k

# Write the tables from the source, and the derivative's notes with its netlist BIST cycle count
bist-sequence-doc:
	$(BIST_SEQUENCE_PYTHON) scripts/bist_sequence.py
	$(BIST_SEQUENCE_PYTHON) scripts/bist_sequence.py $(BIST_SEQUENCE_2K) --cycles $(BIST_SEQUENCE_CYCLES_2K)

# Compare the committed tables with the source, then see the check fail on the bad copy
# The bad copy's expected.txt lists the lines that the failing check must print. The derivative's
# notes must differ from a log that gives another cycle count; they are compared with its own
# netlist BIST run by bist-sequence-check-2k, once the routed netlists have been simulated.
bist-sequence-check:
	$(BIST_SEQUENCE_PYTHON) scripts/bist_sequence.py --check
	@out=$$(mktemp); \
	echo "bad case $(BIST_SEQUENCE_BAD)/bist_sequence.toml"; \
	if $(BIST_SEQUENCE_PYTHON) scripts/bist_sequence.py --check --source $(BIST_SEQUENCE_BAD)/bist_sequence.toml \
	    > $$out 2>&1; then \
	  echo "FAIL bad case: the check passed"; rm -f $$out; exit 1; \
	fi; \
	failed=0; \
	while read -r pattern; do \
	  case "$$pattern" in '#'*|'') continue;; esac; \
	  if grep -E -q -e "$$pattern" $$out; then \
	    echo "PASS bad case: '$$(grep -E -m1 -e "$$pattern" $$out)'"; \
	  else \
	    echo "FAIL bad case: no line matches '$$pattern'"; failed=1; \
	  fi; \
	done < $(BIST_SEQUENCE_BAD)/expected.txt; \
	rm -f $$out; \
	exit $$failed
	@out=$$(mktemp); \
	echo "bad case $(BIST_SEQUENCE_BAD)/bist_2k_cycles.log as the derivative's netlist BIST log"; \
	if $(BIST_SEQUENCE_PYTHON) scripts/bist_sequence.py $(BIST_SEQUENCE_2K) --check \
	    --cycles $(BIST_SEQUENCE_BAD)/bist_2k_cycles.log > $$out 2>&1; then \
	  echo "FAIL bad case: the check passed"; rm -f $$out; exit 1; \
	fi; \
	pattern='^\+A run takes 2,000 cycles'; \
	if grep -E -q -e "$$pattern" $$out; then \
	  echo "PASS bad case: '$$(grep -E -m1 -e "$$pattern" $$out)'"; rm -f $$out; \
	else \
	  echo "FAIL bad case: no line matches '$$pattern'"; tail -5 $$out; rm -f $$out; exit 1; \
	fi

# Compare the derivative's notes with its source and with the cycle count of its netlist BIST run
bist-sequence-check-2k:
	$(BIST_SEQUENCE_PYTHON) scripts/bist_sequence.py $(BIST_SEQUENCE_2K) --cycles $(BIST_SEQUENCE_CYCLES_2K) --check
