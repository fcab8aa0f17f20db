# Tool commands

# Tools
SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
PLACE_AND_ROUTE := laypnr
SIMULATOR := poppy
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null | tail -1)
ROUTER_VERSION := $(shell $(PLACE_AND_ROUTE) --version 2>/dev/null)

# Command lines for the later stages
# The router runs OpenROAD scripts and the stock flow (ROUTER_EXE as OPENROAD_EXE); the simulator
# compiles and runs a testbench in one call.
ROUTER_EXE := $(shell command -v $(PLACE_AND_ROUTE))
ROUTER := $(PLACE_AND_ROUTE) -no_init -no_splash -exit -threads $(THREADS)
SIMULATE := $(SIMULATOR) sim --threads $(THREADS)

# $(call pnr,LOG,SCRIPT) runs one layout script in the router
pnr = $(ROUTER) -log $(1) $(2)

# Kit views at the slow corner, macros last
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# Acamar-DLS-2K's synapse memories are 512 words deep
MACROS_acamar_dls_2k := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
synth_macros = $(or $(MACROS_$(1)),$(MACROS))
synth_liberty = $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(call synth_macros,$(1)),$(KIT_VIEWS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# Constraints of each level; the derivative's top takes the base top's
synth_sdc = $(if $(filter acamar_dls_2k,$(1)),constraints/acamar_dls.sdc,constraints/$(1).sdc)
SYNTH_LEF := $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Description of the top, if not design.json (the ECO's patched sources)
SYNTH_DESIGN ?=
synth_design_option = $(if $(SYNTH_DESIGN),--design $(SYNTH_DESIGN))

# Partitions that stay black boxes in each level's netlist
SYNTH_BOXES_acamar_dls := dls_ring
SYNTH_BOXES_acamar_dls_2k := dls_ring
SYNTH_BOXES_dls_ring :=

# Scripts whose content each synthesis depends on
SYNTH_SCRIPTS := tools/synth.tcl tools/sources.py tools/tools.mk /opt/signoff/sdc.tcl

# Check that the tools are there
check-tools:
	@for tool in $(SYNTHESIS) $(EQUIVALENCE) $(PLACE_AND_ROUTE) $(SIMULATOR); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools found"

# Hash the inputs of one level's synthesis
# The stamp is rewritten only when a hash changes, so synthesis follows content, not dates.
$(BUILD)/synth/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@python3 tools/sources.py $* $(synth_design_option) --files > $(@D)/files.txt
	@{ echo "$(SYNTHESIS_VERSION)"; \
	   echo "boxes: $(SYNTH_BOXES_$*)"; \
	   sha256sum $$(cat $(@D)/files.txt) $(or $(SYNTH_DESIGN),$(wildcard design.json)) $(wildcard designs/$*.json) \
	       $(call synth_sdc,$*) $(SYNTH_SCRIPTS) $(call synth_liberty,$*) $(SYNTH_LEF); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs of $* changed"; fi

# Synthesize one level
$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.sha256
	@echo "synthesis of $* ($(SYNTHESIS_VERSION), $(THREADS) threads)"
	@rm -rf $(@D)/stages
	@python3 tools/sources.py $* $(synth_design_option) > $(@D)/sources.txt
	SYNTH_MACROS="$(call synth_macros,$*)" SYNTH_SDC=$(call synth_sdc,$*) \
	  $(SYNTHESIS) tools/synth.tcl $* $(@D) $(@D)/sources.txt $(THREADS) $(SYNTH_BOXES_$*) 2>&1 | tee $(@D)/synth.log
	@sed -n 's/.*\[FLOW-040\] /estimate: /p' $(@D)/synth.log >> $(@D)/summary.txt
	@cat $(@D)/summary.txt

# Write the reference of one level for the equivalence check
# The check compares the functional mode, as sign-off does, with scan_en and test_mode held low.
# Otherwise the resets pass through the test-mode bypass, and the checker's pulse rule finds no
# partner for some registers with a reset value of 1, which the kit stores inverted.
# Set EQUIVALENCE_SCAN=1 for a netlist with stitched chains: scan_out is then compared in neither
# design, since the RTL drives it low.
# Set EQUIVALENCE_RESET (such as rst_n=0) to compare both designs from a reset held for
# EQUIVALENCE_RESET_CYCLES ticks, where registers without a reset leave the checker no relation to
# find from power-up. EQUIVALENCE_LOCKUPS names the lockup latch cells of a stitched netlist: the
# job's copy of the netlist joins each latch's D to its Q, which only scan data pins read, and
# scan_en held low leaves those unread.
EQUIVALENCE_SCAN ?= 0
EQUIVALENCE_RESET ?=
EQUIVALENCE_RESET_CYCLES ?= 4
EQUIVALENCE_LOCKUPS ?=
# Set EQUIVALENCE_ALLOW_CANCELLING=1 to let eqcheck pass logic that cancels before a clear (a weaker
# claim, which its pass line names). With test_mode held at 0, the reset synchronizer's test bypass
# leaves each register's clear wired to rst_n without depending on it, and eqcheck refuses that
# (exit 3) since the synchronizer's stages are kit cells.
EQUIVALENCE_ALLOW_CANCELLING ?= 0
EQUIVALENCE_WALL ?= 3600
EQUIVALENCE_HOLD ?= scan_en=0 test_mode=0
EQUIVALENCE_REMOVE := $(if $(filter 1,$(EQUIVALENCE_SCAN)),scan_out)
EQUIVALENCE_CONSTANTS := $(EQUIVALENCE_HOLD)
EQUIVALENCE_REFERENCE := reference$(if $(filter 1,$(EQUIVALENCE_SCAN)),_scan).v

$(BUILD)/synth/%/$(EQUIVALENCE_REFERENCE): $(BUILD)/synth/%/inputs.sha256
	@echo "reference of $*"
	@python3 tools/sources.py $* $(synth_design_option) --flags > $(@D)/sources.f
	$(SYNTHESIS) ref --top $* $(foreach lib,$(call synth_liberty,$*),--lib $(lib)) \
	    $(foreach box,$(SYNTH_BOXES_$*),--blackbox $(box)) \
	    $(foreach port,$(EQUIVALENCE_REMOVE),--remove-port $(port)) \
	    --threads $(THREADS) --findings $@.found -o $@ -f $(@D)/sources.f 2>&1 | tee $@.log

# Prove a netlist of one level equal to its RTL
# The netlist is the level's synthesis unless EQUIVALENCE_NETLIST_<level> names another, such as the
# layout flow's last netlist. The job runs in the real folder, with its inputs one folder below.
# $(call equivalence_pass,LEVEL) is the stamp of a passed proof
equivalence_pass = $(BUILD)/synth/$(1)/eqcheck.pass

equivalence_netlist = $(or $(EQUIVALENCE_NETLIST_$(1)),$(BUILD)/synth/$(1)/synth.v)

$(BUILD)/synth/%/eqcheck.sha256: $(BUILD)/synth/%/synth.v $(BUILD)/synth/%/$(EQUIVALENCE_REFERENCE) FORCE
	@{ echo "$(EQUIVALENCE_VERSION) scan $(EQUIVALENCE_SCAN) hold $(EQUIVALENCE_HOLD) wall $(EQUIVALENCE_WALL)"; \
	   echo "reset $(EQUIVALENCE_RESET) for $(EQUIVALENCE_RESET_CYCLES) lockups $(EQUIVALENCE_LOCKUPS)"; \
	   echo "cancelling $(EQUIVALENCE_ALLOW_CANCELLING)"; \
	   sha256sum $(call equivalence_netlist,$*) $(@D)/$(EQUIVALENCE_REFERENCE) $(@D)/$(EQUIVALENCE_REFERENCE).boxes \
	       $(@D)/inputs.sha256 tools/eqcheck_job.py $(call synth_liberty,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth/%/eqcheck.pass: $(BUILD)/synth/%/eqcheck.sha256
	@rm -f $@
	python3 tools/eqcheck_job.py --folder $(@D)/eqcheck --top $* \
	    --reference $(@D)/$(EQUIVALENCE_REFERENCE) --netlist $(call equivalence_netlist,$*) --stages $(@D)/stages \
	    $(foreach lib,$(call synth_liberty,$*),--lib $(lib)) --clock clk \
	    $(foreach port,$(EQUIVALENCE_REMOVE),--remove-output $(port)) \
	    $(foreach pair,$(EQUIVALENCE_CONSTANTS),--constant $(pair)) \
	    $(foreach pair,$(EQUIVALENCE_RESET),--reset $(pair)) $(if $(EQUIVALENCE_RESET),--reset-cycles $(EQUIVALENCE_RESET_CYCLES)) \
	    $(foreach cell,$(EQUIVALENCE_LOCKUPS),--lockup $(cell)) \
	    $(if $(filter 1,$(EQUIVALENCE_ALLOW_CANCELLING)),--allow-cancelling) \
	    --threads $(THREADS) --wall $(EQUIVALENCE_WALL)
	@echo "equivalence of $* ($(EQUIVALENCE_VERSION)) in $$(realpath $(@D)/eqcheck)"
	@cd $$(realpath $(@D)/eqcheck) && $(EQUIVALENCE) --config job.yaml > run.txt 2>&1; \
	    status=$$?; grep -h 'Verdict' run.txt; \
	    if [ $$status -ne 0 ]; then echo "equivalence of $* failed (exit $$status)"; exit 1; fi
	@grep -h 'Verdict' $(@D)/eqcheck/run.txt > $@

.PHONY: check-tools FORCE
FORCE:
