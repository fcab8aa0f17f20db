# Crosstalk noise of each level

# Inputs and output
# Each level is read as the level timing reads it: routed DEF, sign-off's parasitics, and the
# partition's timing view inside a top. Every mode is timed, since each holds other nets constant.
NOISE_OUT ?= $(or $(TOP_CHECKS),$(BUILD)/checks)/noise/grade_$(SPEED_GRADE)
NOISE_LEVELS ?= $(strip $(if $(CHECK_PARTITION),dls_ring) $(TOP))
NOISE_MODES ?= func shift bist
NOISE_CORNERS ?= slow fast
NOISE_THREADS ?= 4
NOISE_PYTHON ?= python3
NOISE_STA ?= openroad -no_init -no_splash -exit
NOISE_SHOWN ?= 10

# Files of a level, overridable one by one
$(foreach level,dls_ring acamar_dls acamar_dls_2k,\
  $(eval NOISE_DEF_$(level) ?= $$(LEVEL_TIMING_FLOW)/$(level)/final.def)\
  $(eval NOISE_SDC_$(level) ?= $$(LAYOUT_SDC_$(level)))\
  $(foreach corner,slow fast,$(eval NOISE_SPEF_$(level)_$(corner) ?= $$(call level_timing_spef,$(level),$(corner)))))
noise_macro_corner_slow := slow_1p08V_125C
noise_macro_corner_fast := fast_1p32V_m55C
noise_liberty = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(layout_signoff_corner_$(2)).lib \
  $(foreach macro,$(LAYOUT_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(noise_macro_corner_$(2)).lib) \
  $(call level_timing_block_views,$(1),$(2))

# Margins of the receiving inputs, from DC transfer curves of the kit's transistor netlists
# Every input of every logic cell is swept, and each input is held to its own margin. A receiver
# without one, such as a partition's pin or a port, takes the least over all inputs. Memory inputs
# have no netlist and are held to NOISE_MACRO_FRACTION of the supply, or that least where it is less.
NOISE_MARGINS ?= $(BUILD)/checks/noise/margins.json
NOISE_MARGIN_KINDS ?= all
NOISE_MACRO_FRACTION ?= 0.30
NOISE_NGSPICE ?= ngspice

$(NOISE_MARGINS): scripts/noise_margin.py
	@mkdir -p $(dir $@)
	@echo "noise margins: DC transfer curves at $(NOISE_CORNERS)"
	@$(NOISE_PYTHON) scripts/noise_margin.py --kinds "$(NOISE_MARGIN_KINDS)" --corners "$(NOISE_CORNERS)" \
	  --macro-fraction $(NOISE_MACRO_FRACTION) --ngspice $(NOISE_NGSPICE) --work $(dir $@)spice --out $@ \
	  > $(dir $@)margins.log 2>&1 || { tail -5 $(dir $@)margins.log; exit 1; }
	@grep -E 'least|wrote' $(dir $@)margins.log | sed 's/^/  /'

noise-margins: $(NOISE_MARGINS)

# Classes of the partition's pins inside a top, and the ports that enable scan and test
NOISE_PORT_DRIVER ?= sg13g2_buf_4/X
NOISE_ENABLE_PORTS ?= scan_en test_mode
NOISE_CONTROL_PINS ?= dls_ring/clk=clock dls_ring/rst_n=reset dls_ring/scan_en=enable dls_ring/test_mode=enable
NOISE_COUPLING_SCALE ?= 1

# $(call noise_session,LEVEL,MODE,CORNER) writes the pin timing of one level, mode and corner
noise_pins = $(NOISE_OUT)/$(1)/$(2)_$(3)
define noise_session
echo "noise pins of $(1): mode $(2), corner $(3)"; \
mkdir -p $(NOISE_OUT)/$(1); rm -f $(call noise_pins,$(1),$(2),$(3)).tsv; \
LAYOUT_TOP=$(1) LAYOUT_BLOCK= LAYOUT_INSTANCES= LAYOUT_MACROS="$(LAYOUT_MACROS)" \
  LAYOUT_DEF_TOP=$(NOISE_DEF_$(1)) LAYOUT_LEFS="$(call level_timing_lefs,$(1))" \
  LAYOUT_SPEF_TOP=$(NOISE_SPEF_$(1)_$(3)) LAYOUT_SDC=$(NOISE_SDC_$(1)) \
  LAYOUT_PARASITICS=spef LAYOUT_CLOCKS=propagated \
  LAYOUT_BLOCK_VIEWS="$(call level_timing_block_views,$(1),$(3))" \
  LAYOUT_MODE=$(2) LAYOUT_CORNER=$(3) NOISE_PINS=$(call noise_pins,$(1),$(2),$(3)).tsv \
  $(NOISE_STA) -threads $(NOISE_THREADS) -log $(call noise_pins,$(1),$(2),$(3)).log \
  scripts/noise_pins.tcl > $(call noise_pins,$(1),$(2),$(3)).out 2>&1 \
  || { echo "noise pins of $(1) stopped in mode $(2), corner $(3):"; \
       grep -E '^(FAIL|Error|\[ERROR)|constraint fault' $(call noise_pins,$(1),$(2),$(3)).out | head -20; }; \
grep -E '^noise pins:' $(call noise_pins,$(1),$(2),$(3)).log | sed 's/^/  /' || true
endef

# $(call noise_level,LEVEL) judges one level from its sessions
define noise_level
$(NOISE_PYTHON) scripts/crosstalk_noise.py --level $(1) --grade $(SPEED_GRADE) --pins $(NOISE_OUT)/$(1) \
  --modes "$(NOISE_MODES)" --corners "$(NOISE_CORNERS)" \
  $(foreach corner,$(NOISE_CORNERS),--spef-$(corner) $(NOISE_SPEF_$(1)_$(corner)) \
    --liberty-$(corner) "$(call noise_liberty,$(1),$(corner))") \
  --margins $(NOISE_MARGINS) --port-driver $(NOISE_PORT_DRIVER) \
  $(foreach port,$(NOISE_ENABLE_PORTS),--enable-port $(port)) $(foreach pin,$(NOISE_CONTROL_PINS),--control-pin $(pin)) \
  --coupling-scale $(NOISE_COUPLING_SCALE) --shown $(NOISE_SHOWN) \
  --report $(NOISE_OUT)/$(1).rpt --figures $(NOISE_OUT)/$(1).json
endef

# One target a session, so that make -j2 with NOISE_THREADS=2 runs two at once
noise_runs := $(foreach level,$(NOISE_LEVELS),$(foreach mode,$(NOISE_MODES),$(foreach corner,$(NOISE_CORNERS),\
  noise-pins-$(level)-$(mode)-$(corner))))
$(foreach level,$(NOISE_LEVELS),$(foreach mode,$(NOISE_MODES),$(foreach corner,$(NOISE_CORNERS),\
  $(eval noise-pins-$(level)-$(mode)-$(corner): ; @$$(call noise_session,$(level),$(mode),$(corner))))))
$(foreach level,$(NOISE_LEVELS),\
  $(eval check-noise-$(level): $(NOISE_MARGINS) $(filter noise-pins-$(level)-%,$(noise_runs)) ; \
    @echo "noise of $(level) at grade $(SPEED_GRADE)"; $$(call noise_level,$(level)) > $(NOISE_OUT)/$(level).txt; \
    status=$$$$?; grep -E '^(class|clock|reset|enable|memory_control|data|noise) ' $(NOISE_OUT)/$(level).txt | sed 's/^/  /'; \
    grep -E '^FAIL' $(NOISE_OUT)/$(level).txt | head -$(NOISE_SHOWN); exit $$$$status))

# Judge every level, then fail where any net is over its margin
noise_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

check-noise:
	@status=0; for level in $(NOISE_LEVELS); do \
	  $(noise_make) check-noise-$$level || status=1; \
	done; exit $$status

# Bad input: a layout of six cells whose clock, reset and data nets lie beside a strong
# aggressor that switches as the data is sampled. The check must fail with the lines listed.
NOISE_CASES := tests/cases/noise
NOISE_CASE_OUT ?= $(BUILD)/checks/cases/noise
noise_case_settings = NOISE_LEVELS=noise_case NOISE_MODES=func NOISE_CORNERS=slow NOISE_OUT=$(NOISE_CASE_OUT) \
  NOISE_DEF_noise_case=$(NOISE_CASES)/noise_case.def \
  NOISE_SDC_noise_case=$(NOISE_CASES)/noise_case.sdc NOISE_SPEF_noise_case_slow=$(NOISE_CASES)/noise_case.spef

check-noise-case: $(NOISE_MARGINS)
	@rm -rf $(NOISE_CASE_OUT) && mkdir -p $(NOISE_CASE_OUT)
	@echo "case noise_case: check-noise on $(NOISE_CASES)"
	@if $(noise_make) check-noise $(noise_case_settings) > $(NOISE_CASE_OUT)/case.txt 2>&1; then \
	  echo "FAIL case noise_case: the check passed"; exit 1; \
	fi; \
	missing=0; \
	while read -r line; do \
	  grep -F -q -- "$$line" $(NOISE_CASE_OUT)/case.txt || { echo "FAIL case noise_case: no line with '$$line'"; missing=1; }; \
	done < $(NOISE_CASES)/expected.txt; \
	grep -E '^ *FAIL' $(NOISE_CASE_OUT)/case.txt | sed 's/^/  /'; \
	if [ $$missing = 0 ]; then echo "PASS case noise_case: failed as expected"; else tail -5 $(NOISE_CASE_OUT)/case.txt; exit 1; fi

.PHONY: noise-margins check-noise check-noise-case $(noise_runs) $(foreach level,$(NOISE_LEVELS),check-noise-$(level))
