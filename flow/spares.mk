# Spare cells and the metal-only ECO

SPARE_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_LEF := $(flow_platform)/lef/sg13g2_stdcell.lef
SPARE_CASE := tests/cases/spare_reach
SPARE_CASE_OUT ?= $(BUILD)/checks/spare_reach_case.txt

# $(call spare_reach,DEF,SETTINGS)
spare_reach = $(FLOW_PYTHON) scripts/spare_reach.py --def $(1) --settings $(2) --liberty $(SPARE_LIBERTY) --lef $(SPARE_LEF)

.PHONY: spare-reach spare-reach-case eco-metal eco-proof

# Check the spares of the final top, and of the partition where CHECK_PARTITION asks for it
spare-reach:
	@status=0; \
	for level in $(if $(CHECK_PARTITION),dls_ring) $(TOP); do \
	  echo "spare reach of $$level"; \
	  $(call spare_reach,$(FLOW_OUT)/$$level/final.def,flow/$$level/settings.tcl) || status=1; \
	done; \
	exit $$status

# See the check fail on its bad case, with each line that expected.txt lists
spare-reach-case:
	@mkdir -p $(dir $(SPARE_CASE_OUT))
	@echo "bad case $(SPARE_CASE): a far register and spares, a missing spare, a spare on a scan net, a driven spare output, a share over the bound"
	@if $(call spare_reach,$(SPARE_CASE)/final.def,$(SPARE_CASE)/settings.tcl) > $(SPARE_CASE_OUT) 2>&1; then \
	  cat $(SPARE_CASE_OUT); echo "FAIL bad case: the check passed"; exit 1; \
	fi; \
	failed=0; \
	while read -r line; do \
	  if grep -F -q -x -- "$$line" $(SPARE_CASE_OUT); then \
	    echo "PASS bad case: '$$line'"; \
	  else \
	    echo "FAIL bad case: no line '$$line'"; failed=1; \
	  fi; \
	done < $(SPARE_CASE)/expected.txt; \
	if [ $$failed != 0 ]; then cat $(SPARE_CASE_OUT); fi; \
	exit $$failed

# Metal-only ECO of a level's final database in ECO_OUT, by the patch ECO_PATCH
# The stage writes ECO_NAME.odb, .def, .v and .gds beside the database and leaves every cell in place.
ECO_LEVEL ?= dls_ring
ECO_PATCH ?=
ECO_NAME ?= eco_metal
ECO_OUT ?= $(BUILD)/eco/flow
# Highest layer of the ECO's wires (empty: every signal layer), and whether existing nets keep their wires
ECO_TOP_LAYER ?=
ECO_KEEP_WIRES ?= 0

eco-metal: FLOW_OUT := $(ECO_OUT)
eco-metal:
	@test -n "$(ECO_PATCH)" && test -f "$(ECO_PATCH)" || { echo "ECO_PATCH names no patch file"; exit 1; }
	@test -f $(ECO_OUT)/$(ECO_LEVEL)/final.odb || { echo "no final database in $(ECO_OUT)/$(ECO_LEVEL)"; exit 1; }
	$(call flow_run,$(ECO_LEVEL),$(ECO_NAME),flow/eco_metal.tcl,ECO_PATCH=$(ECO_PATCH) ECO_NAME=$(ECO_NAME) \
	  ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_KEEP_WIRES=$(ECO_KEEP_WIRES)) \
	  || { grep -m1 '^\(Error\|\[ERROR\).*ECO:' $(ECO_OUT)/$(ECO_LEVEL)/$(ECO_NAME).log; exit 1; }
	klayout -zz -r flow/gds.py -rd def=$(ECO_OUT)/$(ECO_LEVEL)/$(ECO_NAME).def -rd out=$(ECO_OUT)/$(ECO_LEVEL)/$(ECO_NAME)_part.gds \
	  -rd map=$(flow_platform)/sg13g2.map -rd lefs="$(backend_lefs) $(flow_lef_$(ECO_LEVEL))" \
	  -rd libraries="$(backend_libraries)" -rd blocks="$(backend_blocks_$(ECO_LEVEL))" > $(ECO_OUT)/$(ECO_LEVEL)/$(ECO_NAME)_gds.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/$(ECO_LEVEL)/$(ECO_NAME)_gds.log; exit 1; }
	mv $(ECO_OUT)/$(ECO_LEVEL)/$(ECO_NAME)_part.gds $(ECO_OUT)/$(ECO_LEVEL)/$(ECO_NAME).gds
	tail -3 $(ECO_OUT)/$(ECO_LEVEL)/$(ECO_NAME)_gds.log

# Prove the stage on a copy of the routed partition: the good patch is signed off against the copy,
# and the bad patch, which needs a cell that no spare offers, must stop the stage
ECO_CASE := tests/cases/eco_patch
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/dls_ring_eco

eco-proof:
	@for file in final.odb final.def final.gds; do \
	  test -f $(BUILD)/flow/dls_ring/$$file || { echo "no $(BUILD)/flow/dls_ring/$$file: run make flow first"; exit 1; }; \
	done
	rm -rf $(ECO_OUT)/dls_ring
	mkdir -p $(ECO_OUT)/dls_ring
	cp $(BUILD)/flow/dls_ring/final.odb $(BUILD)/flow/dls_ring/final.def $(BUILD)/flow/dls_ring/final.gds $(ECO_OUT)/dls_ring/
	@echo "ECO proof: good patch $(ECO_CASE)/good.patch"
	$(MAKE) --no-print-directory eco-metal ECO_LEVEL=dls_ring ECO_PATCH=$(ECO_CASE)/good.patch ECO_NAME=eco_metal
	@status=0; \
	signoff run signoff/dls_ring_eco.toml -D eco=$(ECO_OUT) --only frozen,slack,routing --out $(ECO_SIGNOFF_OUT) \
	  -j $(THREADS) || status=1; \
	echo "ECO proof: bad patch $(ECO_CASE)/bad.patch, which must stop the stage"; \
	if $(MAKE) --no-print-directory eco-metal ECO_LEVEL=dls_ring ECO_PATCH=$(ECO_CASE)/bad.patch \
	    ECO_NAME=eco_metal_bad > $(ECO_OUT)/dls_ring/eco_metal_bad.txt 2>&1; then \
	  echo "FAIL bad patch: the stage passed"; status=1; \
	elif grep -F -q -- "$$(cat $(ECO_CASE)/bad_expected.txt)" $(ECO_OUT)/dls_ring/eco_metal_bad.log; then \
	  echo "PASS bad patch: stopped with '$$(grep -F -m1 -- "$$(cat $(ECO_CASE)/bad_expected.txt)" $(ECO_OUT)/dls_ring/eco_metal_bad.log)'"; \
	else \
	  echo "FAIL bad patch: stopped without '$$(cat $(ECO_CASE)/bad_expected.txt)'"; tail -5 $(ECO_OUT)/dls_ring/eco_metal_bad.txt; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "make eco-proof: a step failed"; fi; \
	exit $$status
