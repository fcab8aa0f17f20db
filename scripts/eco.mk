# Release 1.4: STATUS.invalid_key as a metal-only ECO of the release 1.3 top
#
# The committed RTL, testbench and model stay those of release 1.3. The change is the patch
# ECO_SOURCE_PATCH, which these stages apply to a copy; the copy is synthesised again, the new
# logic is found against the routed top's netlist and mapped onto the spare functions, and the
# metal-only ECO stage wires it on a copy of the routed top.

include tools/eco.mk

ECO_SOURCE_PATCH := eco/invalid_key.patch
ECO_DIR := $(BUILD)/eco
# The ECO's design description names its sources under build/eco/src
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/design.json
ECO_TOP_OUT := $(ECO_DIR)/top
ECO_GATE := $(ECO_DIR)/gate
ECO_SCAN_CHAIN ?= -1
# Highest layer that the ECO's wires may use; the layers above stay as routed
ECO_WIRE_LAYER ?= Metal3
ECO_SIGNOFF := $(BUILD)/signoff/acamar_dls_eco
ECO_CHECKS := $(BUILD)/checks/eco

eco_liberty = $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_VIEWS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
  $(FLOW_OUT)/dls_ring/dls_ring_slow.lib
eco_patch_tool = python3 scripts/eco_patch.py $(foreach lib,$(eco_liberty),--liberty $(lib))

# $(call eco_stamp,FILES) rewrites $@ only when the content of FILES changes
define eco_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-source eco-synth eco-gate-patch eco-top eco-signoff eco-checks eco

# 1. The patched sources
$(ECO_DIR)/source.sha256: FORCE
	$(call eco_stamp,$(ECO_SOURCE_PATCH) $$(find rtl tb model -type f | sort))

$(ECO_SRC)/applied: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < $(ECO_SOURCE_PATCH)
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "the ECO patch does not apply"; exit 1; fi
	cp $< $@

eco-source: $(ECO_SRC)/applied

# 2. The patched top, synthesised again with the same script and settings
$(ECO_DIR)/synth/$(TOP)/synth.v: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory synth-top BUILD=$(ECO_DIR) SYNTH_DESIGN=$(ECO_DESIGN)

eco-synth: $(ECO_DIR)/synth/$(TOP)/synth.v

# 3. The new logic against the routed top, mapped onto the spare functions, and the patch
$(ECO_GATE)/inputs.sha256: $(ECO_DIR)/synth/$(TOP)/synth.v $(FLOW_OUT)/$(TOP)/final.v FORCE
	$(call eco_stamp,$(ECO_DIR)/synth/$(TOP)/synth.v $(FLOW_OUT)/$(TOP)/final.v $(FLOW_OUT)/$(TOP)/final.def \
	  $(FLOW_OUT)/dls_ring/dls_ring_slow.lib scripts/eco_patch.py tools/eco.mk scripts/eco.mk)

$(ECO_GATE)/acamar_dls.patch: $(ECO_GATE)/inputs.sha256
	$(eco_patch_tool) cone --base $(FLOW_OUT)/$(TOP)/final.v --new $(ECO_DIR)/synth/$(TOP)/synth.v \
	  --defin $(FLOW_OUT)/$(TOP)/final.def --top-layer $(ECO_WIRE_LAYER) \
	  --cone $(ECO_GATE)/cone.v --record $(ECO_GATE)/record.json | tee $(ECO_GATE)/cone.txt
	$(call eco_map,$(ECO_GATE)/cone.v,$(ECO_GATE)/mapped.v,$(ECO_GATE)/mapped.log)
	$(eco_patch_tool) patch --record $(ECO_GATE)/record.json --mapped $(ECO_GATE)/mapped.v \
	  --defin $(FLOW_OUT)/$(TOP)/final.def --top-layer $(ECO_WIRE_LAYER) --scan-chain $(ECO_SCAN_CHAIN) \
	  --patch $@.new > $(ECO_GATE)/patch.txt
	$(eco_patch_tool) check --record $(ECO_GATE)/record.json --patch $@.new | tee $(ECO_GATE)/check.txt
	mv $@.new $@
	cat $@

eco-gate-patch: $(ECO_GATE)/acamar_dls.patch

# 4. The metal-only ECO on a copy of the routed top
$(ECO_TOP_OUT)/inputs.sha256: $(ECO_GATE)/acamar_dls.patch FORCE
	$(call eco_stamp,$(ECO_GATE)/acamar_dls.patch $(FLOW_OUT)/$(TOP)/final.odb flow/eco_metal.tcl \
	  flow/backend_common.tcl $(flow_common) flow/$(TOP)/settings.tcl $(FLOW_OUT)/dls_ring/dls_ring.lef \
	  $(FLOW_OUT)/dls_ring/dls_ring_slow.lib $(FLOW_OUT)/dls_ring/dls_ring_fast.lib $(FLOW_OUT)/dls_ring/final.gds)

$(ECO_TOP_OUT)/$(TOP)/eco_metal.def: $(ECO_TOP_OUT)/inputs.sha256
	rm -rf $(ECO_TOP_OUT)/$(TOP) && mkdir -p $(ECO_TOP_OUT)/$(TOP)
	cp $(FLOW_OUT)/$(TOP)/final.odb $(FLOW_OUT)/$(TOP)/final.def $(FLOW_OUT)/$(TOP)/final.gds $(ECO_TOP_OUT)/$(TOP)/
	$(MAKE) --no-print-directory eco-metal ECO_LEVEL=$(TOP) ECO_OUT=$(ECO_TOP_OUT) \
	  ECO_PATCH=$(ECO_GATE)/acamar_dls.patch ECO_NAME=eco_metal ECO_TOP_LAYER=$(ECO_WIRE_LAYER) ECO_KEEP_WIRES=1

eco-top: $(ECO_TOP_OUT)/$(TOP)/eco_metal.def

# 5. Sign-off of the patched top
eco-signoff: eco-top
	signoff run signoff/acamar_dls_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF)

# 6. The own checks on the patched top, with the partitions as released
eco_layout = LAYOUT_OUT=$(ECO_CHECKS) \
  LAYOUT_NETLIST_$(TOP)=$(ECO_TOP_OUT)/$(TOP)/eco_metal.v LAYOUT_DATABASE_$(TOP)=$(ECO_TOP_OUT)/$(TOP)/eco_metal.odb \
  LAYOUT_SPEF_$(TOP)_slow=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
  LAYOUT_SPEF_$(TOP)_fast=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
  LAYOUT_GDS=$(ECO_TOP_OUT)/$(TOP)/eco_metal.gds LAYOUT_DEF_$(TOP)=$(ECO_TOP_OUT)/$(TOP)/eco_metal.def \
  LAYOUT_REPORT_$(TOP)=$(ECO_SIGNOFF)/report.json
eco_netlists = CHECK_OUT=$(ECO_CHECKS) CHECK_NETLIST_$(TOP)=$(ECO_TOP_OUT)/$(TOP)/eco_metal.v CHECK_DESIGN=$(ECO_DESIGN)

eco-checks: eco-release
	@status=0; \
	$(MAKE) --no-print-directory -k check-netlists $(eco_netlists) || status=1; \
	$(MAKE) --no-print-directory -k check-layout $(eco_layout) || status=1; \
	$(MAKE) --no-print-directory level-timing LEVEL_TIMING_LEVELS=$(TOP) LEVEL_TIMING_FLOW=$(ECO_RELEASE)/flow \
	  LEVEL_TIMING_SIGNOFF=$(ECO_RELEASE)/signoff LEVEL_TIMING_OUT=$(ECO_CHECKS)/level_timing || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory eco-spare-reach || status=1; \
	$(MAKE) --no-print-directory eco-cases || status=1; \
	if [ $$status -ne 0 ]; then echo "make eco-checks: a check failed"; fi; \
	exit $$status

eco-spare-reach:
	$(call spare_reach,$(ECO_TOP_OUT)/$(TOP)/eco_metal.def,flow/$(TOP)/settings.tcl) --eco

eco: eco-signoff eco-checks

# 7. Release 1.4 as built: the ECO's top with release 1.3's partitions and their sign-off
# The folder has the layout of a build folder, so that the hand-off reads it as it reads build/.
# The top's abstract and timing views are written from the ECO's database, each corner in a
# session of its own, as for release 1.3.
ECO_RELEASE := $(ECO_DIR)/release

eco-release: eco-top
	rm -rf $(ECO_RELEASE) && mkdir -p $(ECO_RELEASE)/flow/$(TOP) $(ECO_RELEASE)/signoff
	for kind in odb def v gds; do cp $(ECO_TOP_OUT)/$(TOP)/eco_metal.$$kind $(ECO_RELEASE)/flow/$(TOP)/final.$$kind; done
	ln -s $(abspath $(FLOW_OUT))/dls_ring $(ECO_RELEASE)/flow/dls_ring
	ln -s $(abspath $(BUILD))/signoff/dls_ring $(ECO_RELEASE)/signoff/dls_ring
	ln -s $(abspath $(ECO_SIGNOFF)) $(ECO_RELEASE)/signoff/$(TOP)
	$(MAKE) --no-print-directory eco-release-views FLOW_OUT=$(ECO_RELEASE)/flow

eco-release-views:
	$(foreach corner,slow typ fast,$(call flow_run,$(TOP),views_$(corner),flow/views.tcl,SDC_WITHOUT_DRIVERS=1 \
	  FLOW_CORNER=$(corner) BLOCK_LIBS=$(FLOW_OUT)/dls_ring/dls_ring_$(corner).lib) || exit 1;)
	ls -l $(FLOW_OUT)/$(TOP)/$(TOP).lef $(foreach corner,slow typ fast,$(FLOW_OUT)/$(TOP)/$(TOP)_$(corner).lib)

.PHONY: eco-release eco-release-views eco-spare-reach

# Bad cases of the checks that the ECO changed
# The scan tracer must lose chain 6 when the ECO's multiplexer no longer takes scan_en, and the
# spare check in its ECO mode must fail on a layout whose spares are all free.
eco-cases:
	@status=0; \
	$(MAKE) --no-print-directory check-netlist-cases $(eco_netlists) CHECK_CASES=tests/cases/eco_netlist || status=1; \
	echo "bad case: spare-reach --eco on release 1.3's top, which uses no spare"; \
	if $(call spare_reach,$(FLOW_OUT)/$(TOP)/final.def,flow/$(TOP)/settings.tcl) --eco > $(ECO_CHECKS)/spare_case.txt 2>&1; then \
	  echo "FAIL bad case: the check passed"; status=1; \
	elif grep -q '^FAIL spares used: 0 spares' $(ECO_CHECKS)/spare_case.txt; then \
	  echo "PASS bad case: $$(grep -m1 '^FAIL spares used' $(ECO_CHECKS)/spare_case.txt)"; \
	else \
	  echo "FAIL bad case: the check failed without 'FAIL spares used: 0 spares'"; tail -5 $(ECO_CHECKS)/spare_case.txt; status=1; \
	fi; \
	exit $$status

.PHONY: eco-cases

# Slack of the paths that the ECO touches, on release 1.3's top and on the ECO's, each from its own
# sign-off extraction, in every mode at both corners
eco_paths_session = LAYOUT_TOP=$(TOP) LAYOUT_BLOCK= LAYOUT_INSTANCES= LAYOUT_MACROS="$(LAYOUT_MACROS)" \
  LAYOUT_DEF_TOP=$(2) LAYOUT_LEFS="$(call level_timing_lefs,$(TOP))" \
  LAYOUT_SPEF_TOP=$(3)/parasitics/$(layout_signoff_corner_$(5)).spef LAYOUT_SDC=constraints/$(TOP).sdc \
  LAYOUT_PARASITICS=spef LAYOUT_CLOCKS=propagated \
  LAYOUT_BLOCK_VIEWS="$(call level_timing_block_views,$(TOP),$(5))" LAYOUT_MODE=$(4) LAYOUT_CORNER=$(5) \
  $(LEVEL_TIMING_STA) -threads 4 -log $(ECO_CHECKS)/paths/$(1)_$(4)_$(5).log scripts/eco_paths.tcl \
  > /dev/null 2>&1 || { echo "eco paths stopped: $(1) $(4) $(5)"; exit 1; }; \
  sed -n 's/^eco path: /$(1) $(4) $(5): /p' $(ECO_CHECKS)/paths/$(1)_$(4)_$(5).log;

eco-paths:
	@mkdir -p $(ECO_CHECKS)/paths
	@{ $(foreach mode,func shift bist,$(foreach corner,slow fast,\
	  $(call eco_paths_session,release-1.3,$(FLOW_OUT)/$(TOP)/final.def,$(BUILD)/signoff/$(TOP),$(mode),$(corner)) \
	  $(call eco_paths_session,eco,$(ECO_TOP_OUT)/$(TOP)/eco_metal.def,$(ECO_SIGNOFF),$(mode),$(corner)))) \
	  true; } | tee $(ECO_CHECKS)/paths.txt

.PHONY: eco-paths

# The testbench's runs on the patched sources in Verilator, with each transcript replayed through
# the patched reference model (the copy's tb/run_bench.py reads its design description from the
# copy's designs/ and its memory models from the copy's sign-off configuration)
eco-bench: $(ECO_SRC)/applied
	mkdir -p $(ECO_SRC)/designs $(ECO_SRC)/signoff
	cp signoff/acamar_dls.toml $(ECO_SRC)/signoff/
	sed 's|build/eco/src/||' $(ECO_DESIGN) > $(ECO_SRC)/designs/acamar_dls.json
	cd $(ECO_SRC) && python3 tb/run_bench.py 2>&1 | tee $(abspath $(ECO_DIR))/bench.log

.PHONY: eco-bench

# The layers whose wires or vias the ECO changed, against the routed top
eco-masks:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_masks.py --before $(FLOW_OUT)/$(TOP)/final.def --after $(ECO_TOP_OUT)/$(TOP)/eco_metal.def \
	  --lef $(flow_platform)/lef/sg13g2_tech.lef --report $(ECO_CHECKS)/masks.txt

.PHONY: eco-masks

# Picture of the region that the ECO changed, for the README: written again by hand after a clean run
eco-picture:
	@mkdir -p $(ECO_CHECKS)
	$(or $(PYTHON_EXE),python3) scripts/eco_picture.py --before $(FLOW_OUT)/$(TOP)/final.def \
	  --after $(ECO_TOP_OUT)/$(TOP)/eco_metal.def --log $(ECO_TOP_OUT)/$(TOP)/eco_metal.log \
	  --lef $(flow_platform)/lef/sg13g2_stdcell.lef --out $(ECO_CHECKS)/eco.svg --png doc/images/eco_invalid_key.png

.PHONY: eco-picture
