# Crosstalk delay of each level alone and flat

# Sessions and settings
# Each level is timed from its routed DEF, the top holding the partitions as timing views, and the
# flat design from the netlists of the top and its four partitions. Every session reads the sign-off
# run's SPEF with the coupling capacitances kept: twice on the late side and not at all on the early
# side. Setup is judged at the slow corner and hold at the fast one.
XTALK_OUT ?= $(or $(TOP_CHECKS),$(BUILD)/checks)/crosstalk_$(SPEED_GRADE)
XTALK_LEVELS ?= $(strip $(if $(CHECK_PARTITION),dls_ring) $(TOP))
XTALK_FLAT ?= $(TOP)
XTALK_MODES ?= func shift bist
XTALK_CORNERS ?= slow fast
XTALK_LATE ?= 2
XTALK_EARLY ?= 0
XTALK_THREADS ?= 2
XTALK_PYTHON ?= python3
XTALK_CHANGE_MODE ?= func
xtalk_designs = $(XTALK_LEVELS) $(foreach top,$(XTALK_FLAT),flat_$(top))

# Parasitics of a level at a corner, and each partition copy's refined file
xtalk_spef = $(LEVEL_TIMING_SIGNOFF)/$(call grade_run,$(1))/parasitics/$(layout_signoff_corner_$(2)).spef
xtalk_refined = $(XTALK_OUT)/$(1)/refined_spef/$(2)_$(3)_$(4).spef

# $(call xtalk_level_run,LEVEL,MODE,CORNER,NAME,COUPLING,SPEF) times one level alone
define xtalk_level_run
LAYOUT_TOP=$(1) LAYOUT_BLOCK= LAYOUT_INSTANCES= LAYOUT_MACROS="$(LAYOUT_MACROS)" \
  LAYOUT_DEF_TOP=$(LEVEL_TIMING_FLOW)/$(1)/final.def LAYOUT_LEFS="$(call level_timing_lefs,$(1))" \
  LAYOUT_SPEF_TOP=$(6) LAYOUT_SDC=$(LAYOUT_SDC_$(1)) LAYOUT_PARASITICS=spef LAYOUT_CLOCKS=propagated \
  LAYOUT_BLOCK_VIEWS="$(call level_timing_block_views,$(1),$(3))" LAYOUT_MODE=$(2) LAYOUT_CORNER=$(3) \
  LAYOUT_COUPLING=$(5) LAYOUT_COUPLING_LATE=$(XTALK_LATE) LAYOUT_COUPLING_EARLY=$(XTALK_EARLY) \
  LAYOUT_FIGURES=$(XTALK_OUT)/$(1)/$(4).json LAYOUT_PIN_DUMP=$(XTALK_OUT)/$(1)/$(4).tsv \
  $(LEVEL_TIMING_STA) -threads $(XTALK_THREADS) -log $(XTALK_OUT)/$(1)/$(4).log scripts/crosstalk_timing.tcl \
  > $(XTALK_OUT)/$(1)/$(4).out 2>&1
endef

# $(call xtalk_flat_run,TOP,MODE,CORNER,NAME,COUPLING,TOP SPEF,PARTITION SPEF) times the top and its partitions flat
define xtalk_flat_run
$(layout_env) LAYOUT_TOP=$(1) LAYOUT_MODE=$(2) LAYOUT_CORNER=$(3) LAYOUT_SPEF_TOP=$(6) LAYOUT_SPEF_BLOCK=$(7) \
  LAYOUT_COUPLING=$(5) LAYOUT_COUPLING_LATE=$(XTALK_LATE) LAYOUT_COUPLING_EARLY=$(XTALK_EARLY) \
  LAYOUT_FIGURES=$(XTALK_OUT)/flat_$(1)/$(4).json LAYOUT_PIN_DUMP=$(XTALK_OUT)/flat_$(1)/$(4).tsv \
  $(subst -threads $(THREADS) ,-threads $(XTALK_THREADS) ,$(call pnr,$(XTALK_OUT)/flat_$(1)/$(4).log,scripts/crosstalk_timing.tcl)) \
  > $(XTALK_OUT)/flat_$(1)/$(4).out 2>&1
endef

# A session that stops prints its faults and leaves no figures
define xtalk_stopped
{ echo "crosstalk timing of $(1) stopped in $(2):"; grep -E '^(FAIL|Error|\[ERROR)|constraint fault' $(XTALK_OUT)/$(1)/$(2).log | head -20; }
endef

xtalk_failing = $(XTALK_PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["failing_endpoints"] == 0)' $(1)

# $(call xtalk_level,LEVEL,MODE,CORNER) runs the bound, the grounded reference and, where the bound fails,
# the bound again with the coupling of aggressors whose windows lie apart from the victim's grounded
define xtalk_level
echo "crosstalk timing of $(1): mode $(2), corner $(3)"; \
mkdir -p $(XTALK_OUT)/$(1)/refined_spef; rm -f $(XTALK_OUT)/$(1)/*$(2)_$(3).json; \
$(call xtalk_level_run,$(1),$(2),$(3),$(2)_$(3),coupled,$(call xtalk_spef,$(1),$(3))) \
  || $(call xtalk_stopped,$(1),$(2)_$(3)); \
grep -E '^(setup|hold) WNS' $(XTALK_OUT)/$(1)/$(2)_$(3).log | sed 's/^/  bound: /'; \
$(if $(filter $(XTALK_CHANGE_MODE),$(2)),$(call xtalk_level_run,$(1),$(2),$(3),grounded_$(2)_$(3),grounded,$(call xtalk_spef,$(1),$(3))) \
  || $(call xtalk_stopped,$(1),grounded_$(2)_$(3));) \
if [ -f $(XTALK_OUT)/$(1)/$(2)_$(3).json ] && $(call xtalk_failing,$(XTALK_OUT)/$(1)/$(2)_$(3).json); then \
  $(XTALK_PYTHON) scripts/crosstalk.py refine --spef $(call xtalk_spef,$(1),$(3)) --windows $(XTALK_OUT)/$(1)/$(2)_$(3).tsv \
    --out $(call xtalk_refined,$(1),$(2),$(3),level) | sed 's/^/  /'; \
  $(call xtalk_level_run,$(1),$(2),$(3),refined_$(2)_$(3),coupled,$(call xtalk_refined,$(1),$(2),$(3),level)) \
    || $(call xtalk_stopped,$(1),refined_$(2)_$(3)); \
  grep -E '^(setup|hold) WNS' $(XTALK_OUT)/$(1)/refined_$(2)_$(3).log | sed 's/^/  windows: /'; \
fi; true
endef

define xtalk_flat
echo "crosstalk timing of $(1) flat: mode $(2), corner $(3)"; \
mkdir -p $(XTALK_OUT)/flat_$(1)/refined_spef; rm -f $(XTALK_OUT)/flat_$(1)/*$(2)_$(3).json; \
$(call xtalk_flat_run,$(1),$(2),$(3),$(2)_$(3),coupled,$(LAYOUT_SPEF_$(1)_$(3)),$(LAYOUT_SPEF_$(LAYOUT_BLOCK)_$(3))) \
  || $(call xtalk_stopped,flat_$(1),$(2)_$(3)); \
grep -E '^(setup|hold) WNS' $(XTALK_OUT)/flat_$(1)/$(2)_$(3).log | sed 's/^/  bound: /'; \
$(if $(filter $(XTALK_CHANGE_MODE),$(2)),$(call xtalk_flat_run,$(1),$(2),$(3),grounded_$(2)_$(3),grounded,$(LAYOUT_SPEF_$(1)_$(3)),$(LAYOUT_SPEF_$(LAYOUT_BLOCK)_$(3))) \
  || $(call xtalk_stopped,flat_$(1),grounded_$(2)_$(3));) \
if [ -f $(XTALK_OUT)/flat_$(1)/$(2)_$(3).json ] && $(call xtalk_failing,$(XTALK_OUT)/flat_$(1)/$(2)_$(3).json); then \
  $(XTALK_PYTHON) scripts/crosstalk.py refine --spef $(LAYOUT_SPEF_$(1)_$(3)) --windows $(XTALK_OUT)/flat_$(1)/$(2)_$(3).tsv \
    --out $(call xtalk_refined,flat_$(1),$(2),$(3),top) | sed 's/^/  /'; \
  $(foreach instance,$(LAYOUT_INSTANCES),$(XTALK_PYTHON) scripts/crosstalk.py refine --spef $(LAYOUT_SPEF_$(LAYOUT_BLOCK)_$(3)) \
    --windows $(XTALK_OUT)/flat_$(1)/$(2)_$(3).tsv --prefix $(instance)/ \
    --out $(call xtalk_refined,flat_$(1),$(2),$(3),$(instance)) | sed 's/^/  /';) \
  $(call xtalk_flat_run,$(1),$(2),$(3),refined_$(2)_$(3),coupled,$(call xtalk_refined,flat_$(1),$(2),$(3),top),$(call xtalk_refined,flat_$(1),$(2),$(3),%INSTANCE%)) \
    || $(call xtalk_stopped,flat_$(1),refined_$(2)_$(3)); \
  grep -E '^(setup|hold) WNS' $(XTALK_OUT)/flat_$(1)/refined_$(2)_$(3).log | sed 's/^/  windows: /'; \
fi; true
endef

# One target a session, so that make -j runs several
xtalk_runs := $(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),\
  crosstalk-$(level)-$(mode)-$(corner)))) $(foreach top,$(XTALK_FLAT),$(foreach mode,$(XTALK_MODES),\
  $(foreach corner,$(XTALK_CORNERS),crosstalk-flat_$(top)-$(mode)-$(corner))))
$(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),\
  $(eval crosstalk-$(level)-$(mode)-$(corner): ; @$$(call xtalk_level,$(level),$(mode),$(corner))))))
$(foreach top,$(XTALK_FLAT),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),\
  $(eval crosstalk-flat_$(top)-$(mode)-$(corner): ; @$$(call xtalk_flat,$(top),$(mode),$(corner))))))

# Coupled and grounded totals of each level's parasitics
xtalk_spef_files = $(sort $(foreach corner,$(XTALK_CORNERS),$(foreach level,$(XTALK_LEVELS),$(call xtalk_spef,$(level),$(corner))) \
  $(foreach top,$(XTALK_FLAT),$(LAYOUT_SPEF_$(top)_$(corner)) $(if $(LAYOUT_BLOCK),$(LAYOUT_SPEF_$(LAYOUT_BLOCK)_$(corner))))))
crosstalk-spef:
	@mkdir -p $(XTALK_OUT)
	@$(XTALK_PYTHON) scripts/crosstalk.py spef-check --report $(XTALK_OUT)/spef_check.rpt --spef $(xtalk_spef_files)

xtalk_summary = $(XTALK_PYTHON) scripts/crosstalk.py summary --folder $(XTALK_OUT) --designs "$(xtalk_designs)" \
  --modes "$(XTALK_MODES)" --corners "$(XTALK_CORNERS)" --change-mode $(XTALK_CHANGE_MODE) --report $(XTALK_OUT)/crosstalk.rpt

# Time every session, then judge them
check-crosstalk: crosstalk-spef $(xtalk_runs)
	@$(xtalk_summary)

crosstalk-summary:
	@$(xtalk_summary)

# Bad inputs, each of which must fail with the lines listed for it
# The timing case holds two long wires side by side, launched by one clock, at a period that they
# meet with coupling counted once and miss with it counted twice. The SPEF case gives one of them a
# total that its capacitances don't add up to and one coupling capacitance without its twin.
XTALK_CASES := tests/cases/crosstalk
XTALK_CASE_OUT := $(BUILD)/checks/crosstalk_cases
xtalk_case_design = XTALK_LEVELS= XTALK_FLAT=xtalk_case LAYOUT_TOP=xtalk_case LAYOUT_BLOCK= LAYOUT_INSTANCES= \
  LAYOUT_MACROS=RM_IHPSG13_1P_256x32_c2_bm_bist LAYOUT_NETLIST_xtalk_case=$(XTALK_CASES)/xtalk_case.v \
  LAYOUT_SDC_xtalk_case=$(XTALK_CASES)/case.sdc XTALK_MODES=func XTALK_CORNERS=slow XTALK_CASE_PERIOD=2.2

# $(call xtalk_case,NAME,TARGET AND SETTINGS) runs a check on its bad input and compares its failures
define xtalk_case
echo "case $(1): $(2)"; \
if $(MAKE) --no-print-directory $(2) > $(XTALK_CASE_OUT)/$(1).txt 2>&1; then \
  echo "FAIL case $(1): the check passed"; failed=1; \
else \
  missing=0; \
  while read -r line; do \
    grep -F -q -- "$$line" $(XTALK_CASE_OUT)/$(1).txt || { echo "FAIL case $(1): no line with '$$line'"; missing=1; }; \
  done < $(XTALK_CASES)/expected_$(1).txt; \
  if [ $$missing = 0 ]; then echo "PASS case $(1): failed as expected"; else failed=1; tail -5 $(XTALK_CASE_OUT)/$(1).txt; fi; \
fi;
endef

check-crosstalk-cases:
	@rm -rf $(XTALK_CASE_OUT) && mkdir -p $(XTALK_CASE_OUT)
	@$(XTALK_PYTHON) $(XTALK_CASES)/spef_case.py $(XTALK_CASE_OUT)/case.spef
	@$(XTALK_PYTHON) $(XTALK_CASES)/spef_case.py $(XTALK_CASE_OUT)/faulty.spef --faulty
	@failed=0; \
	$(call xtalk_case,timing,check-crosstalk $(xtalk_case_design) LAYOUT_SPEF_xtalk_case_slow=$(XTALK_CASE_OUT)/case.spef \
	  XTALK_OUT=$(XTALK_CASE_OUT)/timing) \
	$(call xtalk_case,spef,crosstalk-spef $(xtalk_case_design) LAYOUT_SPEF_xtalk_case_slow=$(XTALK_CASE_OUT)/faulty.spef \
	  XTALK_OUT=$(XTALK_CASE_OUT)/spef) \
	exit $$failed

.PHONY: check-crosstalk crosstalk-spef crosstalk-summary check-crosstalk-cases $(xtalk_runs)
