# BIST sequence of the integration notes

BIST_SEQUENCE_PYTHON ?= python3
BIST_SEQUENCE_BAD := tests/cases/bist_sequence_bad

.PHONY: bist-sequence-doc bist-sequence-check

# Write the tables from the source
bist-sequence-doc:
	$(BIST_SEQUENCE_PYTHON) scripts/bist_sequence.py

# Compare the committed tables with the source, then see the check fail on the bad copy
# The bad copy's expected.txt lists the lines that the failing check must print.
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
