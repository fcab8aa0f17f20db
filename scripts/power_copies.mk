# Workload power of each partition copy

POWER_COPIES ?= 0 1 2 3
POWER_COPIES_THREADS ?= 2
POWER_COPIES_OUT ?= $(BUILD)/power_copies
POWER_COPIES_REPORT ?= $(BUILD)/checks/power_copies_$(SPEED_GRADE).txt

.PHONY: power-copies

# Run sign-off's power check on the partition once for each copy in the top's testbench, at the grade
# Each run names its copy in a variant of the partition's design description and writes into a
# folder of its own. The partition's own configuration names the busiest copy.
power-copies:
	@mkdir -p $(POWER_COPIES_OUT) $(dir $(POWER_COPIES_REPORT))
	@status=0; \
	for copy in $(POWER_COPIES); do \
	  design=$(POWER_COPIES_OUT)/dls_ring_u_ring_$$copy.json; run=power_u_ring_$${copy}$(if $(filter 150,$(SPEED_GRADE)),_150); \
	  config=$(POWER_COPIES_OUT)/$$run.toml; \
	  sed 's/"instance": "dut\.u_ring_[0-9]*"/"instance": "dut.u_ring_'$$copy'"/' designs/dls_ring.json > $$design; \
	  grep -q '"instance": "dut.u_ring_'$$copy'"' $$design || { echo "no bench instance in designs/dls_ring.json"; exit 1; }; \
	  sed 's|^design = .*|design = "'$$design'"|' signoff/$(call grade_run,dls_ring).toml > $$config; \
	  echo "power of u_ring_$$copy"; \
	  signoff run $$config --only power -j $(POWER_COPIES_THREADS) --out $(BUILD)/signoff/$$run \
	    > $(POWER_COPIES_OUT)/$$run.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	python3 scripts/power_copies.py --signoff $(BUILD)/signoff --copies "$(POWER_COPIES)" \
	  --top $(BUILD)/signoff/$(call grade_run,acamar_dls)/report.json \
	  --partition $(BUILD)/signoff/$(call grade_run,dls_ring)/report.json $(if $(filter 150,$(SPEED_GRADE)),--suffix _150) > $(POWER_COPIES_REPORT) || status=1; \
	cat $(POWER_COPIES_REPORT); \
	exit $$status
