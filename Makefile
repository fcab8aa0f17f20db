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
THREADS ?= 4
TOP := acamar_dls
RING := dls_ring

# Tool commands
include tools/tools.mk

# Synthesis
synth: synth-ring synth-top

synth-ring: $(BUILD)/synth/$(RING)/synth.v

synth-top: $(BUILD)/synth/$(TOP)/synth.v

# Equivalence of each level's netlist to its RTL
equivalence: equivalence-ring equivalence-top

equivalence-ring: $(call equivalence_pass,$(RING))

equivalence-top: $(call equivalence_pass,$(TOP))

# Remove synthesis results
clean-synth:
	rm -rf $(BUILD)/synth

.PHONY: synth synth-ring synth-top equivalence equivalence-ring equivalence-top clean-synth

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

# Own netlist simulations: scan shift, BIST, unknowns after reset
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif

# Whole sign-off: every level from a clean checkout to GDS, the sign-off command, then the own checks
# Release 1.3 is built and signed off first; release 1.4 is its metal-only ECO (scripts/eco.mk),
# signed off with its own configuration and checked again with the patched top.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=

# Every step runs even when one before it fails, and the target fails at the end.
signoff: synth flow
	@status=0; \
	signoff run signoff/dls_ring.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/dls_ring || status=1; \
	signoff run signoff/acamar_dls.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/acamar_dls || status=1; \
	$(MAKE) -k check-netlists check-layout level-timing cell-growth spare-reach || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed"; fi; \
	exit $$status

# Hand-off views of both levels, from the flow and the sign-off run's extraction
# Release 1.4's hand-off reads the assembled release folder (scripts/eco.mk), whose top comes from
# the ECO's database and its sign-off; handoff-views writes the views of a build folder as it is.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS ?= top-views

handoff: eco-release
	$(MAKE) handoff-views BUILD=$(ECO_RELEASE) HANDOFF_VIEWS= HANDOFF_ECO_LEVEL=$(TOP)

HANDOFF_ECO_LEVEL ?=
handoff-views: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF)
	$(MAKE) handoff-docs-check bist-sequence-check
	cp doc/pinout.rst doc/scan_chains.rst doc/integration.rst doc/bist_sequence.rst $(HANDOFF)/
	$(MAKE) handoff-sdc check-handoff-sdc
	python3 scripts/handoff.py --build $(BUILD) $(if $(HANDOFF_ECO_LEVEL),--eco-level $(HANDOFF_ECO_LEVEL))

.PHONY: signoff handoff handoff-views

# Hand-off documents and constraints
include scripts/handoff_docs.mk
include scripts/bist_sequence.mk
include scripts/handoff_sdc.mk
include scripts/cell_growth.mk
include scripts/power_breakdown.mk
include scripts/power_copies.mk
include scripts/port_agreement.mk
include scripts/eco.mk
