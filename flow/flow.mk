# Layout flow

BUILD ?= build
FLOW_OUT ?= $(BUILD)/flow
SYNTH_OUT ?= $(BUILD)/synth
FLOW_PYTHON ?= python3
FLOW_MODE ?= layout
FLOW_SDC_dls_ring ?= constraints/dls_ring.sdc
FLOW_SDC_acamar_dls ?= constraints/acamar_dls.sdc
# Acamar-DLS-2K's top has the base top's instance names and ports, and takes its constraints
FLOW_SDC_acamar_dls_2k ?= constraints/acamar_dls.sdc
FLOW_FAULT ?=

flow_common := flow/common.tcl flow/scan.tcl flow/extract.tcl
flow_inputs = flow/$(1)/settings.tcl $(flow_inputs_$(1)) $(flow_common) $(flow_lib_$(1))
flow_netlist = $(SYNTH_OUT)/$(1)/synth.v
flow_sdc = $(FLOW_SDC_$(1)) /opt/signoff/sdc.tcl
flow_lef_dls_ring :=
flow_lef_acamar_dls := $(FLOW_OUT)/dls_ring/dls_ring.lef
flow_lib_dls_ring :=
flow_lib_acamar_dls := $(FLOW_OUT)/dls_ring/dls_ring_slow.lib
flow_lef_acamar_dls_2k := $(flow_lef_acamar_dls)
flow_lib_acamar_dls_2k := $(flow_lib_acamar_dls)

# A frozen outline in flow/ wins over the one derived from the netlist
flow_die = $(firstword $(wildcard flow/$(1)/die.tcl) $(FLOW_OUT)/$(1)/die.tcl)

flow_env = LEVEL=$(1) FLOW_OUT=$(FLOW_OUT) NETLIST=$(call flow_netlist,$(1)) \
  SDC=$(FLOW_SDC_$(1)) SIGNOFF_MODE=$(FLOW_MODE) SPEED_GRADE=$(SPEED_GRADE) DIE=$(call flow_die,$(1)) \
  PARTITION_DIE=$(call flow_die,dls_ring) BLOCK_LEFS="$(flow_lef_$(1))" \
  BLOCK_LIBS="$(flow_lib_$(1))" FLOW_FAULT=$(FLOW_FAULT)

# $(call flow_run,LEVEL,STAGE,SCRIPT[,MORE_ENVIRONMENT])
flow_run = mkdir -p $(FLOW_OUT)/$(1) && $(call flow_env,$(1)) $(4) $(call pnr,$(FLOW_OUT)/$(1)/$(2).log,$(3))

# $(call flow_report,LEVEL,STAGE,MODE) times a saved stage in one mode
flow_report = $(call flow_env,$(1)) STAGE=$(2) SIGNOFF_MODE=$(3) \
  $(call pnr,$(FLOW_OUT)/$(1)/$(2)_$(3).log,flow/report.tcl)
flow_modes := func layout

# Content stamps
# Each result depends on a stamp that lists the router's version, the settings passed to the
# scripts and the SHA-256 of every input file. The stamp is rewritten only when that list changes,
# so a stage is redone when the content of its inputs changes, not their dates.
flow_level_of = $(firstword $(subst /, ,$(patsubst $(FLOW_OUT)/%,%,$(1))))

define flow_stamp
@mkdir -p $(@D)
@{ echo "$(ROUTER_VERSION)"; echo '$(call flow_env,$(call flow_level_of,$@))'; \
   sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(patsubst $(FLOW_OUT)/%,%,$@) changed"; fi
endef

# Kit views and technology files that the scripts read, hashed once a run
flow_platform := $(FLOW_HOME)/platforms/ihp-sg13g2
flow_kit_views := $(PDK_ROOT)/ihp-sg13g2/libs.ref
flow_macros := $(sort $(shell sed -n 's/^set kit_macros {\(.*\)}/\1/p' flow/*/settings.tcl))
flow_kit_files := $(flow_platform)/lef/sg13g2_tech.lef $(flow_platform)/lef/sg13g2_stdcell.lef \
  $(flow_platform)/setRC.tcl $(flow_platform)/rcx_patterns.rules \
  $(wildcard $(flow_kit_views)/sg13g2_stdcell/lib/*.lib) \
  $(foreach macro,$(flow_macros),$(wildcard $(flow_kit_views)/sg13g2_sram/*/$(macro).lef $(flow_kit_views)/sg13g2_sram/lib/$(macro)_*.lib))
flow_kit := $(FLOW_OUT)/kit.sha256

$(flow_kit): FORCE
	@mkdir -p $(@D)
	@{ echo "$(ROUTER_VERSION)"; sha256sum $(flow_kit_files); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "kit views changed"; fi

# Outlines
$(FLOW_OUT)/dls_ring/0_outline.sha256: $(call flow_netlist,dls_ring) flow/dls_ring/outline.tcl \
  $(call flow_inputs,dls_ring) $(flow_kit) FORCE
	$(flow_stamp)

$(FLOW_OUT)/dls_ring/die.tcl: $(FLOW_OUT)/dls_ring/0_outline.sha256
	$(call flow_run,dls_ring,0_outline,flow/dls_ring/outline.tcl)

$(FLOW_OUT)/acamar_dls/0_outline.sha256: $(call flow_die,dls_ring) $(flow_lef_acamar_dls) flow/acamar_dls/outline.tcl \
  $(call flow_inputs,acamar_dls) $(flow_kit) FORCE
	$(flow_stamp)

$(FLOW_OUT)/acamar_dls/die.tcl: $(FLOW_OUT)/acamar_dls/0_outline.sha256
	$(call flow_run,acamar_dls,0_outline,flow/acamar_dls/outline.tcl)

# $(call flow_stage,LEVEL,STAGE,SCRIPT,INPUTS) runs one stage of a level on a stamp of its inputs
define flow_stage
$(FLOW_OUT)/$(1)/$(2).sha256: $(4) $(3) $(call flow_inputs,$(1)) $(flow_kit) FORCE
	$$(flow_stamp)

$(FLOW_OUT)/$(1)/$(2).odb: $(FLOW_OUT)/$(1)/$(2).sha256
	$$(call flow_run,$(1),$(2),$(3))
endef

# Stages of one level
define flow_level
$(call flow_stage,$(1),1_floorplan,flow/$(1)/floorplan.tcl,$(call flow_die,$(1)) $(call flow_netlist,$(1)) \
  $(wildcard flow/$(1)/released_pins.tcl) $(flow_lef_$(1)) $(flow_lib_$(1)))
$(call flow_stage,$(1),2_power,flow/$(1)/power.tcl,$(FLOW_OUT)/$(1)/1_floorplan.odb $(call flow_die,$(1)))
$(call flow_stage,$(1),3_scan_swap,flow/scan_swap.tcl,$(FLOW_OUT)/$(1)/2_power.odb)
$(call flow_stage,$(1),4_global_place,flow/global_place.tcl,$(FLOW_OUT)/$(1)/3_scan_swap.odb $(call flow_sdc,$(1)))
$(call flow_stage,$(1),5_scan_stitch,flow/scan_stitch.tcl,$(FLOW_OUT)/$(1)/4_global_place.odb)
$(call flow_stage,$(1),6_detail_place,flow/detail_place.tcl,$(FLOW_OUT)/$(1)/5_scan_stitch.odb flow/spares.tcl \
  $(call flow_sdc,$(1)))
$(call flow_stage,$(1),7_global_route,flow/global_route.tcl,$(FLOW_OUT)/$(1)/6_detail_place.odb $(call flow_sdc,$(1)))

# Reports of a saved stage in each mode
$(FLOW_OUT)/$(1)/6_detail_place_%.sha256: $(FLOW_OUT)/$(1)/6_detail_place.odb flow/report.tcl \
  $(call flow_inputs,$(1)) $(call flow_sdc,$(1)) $(flow_lib_$(1)) $(flow_kit) FORCE
	$$(flow_stamp)

$(FLOW_OUT)/$(1)/6_detail_place_%.rpt: $(FLOW_OUT)/$(1)/6_detail_place_%.sha256
	$$(call flow_report,$(1),6_detail_place,$$*)

$(FLOW_OUT)/$(1)/7_global_route_%.sha256: $(FLOW_OUT)/$(1)/7_global_route.odb flow/report.tcl \
  $(call flow_inputs,$(1)) $(call flow_sdc,$(1)) $(flow_lib_$(1)) $(flow_kit) FORCE
	$$(flow_stamp)

$(FLOW_OUT)/$(1)/7_global_route_%.rpt: $(FLOW_OUT)/$(1)/7_global_route_%.sha256
	$$(call flow_report,$(1),7_global_route,$$*)

# Picture of the placed level
$(FLOW_OUT)/$(1)/placed.sha256: $(FLOW_OUT)/$(1)/6_detail_place.odb flow/picture.tcl flow/$(1)/settings.tcl \
  $(flow_lef_$(1)) $(flow_kit) FORCE
	$$(flow_stamp)

$(FLOW_OUT)/$(1)/placed.png: $(FLOW_OUT)/$(1)/placed.sha256
	LEVEL=$(1) FLOW_OUT=$(FLOW_OUT) BLOCK_LEFS="$(flow_lef_$(1))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/$(1)/picture.log 2>&1

# Floorplan and scan check of the routed level
$(FLOW_OUT)/$(1)/check.sha256: $(FLOW_OUT)/$(1)/3_scan_swap.odb $(FLOW_OUT)/$(1)/6_detail_place.odb \
  $(FLOW_OUT)/$(1)/7_global_route.odb $(call flow_die,$(1)) $(flow_lef_$(1)) $(flow_check_inputs_$(1)) \
  scripts/check_floorplan.py flow/$(1)/settings.tcl signoff/$(1).limits.toml $(flow_kit) FORCE
	$$(flow_stamp)

$(FLOW_OUT)/$(1)/check.txt: $(FLOW_OUT)/$(1)/check.sha256
	$(FLOW_PYTHON) scripts/check_floorplan.py --level $(1) --flow $(FLOW_OUT) \
	  --die $(call flow_die,$(1)) > $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@

.PHONY: flow-$(1) flow-$(1)-place
flow-$(1): $(FLOW_OUT)/$(1)/7_global_route.odb $(FLOW_OUT)/$(1)/placed.png $(FLOW_OUT)/$(1)/check.txt \
  $(foreach stage,6_detail_place 7_global_route,$(foreach mode,$(flow_modes),$(FLOW_OUT)/$(1)/$(stage)_$(mode).rpt))
flow-$(1)-place: $(FLOW_OUT)/$(1)/6_detail_place.odb
endef

# The top's chains pass through the placed partition
flow_check_inputs_dls_ring :=
flow_check_inputs_acamar_dls := $(FLOW_OUT)/dls_ring/6_detail_place.odb flow/dls_ring/settings.tcl
flow_check_inputs_acamar_dls_2k := $(flow_check_inputs_acamar_dls)

# Acamar-DLS-2K's top settings and scripts read the base top's
flow_inputs_acamar_dls_2k := flow/acamar_dls/settings.tcl flow/acamar_dls/floorplan.tcl flow/acamar_dls/power.tcl \
  flow/acamar_dls/die.tcl flow/acamar_dls/released_pins.tcl flow/acamar_dls/backend.tcl

$(foreach level,dls_ring acamar_dls acamar_dls_2k,$(eval $(call flow_level,$(level))))

.PHONY: flow flow-outline flow-views
flow: backend-dls_ring flow-views backend-acamar_dls backend-acamar_dls_2k
flow-views: backend-views
flow-outline: $(FLOW_OUT)/dls_ring/die.tcl $(FLOW_OUT)/acamar_dls/die.tcl

# Partition checks for CI, on the placed and stitched partition without global route
.PHONY: check-floorplan-ring equivalence-ring-placed

$(FLOW_OUT)/dls_ring/check_place.sha256: $(FLOW_OUT)/dls_ring/3_scan_swap.odb $(FLOW_OUT)/dls_ring/6_detail_place.odb \
  $(call flow_die,dls_ring) scripts/check_floorplan.py flow/dls_ring/settings.tcl signoff/dls_ring.limits.toml $(flow_kit) FORCE
	$(flow_stamp)

$(FLOW_OUT)/dls_ring/check_place.txt: $(FLOW_OUT)/dls_ring/check_place.sha256
	$(FLOW_PYTHON) scripts/check_floorplan.py --level dls_ring --flow $(FLOW_OUT) --stage place \
	  --die $(call flow_die,dls_ring) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

check-floorplan-ring: $(FLOW_OUT)/dls_ring/check_place.txt

# Netlist of the placed partition, proved equal to the RTL with scan_out left out
$(FLOW_OUT)/dls_ring/6_detail_place_netlist.sha256: $(FLOW_OUT)/dls_ring/6_detail_place.odb flow/netlist.tcl \
  $(call flow_inputs,dls_ring) $(flow_kit) FORCE
	$(flow_stamp)

$(FLOW_OUT)/dls_ring/6_detail_place.v: $(FLOW_OUT)/dls_ring/6_detail_place_netlist.sha256
	$(call flow_run,dls_ring,6_detail_place_netlist,flow/netlist.tcl,STAGE=6_detail_place)

# The proof starts from a reset, since the partition's registers without one leave no relation to
# find from power-up, and it joins each lockup latch through, as scan_en held low leaves it unread.
# It lets logic that cancels before a clear pass: with test_mode held at 0, the reset synchronizer's
# test bypass leaves every clear wired to rst_n without depending on it.
flow_lockup := $(shell sed -n 's/^set scan_lockup //p' flow/dls_ring/settings.tcl)

equivalence-ring-placed: $(FLOW_OUT)/dls_ring/6_detail_place.v
	$(MAKE) --no-print-directory equivalence-ring EQUIVALENCE_NETLIST_dls_ring=$< EQUIVALENCE_SCAN=1 \
	  EQUIVALENCE_RESET=rst_n=0 EQUIVALENCE_LOCKUPS=$(flow_lockup) EQUIVALENCE_ALLOW_CANCELLING=1

# The floorplan check must fail on its bad case, item by item
FLOW_CASE := tests/cases/check_floorplan_bad

.PHONY: flow-check-case
flow-check-case:
	mkdir -p $(FLOW_OUT)
	! $(FLOW_PYTHON) scripts/check_floorplan.py --level dls_ring --settings $(FLOW_CASE)/settings.tcl \
	  --die $(FLOW_CASE)/die.tcl --start $(FLOW_CASE)/placed.def --placed $(FLOW_CASE)/placed.def \
	  --guides $(FLOW_CASE)/route.guide > $(FLOW_OUT)/check_case.txt
	grep '^FAIL' $(FLOW_OUT)/check_case.txt | cut -d: -f1 | diff - $(FLOW_CASE)/expected.txt
	@echo "floorplan check fails its bad case as expected"

# Each fault case must stop the partition flow by global placement, with its own message
# A case is either constraints (NAME.sdc, in place of the partition's) or a script that the
# stages source at their fault points (NAME.tcl). Runs go to their own folders.
FLOW_FAULTS := tests/cases/flow_faults
FLOW_FAULT_OUT := $(FLOW_OUT)/faults

.PHONY: flow-fault-cases
flow-fault-cases: $(call flow_netlist,dls_ring)
	@failed=0; \
	while read -r case message; do \
	  if [ -f $(FLOW_FAULTS)/$$case.sdc ]; then fault="FLOW_SDC_dls_ring=$(FLOW_FAULTS)/$$case.sdc"; \
	  else fault="FLOW_FAULT=$(FLOW_FAULTS)/$$case.tcl"; fi; \
	  rm -rf $(FLOW_FAULT_OUT)/$$case; mkdir -p $(FLOW_FAULT_OUT)/$$case; \
	  echo "fault case $$case: $$fault"; \
	  if $(MAKE) --no-print-directory -o $(call flow_netlist,dls_ring) $(FLOW_FAULT_OUT)/$$case/dls_ring/4_global_place.odb \
	      FLOW_OUT=$(FLOW_FAULT_OUT)/$$case $$fault > $(FLOW_FAULT_OUT)/$$case/run.txt 2>&1; then \
	    echo "FAIL $$case: the flow passed"; failed=1; \
	  elif grep -E -q "$$message" $(FLOW_FAULT_OUT)/$$case/run.txt; then \
	    echo "PASS $$case: stopped with '$$(grep -E -m1 "$$message" $(FLOW_FAULT_OUT)/$$case/run.txt)'"; \
	  else \
	    echo "FAIL $$case: stopped without '$$message'"; tail -5 $(FLOW_FAULT_OUT)/$$case/run.txt; failed=1; \
	  fi; \
	done < $(FLOW_FAULTS)/expected.txt; \
	exit $$failed

.PHONY: FORCE
FORCE:

# Clock tree, routing, ECO, fill, GDS and the partition's views
include flow/backend.mk

# Spare cells: their reach check and the metal-only ECO stage
include flow/spares.mk
