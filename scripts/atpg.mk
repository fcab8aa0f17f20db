# Production scan patterns

ATPG_PYTHON ?= python3
ATPG_FLOW ?= $(or $(FLOW_OUT),$(BUILD)/flow)
ATPG_OUT ?= $(BUILD)/atpg
ATPG_THREADS ?= 4
ATPG_SEED ?= 1
ATPG_ARGS ?=

# Pinned packages of the generator, in a folder of the build
ATPG_VENV := $(ATPG_OUT)/venv
ATPG_GENERATOR_PYTHON := $(ATPG_VENV)/bin/python
ATPG_CXX ?= g++
ATPG_LIBRARY := $(ATPG_OUT)/libfsim.so
ATPG_SMALL := tests/cases/atpg_small
ATPG_BAD := tests/cases/atpg_bad

# Sources that each stage reads
ATPG_MODEL_SOURCES := scripts/atpg/model.py scripts/atpg/classes.py scripts/atpg/cells.py scripts/gate_netlist.py
ATPG_GENERATOR_SOURCES := scripts/atpg/generate.py scripts/atpg/capture_model.py scripts/atpg/stil.py \
  scripts/atpg/fsim.cpp scripts/atpg/requirements.txt
ATPG_VALIDATE_SOURCES := scripts/atpg_validate.py scripts/stil_patterns.py tests/netlist/atpg_tb.sv \
  scripts/reset_x_sim.py tests/netlist/clock_gate.v

# Netlists of a level: a top with its partition, or the partition alone
atpg_netlists = $(if $(filter $(RING),$(1)),,$(ATPG_FLOW)/$(1)/final.v) $(ATPG_FLOW)/$(RING)/final.v
atpg_top_settings = flow/$(if $(filter $(RING),$(1)),$(BASE_TOP),$(1))/settings.tcl

# Bad case of the cell check: the AND-OR-invert cell with the AND-OR cell's translation
ATPG_CELLS_SWAP := sg13g2_a21oi_1=sg13g2_a21o_1
ATPG_CELLS_FAILURE := FAIL sg13g2_a21oi_1 (comb): Y 0 for {'A1': 0, 'A2': 0, 'B1': 0}, Liberty gives 1

# Validation: ATPG patterns applied serially after the chain and reset tests (every pattern also
# by parallel load), and the faults drawn from each class with the seed of the draw
# The draws after DR take each untestable cause on its own, so that every kind of proof of the
# generator meets the simulation. A fault is drawn once.
ATPG_SERIAL_PATTERNS ?= 16
ATPG_FAULT_COUNTS ?= DT=20,AU=5,DI=3,DR=3,RE=2,TI=2,AU:test_mode_constant=2,AU:lockup_timing_only=2,AU:memory_shadow=1
ATPG_FAULT_SEED ?= 1

.PHONY: atpg atpg-model atpg-generate atpg-no-ports atpg-validate atpg-validate-case atpg-cells atpg-cells-case \
  atpg-engine-check atpg-tools

# Both products: model, patterns, the coverage without ports, the validation and its bad case
atpg: atpg-engine-check
	@status=0; \
	for top in $(CHECK_TOPS); do \
	  $(MAKE) --no-print-directory atpg-validate atpg-no-ports TOP=$$top || status=1; \
	done; \
	$(MAKE) --no-print-directory atpg-validate-case TOP=$(BASE_TOP) || status=1; \
	for top in $(CHECK_TOPS); do \
	  echo "== $$top"; tail -n 4 $(ATPG_OUT)/$$top/validate.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "ATPG FAIL"; else echo "ATPG PASS"; fi; \
	exit $$status

atpg-model: $(ATPG_OUT)/$(TOP)/model.txt
atpg-generate: $(ATPG_OUT)/$(TOP)/patterns.stil
atpg-no-ports: $(ATPG_OUT)/$(TOP)/no_ports/patterns.stil
atpg-validate: $(ATPG_OUT)/$(TOP)/validate.pass
atpg-tools: $(ATPG_VENV)/installed $(ATPG_LIBRARY)

# Stamp of a level's netlists and settings, rewritten only when their content changes
$(ATPG_OUT)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(call atpg_netlists,$*) $(call atpg_top_settings,$*) flow/$(RING)/settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the patterns of $* changed"; fi

# Write the flat capture model and the fault list
$(ATPG_OUT)/%/model.txt: $(ATPG_OUT)/%/inputs.sha256 $(ATPG_MODEL_SOURCES)
	@mkdir -p $(@D)
	$(ATPG_PYTHON) scripts/atpg/model.py --netlists $(call atpg_netlists,$*) \
	  --top-settings $(call atpg_top_settings,$*) --ring-settings flow/$(RING)/settings.tcl \
	  --out $(@D) 2>&1 | tee $(@D)/model.log

# Install the generator's packages and compile its fault simulator
$(ATPG_VENV)/installed: scripts/atpg/requirements.txt
	rm -rf $(ATPG_VENV)
	$(ATPG_PYTHON) -m venv $(ATPG_VENV)
	$(ATPG_VENV)/bin/pip install --no-input --disable-pip-version-check -r $<
	touch $@

$(ATPG_LIBRARY): scripts/atpg/fsim.cpp
	@mkdir -p $(@D)
	$(ATPG_CXX) -O2 -std=c++17 -Wall -fPIC -shared -pthread -o $@ $<

# Generate the patterns of a level, with the ports controlled and observed
$(ATPG_OUT)/%/patterns.stil: $(ATPG_OUT)/%/model.txt $(ATPG_GENERATOR_SOURCES) $(ATPG_VENV)/installed $(ATPG_LIBRARY)
	$(ATPG_GENERATOR_PYTHON) scripts/atpg/generate.py --model $(@D)/model.txt \
	  --faults $(@D)/faults.txt --netlist $(ATPG_FLOW)/$*/final.v --library $(ATPG_LIBRARY) \
	  --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --out $(@D) $(ATPG_ARGS) 2>&1 | tee $(@D)/generate.log

# Coverage with the functional inputs unknown and the functional outputs unobserved
$(ATPG_OUT)/%/no_ports/patterns.stil: $(ATPG_OUT)/%/model.txt $(ATPG_GENERATOR_SOURCES) $(ATPG_VENV)/installed \
    $(ATPG_LIBRARY)
	@mkdir -p $(@D)
	$(ATPG_GENERATOR_PYTHON) scripts/atpg/generate.py --model $(<D)/model.txt \
	  --faults $(<D)/faults.txt --netlist $(ATPG_FLOW)/$*/final.v --library $(ATPG_LIBRARY) \
	  --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --no-ports --out $(@D) $(ATPG_ARGS) 2>&1 | tee $(@D)/generate.log

# Apply a level's patterns to its final netlists serially and by parallel load, then inject drawn faults
atpg_top_netlist = $(if $(filter $(RING),$(1)),,--top-netlist $(ATPG_FLOW)/$(1)/final.v \
  --top-settings flow/$(1)/settings.tcl --design $(or $(wildcard designs/$(1).json),design.json))
atpg_validate = $(ATPG_PYTHON) scripts/atpg_validate.py --stil $(1) $(call atpg_top_netlist,$(4)) \
  --ring-netlist $(ATPG_FLOW)/$(RING)/final.v --out $(2) --simulate "$(ATPG_SIMULATE)" $(3)

$(ATPG_OUT)/%/validate.pass: $(ATPG_OUT)/%/patterns.stil $(ATPG_VALIDATE_SOURCES)
	@rm -f $@
	$(call atpg_validate,$<,$(@D)/validate,--serial-patterns $(ATPG_SERIAL_PATTERNS) \
	  --fault-classes $(@D)/fault_classes.txt --fault-counts $(ATPG_FAULT_COUNTS) --fault-seed $(ATPG_FAULT_SEED),$*) \
	  2>&1 | tee $(@D)/validate.log
	touch $@

# See the validation fail on the same patterns with one expected unload bit flipped
# The flipped bit lies in the unload of the first ATPG pattern, which both the serial run and the
# parallel load must report by its cell.
ATPG_CASE_OUT = $(ATPG_OUT)/$(TOP)/validate_case
atpg-validate-case: $(ATPG_OUT)/$(TOP)/patterns.stil
	@rm -rf $(ATPG_CASE_OUT)
	@mkdir -p $(ATPG_CASE_OUT)
	@$(ATPG_PYTHON) scripts/atpg_validate.py --stil $< --ring-netlist $(ATPG_FLOW)/$(RING)/final.v \
	  --out $(ATPG_CASE_OUT) --simulate "$(ATPG_SIMULATE)" \
	  --write-flipped $(ATPG_CASE_OUT)/flipped.stil | tee $(ATPG_CASE_OUT)/flip.txt
	@cell=$$(sed -n 's/^bad case .*(cell \(.*\))$$/\1/p' $(ATPG_CASE_OUT)/flip.txt); \
	if [ -z "$$cell" ]; then echo "FAIL bad case: no bit was flipped"; exit 1; fi; \
	if $(call atpg_validate,$(ATPG_CASE_OUT)/flipped.stil,$(ATPG_CASE_OUT),--serial-patterns 1 \
	    --report-limit 100000,$(TOP)) > $(ATPG_CASE_OUT)/run.txt 2>&1; then \
	  echo "FAIL bad case: the validation passed"; exit 1; \
	fi; \
	failed=0; \
	if grep -F "MISMATCH" $(ATPG_CASE_OUT)/run.txt | grep -F -q -- ": $$cell)"; then \
	  echo "PASS bad case: serial mismatch at $$cell"; \
	else \
	  echo "FAIL bad case: no serial mismatch at $$cell"; failed=1; \
	fi; \
	if grep -F "MISMATCH" $(ATPG_CASE_OUT)/run.txt | grep -F -q -- " cell $$cell ("; then \
	  echo "PASS bad case: parallel mismatch at $$cell"; \
	else \
	  echo "FAIL bad case: no parallel mismatch at $$cell"; failed=1; \
	fi; \
	tail -4 $(ATPG_CASE_OUT)/run.txt; \
	exit $$failed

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

# Run the generator on the small model with known classes, with and without random patterns,
# then see it refuse each bad model
atpg-engine-check: SHELL := /bin/bash
atpg-engine-check: atpg-tools
	$(ATPG_GENERATOR_PYTHON) scripts/atpg/generate.py --model $(ATPG_SMALL)/model.txt --faults $(ATPG_SMALL)/faults.txt \
	  --library $(ATPG_LIBRARY) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --out $(ATPG_OUT)/check/small
	awk '!/^#/ { print $$2, $$5 }' $(ATPG_OUT)/check/small/fault_classes.txt \
	  | diff <(grep -v '^#' $(ATPG_SMALL)/expected_classes.txt) - && echo "PASS small model classes"
	$(ATPG_GENERATOR_PYTHON) scripts/atpg/generate.py --model $(ATPG_SMALL)/model.txt --faults $(ATPG_SMALL)/faults.txt \
	  --library $(ATPG_LIBRARY) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --random-blocks 0 \
	  --out $(ATPG_OUT)/check/small_deterministic
	awk '!/^#/ { print $$2, $$5 }' $(ATPG_OUT)/check/small_deterministic/fault_classes.txt \
	  | diff <(grep -v '^#' $(ATPG_SMALL)/expected_classes.txt) - && echo "PASS small model classes without random patterns"
	@failed=0; \
	for case in cycle:'does not come before it' unknown_type:'unknown type ANDNOT' chain_gap:'does not have one cell at each position'; do \
	  name=$${case%%:*}; pattern=$${case#*:}; out=$$(mktemp); \
	  echo "bad case $(ATPG_BAD)/$$name.txt"; \
	  if $(ATPG_GENERATOR_PYTHON) scripts/atpg/generate.py --model $(ATPG_BAD)/$$name.txt --faults $(ATPG_SMALL)/faults.txt \
	      --library $(ATPG_LIBRARY) --out $(ATPG_OUT)/check/$$name > $$out 2>&1; then \
	    echo "FAIL bad case: the generator accepted $$name.txt"; failed=1; \
	  elif grep -q -e "$$pattern" $$out; then \
	    echo "PASS bad case: '$$(grep -m1 -e "$$pattern" $$out)'"; \
	  else \
	    echo "FAIL bad case: no line matches '$$pattern'"; tail -3 $$out; failed=1; \
	  fi; \
	  rm -f $$out; \
	done; \
	exit $$failed
