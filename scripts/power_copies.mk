# Workload power of each partition copy

POWER_COPIES ?= 0 1 2 3
POWER_COPIES_THREADS ?= 2
POWER_COPIES_OUT ?= $(BUILD)/power_copies
# The top whose workload drives the copies: Acamar-DLS, or Acamar-DLS-2K with TOP=acamar_dls_2k
power_copies_2k = $(filter acamar_dls_2k,$(TOP))
power_copies_suffix = $(if $(power_copies_2k),_2k)$(if $(filter 150,$(SPEED_GRADE)),_150)
POWER_COPIES_REPORT ?= $(BUILD)/checks/power_copies$(if $(power_copies_2k),_2k)_$(SPEED_GRADE).txt

.PHONY: power-copies

# Run sign-off's power check on the partition once for each copy in the top's testbench, at the grade
# Each run names its copy in a variant of the grade's partition design description and writes into a
# folder of its own. The partition's own configuration names the busiest copy. With Acamar-DLS-2K the
# variant's bench is the derivative's (its top's sources, its define, its synapse memory model).
power-copies:
	@mkdir -p $(POWER_COPIES_OUT) $(dir $(POWER_COPIES_REPORT))
	@status=0; \
	for copy in $(POWER_COPIES); do \
	  run=power_u_ring_$${copy}$(power_copies_suffix); \
	  design=$(POWER_COPIES_OUT)/$$run.json; config=$(POWER_COPIES_OUT)/$$run.toml; \
	  sed 's/"instance": "dut\.u_ring_[0-9]*"/"instance": "dut.u_ring_'$$copy'"/' designs/$(call grade_run,dls_ring).json > $$design; \
	  grep -q '"instance": "dut.u_ring_'$$copy'"' $$design || { echo "no bench instance in designs/$(call grade_run,dls_ring).json"; exit 1; }; \
	  $(if $(power_copies_2k),python3 scripts/partition_bench.py --design $$design --top designs/$(call grade_run,$(TOP)).json || exit 1;) \
	  sed -e 's|^design = .*|design = "'$$design'"|' $(if $(power_copies_2k),-e 's|RM_IHPSG13_1P_256x64_c2_bm_bist|RM_IHPSG13_1P_512x64_c2_bm_bist|g') \
	    signoff/$(call grade_run,dls_ring).toml > $$config; \
	  echo "power of u_ring_$$copy"; \
	  signoff run $$config --only power -j $(POWER_COPIES_THREADS) --out $(BUILD)/signoff/$$run \
	    > $(POWER_COPIES_OUT)/$$run.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	python3 scripts/power_copies.py --signoff $(BUILD)/signoff --copies "$(POWER_COPIES)" \
	  --top $(BUILD)/signoff/$(call grade_run,$(TOP))/report.json \
	  --partition $(BUILD)/signoff/$(call grade_run,dls_ring)/report.json $(if $(power_copies_suffix),--suffix $(power_copies_suffix)) > $(POWER_COPIES_REPORT) || status=1; \
	cat $(POWER_COPIES_REPORT); \
	exit $$status

PARTITION_GRADE_CASE := tests/cases/partition_grade
PARTITION_GRADE_OUT ?= $(BUILD)/checks/partition_grade
PARTITION_GRADE_DECOY := $(BUILD)/signoff/partition_grade_decoy
PARTITION_GRADE_THREADS ?= 2

.PHONY: partition-grade-case

# See the 150 MHz top count its partitions at their own grade after a newer 140 MHz partition run
# The decoy is a copy of the 140 MHz partition report, newer than every other partition run. The
# unpinned copy of the top's configuration lacks the macro's report, as before the fix, so it counts
# the decoy's power and fails its record check; the committed configuration passes it. Both runs
# need the routed layout and both grades' partition sign-off, and take about a minute together, so
# the case runs after make signoff and not in CI. The decoy is removed again at the end.
partition-grade-case:
	@for grade in dls_ring dls_ring_150; do \
	  [ -f $(BUILD)/signoff/$$grade/report.json ] || { echo "FAIL bad case: no $(BUILD)/signoff/$$grade/report.json"; exit 1; }; \
	done
	@rm -rf $(PARTITION_GRADE_OUT) $(PARTITION_GRADE_DECOY)
	@mkdir -p $(PARTITION_GRADE_OUT) $(PARTITION_GRADE_DECOY)
	@cp $(BUILD)/signoff/dls_ring/report.json $(PARTITION_GRADE_DECOY)/report.json
	@sed -e '/^report = /d' -e '1a name = "acamar_dls_150"' signoff/acamar_dls_150.toml > $(PARTITION_GRADE_OUT)/unpinned.toml
	@echo "bad case $(PARTITION_GRADE_CASE): $(PARTITION_GRADE_DECOY) holds the 140 MHz partition run"
	@failed=0; \
	for run in unpinned pinned; do \
	  config=$$([ $$run = pinned ] && echo signoff/acamar_dls_150.toml || echo $(PARTITION_GRADE_OUT)/unpinned.toml); \
	  echo "levels, power and record of acamar_dls_150, $$run"; \
	  signoff run $$config --only levels,power,record -j $(PARTITION_GRADE_THREADS) \
	    --out $(PARTITION_GRADE_OUT)/$$run > $(PARTITION_GRADE_OUT)/$$run.log 2>&1 & \
	done; \
	wait; \
	rm -rf $(PARTITION_GRADE_DECOY); \
	for run in unpinned pinned; do \
	  python3 $(PARTITION_GRADE_CASE)/summary.py $$run $(PARTITION_GRADE_OUT)/$$run/report.json || failed=1; \
	done > $(PARTITION_GRADE_OUT)/summary.txt; \
	cat $(PARTITION_GRADE_OUT)/summary.txt; \
	while read -r line; do \
	  if grep -F -q -x -- "$$line" $(PARTITION_GRADE_OUT)/summary.txt; then \
	    echo "PASS bad case: '$$line'"; \
	  else \
	    echo "FAIL bad case: no line '$$line'"; failed=1; \
	  fi; \
	done < $(PARTITION_GRADE_CASE)/expected.txt; \
	exit $$failed
