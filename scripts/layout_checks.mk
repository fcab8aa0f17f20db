# Layout checks of the project

# Stage and inputs
# The back end writes final.{odb,def,v,gds} into each level's folder, and the sign-off run
# extracts the final layout's parasitics at each corner.
# An earlier stage is checked on a netlist written from its database, and on parasitics that
# LAYOUT_PARASITICS chooses: spef reads extracted files, placement and global_route estimate
# them, extract extracts a routed stage here. Clocks are ideal only where LAYOUT_CLOCKS says so.
LAYOUT_STAGE ?= final
LAYOUT_FLOW ?= $(or $(FLOW_OUT),$(BUILD)/flow)
LAYOUT_OUT ?= $(or $(TOP_CHECKS),$(BUILD)/checks)/$(LAYOUT_STAGE)
LAYOUT_PARASITICS ?= spef
LAYOUT_CLOCKS ?= propagated
LAYOUT_THREADS ?= 2
LAYOUT_PYTHON ?= python3
LAYOUT_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_MODES ?= func shift bist
LAYOUT_CORNERS ?= slow fast
LAYOUT_SIGNOFF ?= $(BUILD)/signoff

# Levels
# The flat design holds the block and the top. Utilization and IR drop judge the block with the
# base top only, unless CHECK_PARTITION asks for it with the derivative too.
TOP ?= acamar_dls
LAYOUT_TOP ?= $(TOP)
LAYOUT_BLOCK ?= dls_ring
LAYOUT_INSTANCES ?= u_ring_0 u_ring_1 u_ring_2 u_ring_3
LAYOUT_LEVELS = $(strip $(if $(CHECK_PARTITION),$(LAYOUT_BLOCK)) $(LAYOUT_TOP))
layout_flat_levels = $(LAYOUT_BLOCK) $(LAYOUT_TOP)
LAYOUT_MACROS_acamar_dls := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist
LAYOUT_MACROS_acamar_dls_2k := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist
LAYOUT_MACROS ?= $(LAYOUT_MACROS_$(TOP))
LAYOUT_SDC_acamar_dls ?= constraints/acamar_dls.sdc
LAYOUT_SDC_acamar_dls_2k ?= constraints/acamar_dls.sdc
LAYOUT_SDC_dls_ring ?= constraints/dls_ring.sdc

# Limits of the specification
# The memory margin is 5% of the functional period in the grade's limits of the block
layout_grade_limits = signoff/$(call grade_run,$(TOP)).limits.toml
layout_period = $(shell python3 -c 'import sys, tomllib; clocks = tomllib.load(open(sys.argv[1], "rb"))["timing"]["clock"]; \
  print(next(clock["period_ns"] for clock in clocks if "func" in clock.get("modes", ["func"])))' $(layout_grade_limits) 2> /dev/null)
LAYOUT_MACRO_MARGIN ?= $(or $(shell python3 -c 'import sys; print("%.3f" % (0.05 * float(sys.argv[1])))' $(layout_period) 2> /dev/null),unread)
# Memory input setup is held to the margin at the slow corner, and hold is read at the fast one
LAYOUT_MACRO_CORNERS ?= slow fast
LAYOUT_CHANNEL_MAX ?= 40
LAYOUT_IR_SHARE ?= 1.5

# Faults listed for each memory; the report files hold them all
LAYOUT_FAULTS_SHOWN ?= 6

# Memory pins that each mode holds constant, as INSTANCE/PORT=held or INSTANCE/PORT=fenced
# func and shift hold no memory pin, since neither scan_en and test_mode low nor test_mode and rst_n
# high reach a memory's enables. bist holds the top's run flag at 1, which holds the functional
# enables of the top's memories at 0 and so fences their address, data and mask pins. The flat
# session holds no partition's run flag, so the banks stay live. Any other constant pin fails.
LAYOUT_MACRO_TOP_MEMORIES ?= u_key_table.u_sram.u_macro u_expand.u_sram_0.u_macro u_expand.u_sram_1.u_macro
LAYOUT_MACRO_CONSTANT_func ?= none
LAYOUT_MACRO_CONSTANT_shift ?= none
LAYOUT_MACRO_CONSTANT_bist ?= $(foreach memory,$(LAYOUT_MACRO_TOP_MEMORIES),\
  $(foreach port,A_MEN A_WEN A_REN,$(memory)/$(port)=held) $(foreach port,A_ADDR A_DIN A_BM,$(memory)/$(port)=fenced))

# Time the top's memories in the top's own session too, where the partitions' views exist
# That session runs in OpenROAD on the top's routed DEF, as the level timing does. The router warns
# there that the partitions' views take a constant scan_en, and the constraint reader stops on any
# warning.
LAYOUT_MACRO_LEVEL ?= $(if $(and $(LAYOUT_BLOCK),$(filter final,$(LAYOUT_STAGE))),1)
LAYOUT_MACRO_LEVEL_STA ?= openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# Files of each level, overridable one by one
layout_exported = $(or $(filter-out final,$(LAYOUT_STAGE)),$(filter-out spef none,$(LAYOUT_PARASITICS)))
layout_default_netlist = $(if $(filter final,$(LAYOUT_STAGE)),$(LAYOUT_FLOW)/$(1)/final.v,$(LAYOUT_OUT)/netlists/$(1).v)
# The final layout's parasitics are those that the sign-off run extracted, with its min and max RC
layout_signoff_corner_slow := slow_1p08V_125C
layout_signoff_corner_fast := fast_1p32V_m40C
layout_default_spef = $(if $(filter spef,$(LAYOUT_PARASITICS)),$(if $(filter final,$(LAYOUT_STAGE)),$(LAYOUT_SIGNOFF)/$(call grade_run,$(1))/parasitics/$(layout_signoff_corner_$(2)).spef,$(LAYOUT_FLOW)/$(1)/$(LAYOUT_STAGE)_$(2).spef),$(LAYOUT_OUT)/parasitics/$(1)_$(2).spef)
$(foreach level,acamar_dls acamar_dls_2k dls_ring,\
  $(eval LAYOUT_DATABASE_$(level) ?= $$(LAYOUT_FLOW)/$(level)/$$(LAYOUT_STAGE).odb)\
  $(eval LAYOUT_NETLIST_$(level) ?= $$(call layout_default_netlist,$(level)))\
  $(foreach corner,slow fast,$(eval LAYOUT_SPEF_$(level)_$(corner) ?= $$(call layout_default_spef,$(level),$(corner)))))
LAYOUT_GDS ?= $(LAYOUT_FLOW)/$(LAYOUT_TOP)/$(LAYOUT_STAGE).gds
LAYOUT_LEFS ?=

# Views for a DEF read without its GDS
layout_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
layout_views = $(layout_platform)/lef/sg13g2_tech.lef $(layout_platform)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(LAYOUT_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
  $(if $(LAYOUT_BLOCK),$(LAYOUT_FLOW)/$(LAYOUT_BLOCK)/$(LAYOUT_BLOCK).lef)

# Take the router's command line from tools/ with the thread count of these checks
layout_pnr = $(subst -threads $(THREADS) ,-threads $(LAYOUT_THREADS) ,$(call pnr,$(1),$(2)))

layout_env = LAYOUT_TOP=$(LAYOUT_TOP) LAYOUT_BLOCK=$(LAYOUT_BLOCK) LAYOUT_INSTANCES="$(LAYOUT_INSTANCES)" \
  LAYOUT_MACROS="$(LAYOUT_MACROS)" LAYOUT_NETLIST_TOP=$(LAYOUT_NETLIST_$(LAYOUT_TOP)) \
  LAYOUT_NETLIST_BLOCK=$(if $(LAYOUT_BLOCK),$(LAYOUT_NETLIST_$(LAYOUT_BLOCK))) LAYOUT_SDC=$(LAYOUT_SDC_$(LAYOUT_TOP)) \
  LAYOUT_PARASITICS=$(LAYOUT_PARASITICS) LAYOUT_CLOCKS=$(LAYOUT_CLOCKS) LAYOUT_MACRO_MARGIN=$(LAYOUT_MACRO_MARGIN)

# $(call layout_session,FOLDER,SCRIPT,MODE,CORNER) runs one flat session, which writes FOLDER/MODE_CORNER.json
define layout_session
echo "$(2): mode $(3), corner $(4)"; \
$(layout_env) LAYOUT_MODE=$(3) LAYOUT_CORNER=$(4) LAYOUT_SPEF_TOP=$(LAYOUT_SPEF_$(LAYOUT_TOP)_$(4)) \
  LAYOUT_SPEF_BLOCK=$(if $(LAYOUT_BLOCK),$(LAYOUT_SPEF_$(LAYOUT_BLOCK)_$(4))) LAYOUT_FIGURES=$(1)/$(3)_$(4).json \
  $(call layout_pnr,$(1)/$(3)_$(4).log,$(2)) > /dev/null 2>&1 \
  || { echo "$(2) stopped in mode $(3), corner $(4):"; grep -E '^(FAIL|Error|\[ERROR|The back end)|constraint fault' $(1)/$(3)_$(4).log | head -20; }; \
grep -E '^(setup|hold|memories|memory paths|clock pins|nets without|parasitics|clocks):? ' $(1)/$(3)_$(4).log | sed 's/^/  /' || true; 
endef

# Write each level's netlist and parasitics for an earlier stage, unless newer than its database
layout_export_done = $(LAYOUT_OUT)/export_$(1).done
define layout_export_level
if [ ! -f $(LAYOUT_DATABASE_$(1)) ]; then echo "FAIL missing input: database $(LAYOUT_DATABASE_$(1))"; \
elif [ ! -s $(call layout_export_done,$(1)) ] || [ $(LAYOUT_DATABASE_$(1)) -nt $(call layout_export_done,$(1)) ] \
    || [ scripts/layout_export.tcl -nt $(call layout_export_done,$(1)) ] \
    || [ "$$(cat $(call layout_export_done,$(1)))" != "$(LAYOUT_PARASITICS)" ]; then \
  echo "writing the netlist and $(LAYOUT_PARASITICS) parasitics of $(1) at $(LAYOUT_STAGE)"; \
  mkdir -p $(LAYOUT_OUT)/netlists $(LAYOUT_OUT)/parasitics; rm -f $(call layout_export_done,$(1)); \
  LAYOUT_LEVEL=$(1) LAYOUT_DATABASE=$(LAYOUT_DATABASE_$(1)) LAYOUT_MACROS="$(LAYOUT_MACROS)" \
    LAYOUT_PARASITICS=$(LAYOUT_PARASITICS) \
    LAYOUT_NETLIST_OUT=$(if $(filter final,$(LAYOUT_STAGE)),,$(LAYOUT_OUT)/netlists/$(1).v) \
    LAYOUT_SPEF_OUT=$(if $(filter spef none,$(LAYOUT_PARASITICS)),,$(LAYOUT_OUT)/parasitics/$(1)) \
    $(call layout_pnr,$(LAYOUT_OUT)/export_$(1).log,scripts/layout_export.tcl) > /dev/null 2>&1 \
    && echo $(LAYOUT_PARASITICS) > $(call layout_export_done,$(1)) \
    || { echo "writing $(1) failed:"; tail -5 $(LAYOUT_OUT)/export_$(1).log; }; \
fi; 
endef
layout_export = $(if $(layout_exported),$(foreach level,$(layout_flat_levels),$(call layout_export_level,$(level))),:;)

# 1. Flat timing of every mode and corner
check-flat-timing:
	@rm -rf $(LAYOUT_OUT)/flat_timing && mkdir -p $(LAYOUT_OUT)/flat_timing
	@echo "flat timing of $(LAYOUT_TOP) at $(LAYOUT_STAGE): parasitics $(LAYOUT_PARASITICS), clocks $(LAYOUT_CLOCKS)"
	@$(layout_export)
	@$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(call layout_session,$(LAYOUT_OUT)/flat_timing,scripts/flat_timing.tcl,$(mode),$(corner))))
	@$(LAYOUT_PYTHON) scripts/layout_summary.py timing --folder $(LAYOUT_OUT)/flat_timing \
	  --modes "$(LAYOUT_MODES)" --corners "$(LAYOUT_CORNERS)" --report $(LAYOUT_OUT)/flat_timing.rpt

# 2. Paths into and out of the memories, setup at the slow corner and hold at the fast one
# The top's own session reads the top's routed DEF, the partitions as their timing views and the
# top's parasitics alone. A pin that the flat session leaves live without slack takes its slacks
# from that session.
# $(call layout_macro_level_session,FOLDER,MODE,CORNER) times the top's memories in the top alone
define layout_macro_level_session
echo "scripts/macro_paths.tcl: mode $(2), corner $(3), $(LAYOUT_TOP) alone"; \
LAYOUT_TOP=$(LAYOUT_TOP) LAYOUT_BLOCK= LAYOUT_INSTANCES= LAYOUT_MACROS="$(LAYOUT_MACROS)" \
  LAYOUT_DEF_TOP=$(or $(LAYOUT_DEF_$(LAYOUT_TOP)),$(LAYOUT_FLOW)/$(LAYOUT_TOP)/$(LAYOUT_STAGE).def) LAYOUT_LEFS="$(layout_views)" \
  LAYOUT_SDC=$(LAYOUT_SDC_$(LAYOUT_TOP)) LAYOUT_PARASITICS=$(LAYOUT_PARASITICS) LAYOUT_CLOCKS=$(LAYOUT_CLOCKS) \
  LAYOUT_MACRO_MARGIN=$(LAYOUT_MACRO_MARGIN) LAYOUT_SPEF_TOP=$(LAYOUT_SPEF_$(LAYOUT_TOP)_$(3)) \
  LAYOUT_BLOCK_VIEWS="$(foreach block,$(LAYOUT_BLOCK),$(LAYOUT_FLOW)/$(block)/$(block)_$(3).lib)" \
  LAYOUT_MACRO_SESSION=level LAYOUT_MODE=$(2) LAYOUT_CORNER=$(3) LAYOUT_FIGURES=$(1)/$(2)_$(3).json \
  $(LAYOUT_MACRO_LEVEL_STA) -log $(1)/$(2)_$(3).log scripts/macro_paths.tcl > $(1)/$(2)_$(3).out 2>&1 \
  || { echo "scripts/macro_paths.tcl stopped in mode $(2), corner $(3), $(LAYOUT_TOP) alone:"; \
       grep -E '^(FAIL|Error|\[ERROR)|constraint fault' $(1)/$(2)_$(3).out | head -20; }; \
grep -E '^(block view|nets without|memory paths):? ' $(1)/$(2)_$(3).log | sed 's/^/  /' || true;
endef

layout_macro_level_folder = $(LAYOUT_OUT)/macro_paths/level

check-macro-paths:
	@rm -rf $(LAYOUT_OUT)/macro_paths && mkdir -p $(LAYOUT_OUT)/macro_paths
	@echo "memory paths of $(LAYOUT_TOP) at $(LAYOUT_STAGE): parasitics $(LAYOUT_PARASITICS), clocks $(LAYOUT_CLOCKS)"
	@$(layout_export)
	@$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_MACRO_CORNERS),$(call layout_session,$(LAYOUT_OUT)/macro_paths,scripts/macro_paths.tcl,$(mode),$(corner))))
	@$(if $(LAYOUT_MACRO_LEVEL),mkdir -p $(layout_macro_level_folder); \
	  $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_MACRO_CORNERS),$(call layout_macro_level_session,$(layout_macro_level_folder),$(mode),$(corner)))),:)
	@$(LAYOUT_PYTHON) scripts/layout_summary.py macros --folder $(LAYOUT_OUT)/macro_paths \
	  $(if $(LAYOUT_MACRO_LEVEL),--level-folder $(layout_macro_level_folder) --level $(LAYOUT_TOP)) \
	  $(foreach mode,$(LAYOUT_MODES),$(if $(LAYOUT_MACRO_CONSTANT_$(mode)),--constant "$(mode)=$(strip $(LAYOUT_MACRO_CONSTANT_$(mode)))")) \
	  --modes "$(LAYOUT_MODES)" --corners "$(LAYOUT_MACRO_CORNERS)" --shown $(LAYOUT_FAULTS_SHOWN) --report $(LAYOUT_OUT)/macro_paths.rpt

# 3. TopMetal2 spacing of wide lines on the top's GDS
# Before the GDS exists, the top's DEF serves, with its wires and no cell or block layout.
layout_tm2_input = $(if $(filter final,$(LAYOUT_STAGE)),--gds $(LAYOUT_GDS),\
  --def $(LAYOUT_FLOW)/$(LAYOUT_TOP)/$(LAYOUT_STAGE).def --lef $(layout_views) --map $(layout_platform)/sg13g2.map)

check-tm2:
	@mkdir -p $(LAYOUT_OUT)
	@$(LAYOUT_KLAYOUT_PYTHON) scripts/tm2_spacing.py $(layout_tm2_input) --report $(LAYOUT_OUT)/tm2.rpt

# 4. Slew on clock paths, where the constraints limit it
check-clock-slew:
	@rm -rf $(LAYOUT_OUT)/clock_slew && mkdir -p $(LAYOUT_OUT)/clock_slew
	@if $(LAYOUT_PYTHON) scripts/layout_summary.py clock-limit --sdc $(LAYOUT_SDC_$(LAYOUT_TOP)); then \
	  $(layout_export) \
	  $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(call layout_session,$(LAYOUT_OUT)/clock_slew,scripts/clock_slew.tcl,$(mode),$(corner)))) \
	fi
	@$(LAYOUT_PYTHON) scripts/layout_summary.py clock-slew --folder $(LAYOUT_OUT)/clock_slew --sdc $(LAYOUT_SDC_$(LAYOUT_TOP)) \
	  --modes "$(LAYOUT_MODES)" --corners "$(LAYOUT_CORNERS)" --report $(LAYOUT_OUT)/clock_slew.rpt

# 5. Utilization, channels and the clock tree of each level
check-utilization:
	@rm -rf $(LAYOUT_OUT)/utilization && mkdir -p $(LAYOUT_OUT)/utilization
	@$(foreach level,$(LAYOUT_LEVELS),echo "figures of $(level) from $(LAYOUT_DATABASE_$(level))"; \
	  LAYOUT_LEVEL=$(level) LAYOUT_DATABASE=$(LAYOUT_DATABASE_$(level)) LAYOUT_BLOCK=$(LAYOUT_BLOCK) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  LAYOUT_FIGURES=$(LAYOUT_OUT)/utilization/$(level).json \
	  $(call layout_pnr,$(LAYOUT_OUT)/utilization/$(level).log,scripts/layout_figures.tcl) > /dev/null 2>&1 \
	  || { echo "figures of $(level) stopped:"; grep -E '^(FAIL|Error)|missing input' $(LAYOUT_OUT)/utilization/$(level).log | head; };)
	@$(if $(LAYOUT_CORNERS),$(layout_export))
	@$(foreach corner,$(LAYOUT_CORNERS),$(call layout_session,$(LAYOUT_OUT)/utilization,scripts/clock_tree.tcl,func,$(corner))) :
	@$(LAYOUT_PYTHON) scripts/layout_summary.py utilization --folder $(LAYOUT_OUT)/utilization \
	  --levels "$(LAYOUT_LEVELS)" --top $(LAYOUT_TOP) --corners "$(LAYOUT_CORNERS)" --channel-max $(LAYOUT_CHANNEL_MAX) \
	  --report $(LAYOUT_OUT)/utilization.rpt

# 6. Static drop of each level against its share, from the sign-off reports
# LAYOUT_REPORT_<level> and LAYOUT_DEF_<level> name another run's report and DEF, such as an ECO's.
check-ir-share:
	@mkdir -p $(LAYOUT_OUT)
	@$(LAYOUT_PYTHON) scripts/ir_share.py --limit $(LAYOUT_IR_SHARE) \
	  $(foreach level,$(LAYOUT_LEVELS),--level $(level)=$(or $(LAYOUT_REPORT_$(level)),$(LAYOUT_SIGNOFF)/$(call grade_run,$(level))/report.json)=$(or $(LAYOUT_DEF_$(level)),$(LAYOUT_FLOW)/$(level)/final.def)) \
	  --report $(LAYOUT_OUT)/ir_share.rpt

check-layout: check-flat-timing check-macro-paths check-tm2 check-clock-slew check-utilization check-ir-share

# 7. At-speed capture of scan test, flat, in the constraints' mode capture
# Setup and hold are judged at the slow and the fast corner. Every negative slack must be one that
# CAPTURE_PATHS lists with its class and the test program's action. CAPTURE_PERIOD times capture
# at another period in ns, such as a slower capture clock.
CAPTURE_CORNERS ?= slow fast
CAPTURE_PATHS ?= constraints/capture_paths.toml
CAPTURE_PERIOD ?=

check-capture-timing: export CAPTURE_PERIOD := $(CAPTURE_PERIOD)
check-capture-timing:
	@rm -rf $(LAYOUT_OUT)/capture_timing && mkdir -p $(LAYOUT_OUT)/capture_timing
	@echo "capture timing of $(LAYOUT_TOP) at $(LAYOUT_STAGE): parasitics $(LAYOUT_PARASITICS), clocks $(LAYOUT_CLOCKS)," \
	  "period $(or $(CAPTURE_PERIOD),of grade $(SPEED_GRADE))"
	@$(layout_export)
	@$(foreach corner,$(CAPTURE_CORNERS),$(call layout_session,$(LAYOUT_OUT)/capture_timing,scripts/capture_timing.tcl,capture,$(corner)))
	@$(LAYOUT_PYTHON) scripts/layout_summary.py capture --folder $(LAYOUT_OUT)/capture_timing \
	  --corners "$(CAPTURE_CORNERS)" --paths $(CAPTURE_PATHS) --report $(LAYOUT_OUT)/capture_timing.rpt

# Bad inputs, each of which its check must fail with the lines listed for it
# The memory case is a netlist of one memory with a faulty cell on some of its paths and a clock
# too fast for a read. It serves the flat timing and clock slew checks too, without parasitics.
# The untimed memory case holds a fenced memory and a free one, and loses the paths into one live
# pin of each in bist, the second of its two modes. The fence case holds the same memories, with
# the run flag held in func instead of bist. The capture case lists the memory case's read paths
# into register data pins, but not the one into a scan data pin nor the hold paths, and holds a
# path list entry with an unknown action.
LAYOUT_CASES := tests/cases/layout_checks
LAYOUT_CASE_OUT := $(BUILD)/checks/cases
layout_case_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
layout_case_design = LAYOUT_TOP=layout_case LAYOUT_BLOCK= LAYOUT_INSTANCES= LAYOUT_STAGE=final LAYOUT_PARASITICS=none \
  LAYOUT_CLOCKS=propagated LAYOUT_MODES=func LAYOUT_CORNERS=slow LAYOUT_NETLIST_layout_case=$(LAYOUT_CASES)/layout_case.v \
  LAYOUT_SDC_layout_case=$(LAYOUT_CASES)/case.sdc

# Functional pins of memory_0 that the run flag holds or fences in the bist mode of both cases
layout_case_fences := memory_0/A_MEN=held memory_0/A_WEN=held memory_0/A_REN=held memory_0/A_ADDR=fenced \
  memory_0/A_DIN=fenced

# $(call layout_case_run,NAME,TARGET AND SETTINGS) runs a check on its bad input and compares its failures
define layout_case_run
echo "case $(1): $(2)"; \
if $(layout_case_make) $(2) LAYOUT_OUT=$(LAYOUT_CASE_OUT)/$(1) > $(LAYOUT_CASE_OUT)/$(1).txt 2>&1; then \
  echo "FAIL case $(1): the check passed"; failed=1; \
else \
  missing=0; \
  while read -r line; do \
    grep -F -q -- "$$line" $(LAYOUT_CASE_OUT)/$(1).txt || { echo "FAIL case $(1): no line with '$$line'"; missing=1; }; \
  done < $(LAYOUT_CASES)/expected_$(1).txt; \
  if [ $$missing = 0 ]; then echo "PASS case $(1): failed as expected"; else failed=1; tail -5 $(LAYOUT_CASE_OUT)/$(1).txt; fi; \
fi;
endef

# The IR case writes its reports in folders named by level alone, as the 140 MHz runs are named,
# so it runs at that grade.
check-layout-cases:
	@rm -rf $(LAYOUT_CASE_OUT) && mkdir -p $(LAYOUT_CASE_OUT)
	@$(LAYOUT_KLAYOUT_PYTHON) $(LAYOUT_CASES)/tm2_case.py $(LAYOUT_CASE_OUT)/tm2_case.gds
	@$(LAYOUT_PYTHON) $(LAYOUT_CASES)/ir_case.py $(LAYOUT_CASE_OUT)/ir
	@failed=0; \
	$(call layout_case_run,flat_timing,check-flat-timing $(layout_case_design)) \
	$(call layout_case_run,capture_timing,check-capture-timing $(layout_case_design) CAPTURE_PATHS=$(LAYOUT_CASES)/capture_paths.toml) \
	$(call layout_case_run,flat_timing_missing,check-flat-timing LAYOUT_FLOW=$(LAYOUT_CASE_OUT)/no_layout LAYOUT_SIGNOFF=$(LAYOUT_CASE_OUT)/no_layout LAYOUT_MODES=func LAYOUT_CORNERS=slow) \
	$(call layout_case_run,macro_paths,check-macro-paths $(layout_case_design) LAYOUT_FAULTS_SHOWN=100) \
	$(call layout_case_run,macro_untimed,check-macro-paths $(layout_case_design) LAYOUT_TOP=untimed_case \
	  LAYOUT_MODES="func bist" LAYOUT_NETLIST_untimed_case=$(LAYOUT_CASES)/untimed_case.v \
	  LAYOUT_SDC_untimed_case=$(LAYOUT_CASES)/untimed_case.sdc LAYOUT_MACRO_CONSTANT_bist="$(layout_case_fences)") \
	$(call layout_case_run,macro_fences,check-macro-paths $(layout_case_design) LAYOUT_TOP=untimed_case \
	  LAYOUT_MODES="func bist" LAYOUT_NETLIST_untimed_case=$(LAYOUT_CASES)/untimed_case.v \
	  LAYOUT_SDC_untimed_case=$(LAYOUT_CASES)/fence_case.sdc LAYOUT_MACRO_CONSTANT_bist="$(layout_case_fences)" \
	  LAYOUT_FAULTS_SHOWN=100) \
	$(call layout_case_run,tm2,check-tm2 LAYOUT_STAGE=final LAYOUT_GDS=$(LAYOUT_CASE_OUT)/tm2_case.gds) \
	$(call layout_case_run,clock_slew,check-clock-slew $(layout_case_design) LAYOUT_SDC_layout_case=$(LAYOUT_CASES)/clock_slew.sdc) \
	$(call layout_case_run,utilization,check-utilization LAYOUT_TOP=channel_case LAYOUT_BLOCK=ring_case LAYOUT_LEVELS=channel_case \
	  LAYOUT_CORNERS= LAYOUT_DATABASE_channel_case=$(LAYOUT_CASES)/channels.def \
	  LAYOUT_LEFS="$(layout_platform)/lef/sg13g2_tech.lef $(layout_platform)/lef/sg13g2_stdcell.lef $(LAYOUT_CASES)/channels.lef") \
	$(call layout_case_run,ir_share,check-ir-share LAYOUT_LEVELS="over stale unmeasured within" \
	  LAYOUT_SIGNOFF=$(LAYOUT_CASE_OUT)/ir/signoff LAYOUT_FLOW=$(LAYOUT_CASE_OUT)/ir/layout SPEED_GRADE=140) \
	exit $$failed

.PHONY: check-flat-timing check-macro-paths check-tm2 check-clock-slew check-utilization check-ir-share check-layout \
  check-capture-timing check-layout-cases

# Timing of each level alone
ifneq ($(wildcard scripts/level_timing.mk),)
include scripts/level_timing.mk
endif
