# Acamar-DLS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := synth

# build/ may be a link into a cache or a plain folder
BUILD := build
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# Speed grade of the constraints (150 or 140 MHz in func and bist); the layout closes at 150
export SPEED_GRADE ?= 150
# Sign-off run of a level at the grade: LEVEL_150 at 150 MHz, LEVEL at 140 MHz
grade_run = $(1)$(if $(filter 150,$(SPEED_GRADE)),_150)
THREADS ?= 4
# Top level of synth-top, equivalence-top and the own checks (TOP=acamar_dls_2k for the derivative)
TOP := acamar_dls
BASE_TOP := acamar_dls
# Acamar-DLS-2K, the derivative with 512-word synapse memories, from the same sources
TOP_2K := acamar_dls_2k
RING := dls_ring

# Own checks of each top
# The base top's results stay in $(BUILD)/checks, and another top's go to a folder of its own
# below it. Both tops hold the same released partition, so its own checks run with the base top
# only, unless CHECK_PARTITION=1 asks for them again.
TOP_CHECKS = $(BUILD)/checks$(if $(filter-out $(BASE_TOP),$(TOP)),/$(TOP))
CHECK_PARTITION ?= $(if $(filter $(BASE_TOP),$(TOP)),1)
CHECK_TOPS := $(BASE_TOP) $(TOP_2K)

# Tool commands
include tools/tools.mk

# Synthesis
synth: synth-ring synth-top synth-top-2k

synth-ring: $(BUILD)/synth/$(RING)/synth.v

synth-top: $(BUILD)/synth/$(TOP)/synth.v

synth-top-2k: $(BUILD)/synth/$(TOP_2K)/synth.v

# Equivalence of each level's netlist to its RTL
equivalence: equivalence-ring equivalence-top equivalence-top-2k

equivalence-ring: $(call equivalence_pass,$(RING))

equivalence-top: $(call equivalence_pass,$(TOP))

equivalence-top-2k: $(call equivalence_pass,$(TOP_2K))

# Remove synthesis results
clean-synth:
	rm -rf $(BUILD)/synth

.PHONY: synth synth-ring synth-top synth-top-2k equivalence equivalence-ring equivalence-top equivalence-top-2k clean-synth

# Later stages
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

# Continuous integration checks (the test command)
ci:
	bash scripts/ci.sh

.PHONY: ci

# Own layout and timing checks
ifneq ($(wildcard scripts/layout_checks.mk),)
include scripts/layout_checks.mk
endif

# Crosstalk delay, crosstalk noise and electromigration of each level
ifneq ($(wildcard scripts/crosstalk.mk),)
include scripts/crosstalk.mk
endif
ifneq ($(wildcard scripts/noise.mk),)
include scripts/noise.mk
endif
ifneq ($(wildcard scripts/electromigration.mk),)
include scripts/electromigration.mk
endif

# Own netlist simulations: scan shift, BIST, unknowns after reset
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif

# Whole sign-off: every level from a clean checkout to GDS, the sign-off command at both grades,
# then the own checks of both tops at 150 MHz, those that depend on the period again at 140 MHz,
# crosstalk delay, crosstalk noise and electromigration at both grades with their bad cases, the
# proof of the metal-only ECO stage on the routed partition, and both products' scan patterns
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=
# Sessions of the crosstalk checks that run at once, each on XTALK_THREADS
CHECK_JOBS ?= 4
# Each grade's tops count the partitions at that grade's partition run, which must come first.
SIGNOFF_CONFIGS := dls_ring_150 acamar_dls_150 acamar_dls_2k_150 dls_ring acamar_dls acamar_dls_2k

# Every step runs even when one before it fails, and the target fails at the end.
# The scan patterns need only the final netlists, so they are made beside the sign-off runs.
signoff: synth flow
	@status=0; \
	mkdir -p $(BUILD)/atpg; \
	$(MAKE) atpg > $(BUILD)/atpg/make.log 2>&1 & atpg=$$!; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	for top in $(CHECK_TOPS); do \
	  $(MAKE) -k check-netlists check-layout check-capture-timing level-timing cell-growth spare-reach SPEED_GRADE=150 \
	    TOP=$$top || status=1; \
	done; \
	for top in $(CHECK_TOPS); do \
	  $(MAKE) -k check-grade SPEED_GRADE=140 TOP=$$top || status=1; \
	done; \
	for grade in 150 140; do \
	  for top in $(CHECK_TOPS); do \
	    $(MAKE) -k -j $(CHECK_JOBS) check-crosstalk SPEED_GRADE=$$grade TOP=$$top || status=1; \
	    $(MAKE) -k -j $(CHECK_JOBS) check-noise SPEED_GRADE=$$grade TOP=$$top NOISE_THREADS=2 || status=1; \
	    $(MAKE) -k check-em SPEED_GRADE=$$grade TOP=$$top || status=1; \
	  done; \
	done; \
	$(MAKE) check-crosstalk-cases check-noise-case check-em-case || status=1; \
	$(MAKE) eco-proof || status=1; \
	if ! wait $$atpg; then status=1; echo "make atpg failed, see $(BUILD)/atpg/make.log"; fi; \
	tail -n 40 $(BUILD)/atpg/make.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed"; fi; \
	exit $$status

# Checks of the top that depend on the period, at the grade given, each into a folder of its own
check-grade:
	$(MAKE) -k check-flat-timing check-macro-paths level-timing LAYOUT_OUT=$(TOP_CHECKS)/grade_$(SPEED_GRADE) \
	  LEVEL_TIMING_OUT=$(TOP_CHECKS)/grade_$(SPEED_GRADE)/level_timing

# Hand-off of both products, from the flow and the sign-off runs' extraction
# Each top has its own folder and the partition one that both products share. The folder is
# written anew, so that no file of an earlier layout stays beside the current ones.
HANDOFF := $(BUILD)/handoff

handoff: top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/acamar_dls $(HANDOFF)/acamar_dls_2k $(HANDOFF)/dls_ring
	$(MAKE) handoff-docs-check bist-sequence-check bist-sequence-check-2k
	cp doc/pinout.rst doc/scan_chains.rst doc/integration.rst doc/bist_sequence.rst doc/test_patterns.rst \
	  $(HANDOFF)/acamar_dls/
	cp doc/pinout_2k.rst doc/scan_chains_2k.rst doc/integration.rst doc/bist_sequence_2k.rst doc/test_patterns.rst \
	  $(HANDOFF)/acamar_dls_2k/
	$(MAKE) handoff-sdc check-handoff-sdc
	python3 scripts/handoff.py --build $(BUILD)

.PHONY: signoff check-grade handoff

# Hand-off documents and constraints
include scripts/handoff_docs.mk
include scripts/bist_sequence.mk
include scripts/handoff_sdc.mk
include scripts/cell_growth.mk
include scripts/power_breakdown.mk
include scripts/power_copies.mk
include scripts/port_agreement.mk

# Production scan patterns
include scripts/atpg.mk
