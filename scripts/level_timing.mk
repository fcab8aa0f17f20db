# Timing of each level alone, as sign-off times it

# Inputs and output
# Each level is read from its routed DEF with the parasitics that the sign-off run extracted from
# it. The top holds the partitions by their timing views, as sign-off does. The partition is timed
# with the base top only, unless CHECK_PARTITION asks for it with the derivative too.
LEVEL_TIMING_OUT ?= $(or $(TOP_CHECKS),$(BUILD)/checks)/level_timing
LEVEL_TIMING_FLOW ?= $(or $(FLOW_OUT),$(BUILD)/flow)
LEVEL_TIMING_SIGNOFF ?= $(BUILD)/signoff
LEVEL_TIMING_LEVELS ?= $(strip $(if $(CHECK_PARTITION),dls_ring) $(TOP))
LEVEL_TIMING_MODES ?= func shift bist
LEVEL_TIMING_CORNERS ?= slow fast
LEVEL_TIMING_THREADS ?= 4
LEVEL_TIMING_PYTHON ?= python3
LEVEL_TIMING_STA ?= openroad -no_init -no_splash -exit
LEVEL_TIMING_BLOCKS_acamar_dls ?= dls_ring
LEVEL_TIMING_BLOCKS_acamar_dls_2k ?= dls_ring
LEVEL_TIMING_BLOCKS_dls_ring ?=

# Largest difference from sign-off's worst slacks, in ns
LEVEL_TIMING_TOLERANCE ?= 0.002

# Accumulate loop of each bank: registered read data and forwarded sums, through the add, to the
# memory's write data and the forwarding registers
LEVEL_TIMING_LOOP_FROM_dls_ring ?= u_bank_*.rd_q* u_bank_*.fwd1_q* u_bank_*.fwd2_q*
LEVEL_TIMING_LOOP_OTHERS_dls_ring ?= u_bank_*.p2_* u_bank_*.fwd1_address_q* u_bank_*.fwd2_address_q* \
  u_bank_*.fwd1_valid_q* u_bank_*.fwd2_valid_q*
LEVEL_TIMING_LOOP_TO_dls_ring ?= u_bank_*.u_memory.u_macro/B_DIN* u_bank_*.fwd1_q*/D u_bank_*.fwd2_q*/D

# Measure the loop in the functional mode only. BIST holds its run flag, which fences the loop's
# writes, and shift captures scan data instead.
LEVEL_TIMING_LOOP_MODES ?= func
level_timing_loop = $(if $(filter $(2),$(LEVEL_TIMING_LOOP_MODES)),$(LEVEL_TIMING_LOOP_$(3)_$(1)))

# Files of a level
level_timing_lefs = $(layout_platform)/lef/sg13g2_tech.lef $(layout_platform)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(LAYOUT_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
  $(foreach block,$(LEVEL_TIMING_BLOCKS_$(1)),$(LEVEL_TIMING_FLOW)/$(block)/$(block).lef)
level_timing_block_views = $(foreach block,$(LEVEL_TIMING_BLOCKS_$(1)),$(LEVEL_TIMING_FLOW)/$(block)/$(block)_$(2).lib)
level_timing_spef = $(LEVEL_TIMING_SIGNOFF)/$(call grade_run,$(1))/parasitics/$(layout_signoff_corner_$(2)).spef
level_timing_figures = $(LEVEL_TIMING_OUT)/$(1)/$(2)_$(3)

# $(call level_timing_session,LEVEL,MODE,CORNER) times one level in one mode and corner
define level_timing_session
echo "level timing of $(1): mode $(2), corner $(3)"; \
mkdir -p $(LEVEL_TIMING_OUT)/$(1); rm -f $(call level_timing_figures,$(1),$(2),$(3)).json; \
LAYOUT_TOP=$(1) LAYOUT_BLOCK= LAYOUT_INSTANCES= LAYOUT_MACROS="$(LAYOUT_MACROS)" \
  LAYOUT_DEF_TOP=$(LEVEL_TIMING_FLOW)/$(1)/final.def LAYOUT_LEFS="$(call level_timing_lefs,$(1))" \
  LAYOUT_SPEF_TOP=$(call level_timing_spef,$(1),$(3)) LAYOUT_SDC=$(LAYOUT_SDC_$(1)) \
  LAYOUT_PARASITICS=spef LAYOUT_CLOCKS=propagated \
  LAYOUT_BLOCK_VIEWS="$(call level_timing_block_views,$(1),$(3))" \
  LAYOUT_MODE=$(2) LAYOUT_CORNER=$(3) LAYOUT_CORNER_NAME=$(layout_signoff_corner_$(3)) \
  LAYOUT_LOOP_FROM="$(call level_timing_loop,$(1),$(2),FROM)" \
  LAYOUT_LOOP_OTHERS="$(call level_timing_loop,$(1),$(2),OTHERS)" \
  LAYOUT_LOOP_TO="$(call level_timing_loop,$(1),$(2),TO)" LAYOUT_FIGURES=$(call level_timing_figures,$(1),$(2),$(3)).json \
  $(LEVEL_TIMING_STA) -threads $(LEVEL_TIMING_THREADS) -log $(call level_timing_figures,$(1),$(2),$(3)).log \
  scripts/level_timing.tcl > $(call level_timing_figures,$(1),$(2),$(3)).out 2>&1 \
  || { echo "level timing of $(1) stopped in mode $(2), corner $(3):"; \
       grep -E '^(FAIL|Error|\[ERROR)|constraint fault' $(call level_timing_figures,$(1),$(2),$(3)).out | head -20; }; \
grep -E '^(worst slack|setup past|functional|lockup latches|scan paths|accumulate loop|nets without)' \
  $(call level_timing_figures,$(1),$(2),$(3)).log | sed 's/^/  /' || true
endef

# One target a session, so that make -j2 with LEVEL_TIMING_THREADS=2 runs two at once
level_timing_runs := $(foreach level,$(LEVEL_TIMING_LEVELS),$(foreach mode,$(LEVEL_TIMING_MODES),\
  $(foreach corner,$(LEVEL_TIMING_CORNERS),level-timing-$(level)-$(mode)-$(corner))))
$(foreach level,$(LEVEL_TIMING_LEVELS),$(foreach mode,$(LEVEL_TIMING_MODES),$(foreach corner,$(LEVEL_TIMING_CORNERS),\
  $(eval level-timing-$(level)-$(mode)-$(corner): ; @$$(call level_timing_session,$(level),$(mode),$(corner))))))

level_timing_summary = $(LEVEL_TIMING_PYTHON) scripts/level_timing.py --folder $(LEVEL_TIMING_OUT) \
  --levels "$(LEVEL_TIMING_LEVELS)" --modes "$(LEVEL_TIMING_MODES)" --corners "$(LEVEL_TIMING_CORNERS)" \
  --tolerance $(LEVEL_TIMING_TOLERANCE) --loop-modes "$(LEVEL_TIMING_LOOP_MODES)" \
  $(foreach level,$(LEVEL_TIMING_LEVELS),--signoff $(level)=$(LEVEL_TIMING_SIGNOFF)/$(call grade_run,$(level))/report.json \
    $(if $(LEVEL_TIMING_LOOP_FROM_$(level)),--loop $(level)))

# Time every level, mode and corner, then print the tables
level-timing: $(level_timing_runs)
	@$(level_timing_summary) --report $(LEVEL_TIMING_OUT)/level_timing.rpt

# Print the tables of the sessions already run
level-timing-summary:
	@$(level_timing_summary)

# Bad inputs, each of which the summary must fail with the lines listed for it
# They are made from the figures of a finished level-timing run, so that only the fault put in
# differs from a passing input.
LEVEL_TIMING_CASES := tests/cases/level_timing
LEVEL_TIMING_CASE_OUT ?= $(LEVEL_TIMING_OUT)/cases
level_timing_case_ring = --levels dls_ring --modes "$(LEVEL_TIMING_MODES)" --corners "$(LEVEL_TIMING_CORNERS)" \
  --tolerance $(LEVEL_TIMING_TOLERANCE) --loop dls_ring --loop-modes "$(LEVEL_TIMING_LOOP_MODES)"

# $(call level_timing_case,NAME,ARGUMENTS) runs the summary on one bad input and compares its failures
define level_timing_case
echo "case $(1)"; \
if $(LEVEL_TIMING_PYTHON) scripts/level_timing.py $(2) > $(LEVEL_TIMING_CASE_OUT)/$(1).txt 2>&1; then \
  echo "FAIL case $(1): the summary passed"; failed=1; \
else \
  missing=0; \
  while read -r line; do \
    grep -F -q -- "$$line" $(LEVEL_TIMING_CASE_OUT)/$(1).txt || { echo "FAIL case $(1): no line with '$$line'"; missing=1; }; \
  done < $(LEVEL_TIMING_CASES)/expected_$(1).txt; \
  if [ $$missing = 0 ]; then echo "PASS case $(1): failed as expected"; else failed=1; tail -5 $(LEVEL_TIMING_CASE_OUT)/$(1).txt; fi; \
fi;
endef

level-timing-cases:
	@rm -rf $(LEVEL_TIMING_CASE_OUT) && mkdir -p $(LEVEL_TIMING_CASE_OUT)
	@$(LEVEL_TIMING_PYTHON) $(LEVEL_TIMING_CASES)/bad_inputs.py --folder $(LEVEL_TIMING_OUT) --level dls_ring \
	  --modes "$(LEVEL_TIMING_MODES)" --corners "$(LEVEL_TIMING_CORNERS)" --out $(LEVEL_TIMING_CASE_OUT) > /dev/null
	@failed=0; \
	$(call level_timing_case,signoff_mismatch,--folder $(LEVEL_TIMING_OUT) $(level_timing_case_ring) \
	  --signoff dls_ring=$(LEVEL_TIMING_CASE_OUT)/signoff_mismatch.json) \
	$(call level_timing_case,no_figures,--folder $(LEVEL_TIMING_CASE_OUT)/none --levels dls_ring --modes func \
	  --corners slow --tolerance $(LEVEL_TIMING_TOLERANCE) --signoff dls_ring=$(LEVEL_TIMING_SIGNOFF)/$(call grade_run,dls_ring)/report.json) \
	$(call level_timing_case,functional_missing,--folder $(LEVEL_TIMING_CASE_OUT)/functional_missing \
	  $(level_timing_case_ring) --signoff dls_ring=$(LEVEL_TIMING_CASE_OUT)/signoff.json) \
	$(call level_timing_case,functional_unparsable,--folder $(LEVEL_TIMING_CASE_OUT)/functional_unparsable \
	  $(level_timing_case_ring) --signoff dls_ring=$(LEVEL_TIMING_CASE_OUT)/signoff.json) \
	exit $$failed

.PHONY: level-timing level-timing-summary level-timing-cases $(level_timing_runs)
