# Workload power of each partition copy

POWER_COPIES ?= 0 1 2 3
POWER_COPIES_THREADS ?= 2
POWER_COPIES_OUT ?= $(BUILD)/power_copies
POWER_COPIES_REPORT ?= $(BUILD)/checks/power_copies.txt

.PHONY: power-copies

# Run sign-off's power check on the partition once for each copy in the top's testbench
# Each run names its copy in a variant of the partition's design description and writes into a
# folder of its own. The partition's own configuration names the busiest copy.
power-copies:
	@mkdir -p $(POWER_COPIES_OUT) $(dir $(POWER_COPIES_REPORT))
	@status=0; \
	for copy in $(POWER_COPIES); do \
	  design=$(POWER_COPIES_OUT)/dls_ring_u_ring_$$copy.json; \
	  config=$(POWER_COPIES_OUT)/dls_ring_u_ring_$$copy.toml; \
	  sed 's/"instance": "dut\.u_ring_[0-9]*"/"instance": "dut.u_ring_'$$copy'"/' designs/dls_ring.json > $$design; \
	  grep -q '"instance": "dut.u_ring_'$$copy'"' $$design || { echo "no bench instance in designs/dls_ring.json"; exit 1; }; \
	  sed 's|^design = .*|design = "'$$design'"|' signoff/dls_ring.toml > $$config; \
	  echo "power of u_ring_$$copy"; \
	  signoff run $$config --only power -j $(POWER_COPIES_THREADS) --out $(BUILD)/signoff/power_u_ring_$$copy \
	    > $(POWER_COPIES_OUT)/u_ring_$$copy.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	python3 scripts/power_copies.py --signoff $(BUILD)/signoff --copies "$(POWER_COPIES)" \
	  --top $(BUILD)/signoff/acamar_dls/report.json > $(POWER_COPIES_REPORT) || status=1; \
	cat $(POWER_COPIES_REPORT); \
	exit $$status
