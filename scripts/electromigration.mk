# Electromigration checks

# The grid solver runs in OpenROAD, since the router's EM file leaves out the Metal1 rails (see
# the known case in scripts/power_grid_known.tcl). Each session takes one thread, and
# EM_JOBS sessions run side by side.
EM_TOOL ?= openroad -no_init -no_splash -exit -threads 1
EM_JOBS ?= $(THREADS)
EM_FLOW ?= $(BUILD)/flow
EM_SIGNOFF ?= $(BUILD)/signoff
EM_OUT ?= $(TOP_CHECKS)/grade_$(SPEED_GRADE)/em
EM_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
EM_TECH_LEF ?= $(EM_PLATFORM)/lef/sg13g2_tech.lef
EM_MACROS_acamar_dls := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
EM_MACROS_acamar_dls_2k := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
EM_MACROS ?= $(EM_MACROS_$(TOP))

em_command = python3 scripts/electromigration.py --top $(TOP) --grade $(SPEED_GRADE) --flow $(EM_FLOW) \
  --signoff $(EM_SIGNOFF) --tool "$(EM_TOOL)" --jobs $(EM_JOBS) --tech-lef $(EM_TECH_LEF) \
  --cell-lef $(EM_PLATFORM)/lef/sg13g2_stdcell.lef --kit $(PDK_ROOT)/ihp-sg13g2/libs.ref --macros "$(EM_MACROS)"

# Supply grids and signal nets of the partition and TOP at SPEED_GRADE
check-em:
	@rm -rf $(EM_OUT) && mkdir -p $(EM_OUT)
	@$(em_command) --out $(EM_OUT)

# See the check fail on a partition whose Metal1 rails are narrowed
# The copy of the partition's DEF draws every followpin rail 0.1 um wide in place of 0.44 um. The
# partition alone is checked, fed as u_ring_0, and the case passes only if the check fails on
# Metal1 at the activity bound. The rails still hold the workload's current.
EM_CASE_OUT ?= $(BUILD)/checks/em_case
EM_CASE_DEF := $(EM_CASE_OUT)/dls_ring_narrow.def

check-em-case:
	@rm -rf $(EM_CASE_OUT) && mkdir -p $(EM_CASE_OUT)
	@python3 scripts/em_case.py --def $(EM_FLOW)/dls_ring/final.def --out $(EM_CASE_DEF)
	@if $(em_command) --out $(EM_CASE_OUT)/run --levels dls_ring --block-def $(EM_CASE_DEF) \
	    --copies u_ring_0 --no-signal > $(EM_CASE_OUT)/run.log 2>&1; then \
	  cat $(EM_CASE_OUT)/run.log; echo "FAIL bad case: the check passed a partition with 0.1 um rails"; exit 1; \
	fi; \
	cat $(EM_CASE_OUT)/run.log; \
	if grep -E '^bound +V(DD|SS) +Metal1 .*FAIL$$' $(EM_CASE_OUT)/run.log > /dev/null; then \
	  echo "PASS bad case: the check fails on Metal1 with 0.1 um rails"; \
	else \
	  echo "FAIL bad case: the check failed, but not on Metal1 at the bound"; exit 1; \
	fi

.PHONY: check-em check-em-case
