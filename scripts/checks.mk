# Netlist checks

include tools/checks.mk

BUILD ?= build
FLOW_OUT ?= $(BUILD)/flow
CHECK_OUT ?= $(or $(TOP_CHECKS),$(BUILD)/checks)
TOP ?= acamar_dls
CHECK_PYTHON ?= python3

# Netlists of one layout stage
# The final netlists come from the back end. For an earlier stage, such as 6_detail_place, each
# level's netlist is written from the stage's database into $(CHECK_OUT)/netlists.
CHECK_STAGE ?= final
check_netlist = $(if $(filter final,$(CHECK_STAGE)),$(FLOW_OUT)/$(1)/final.v,$(CHECK_OUT)/netlists/$(1)/$(CHECK_STAGE).v)
CHECK_NETLIST_acamar_dls ?= $(call check_netlist,acamar_dls)
CHECK_NETLIST_acamar_dls_2k ?= $(call check_netlist,acamar_dls_2k)
CHECK_NETLIST_dls_ring ?= $(call check_netlist,dls_ring)
check_netlists = $(CHECK_NETLIST_$(TOP)) $(CHECK_NETLIST_dls_ring)

$(CHECK_OUT)/netlists/%.v: $(FLOW_OUT)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(call check_write_netlist,$(basename $@)_netlist.log)

# Cell models come from the standard cells' Liberty, the memories' from the kit
CHECK_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Settings of the top, with its memories, and its design description, whose RTL the reset check
# also runs and whose defines choose the product in the testbenches (design.json if empty)
CHECK_SETTINGS ?= flow/$(TOP)/settings.tcl
CHECK_DESIGN_acamar_dls_2k := designs/acamar_dls_2k.json
CHECK_DESIGN ?= $(CHECK_DESIGN_$(TOP))

# Edits of a bad case, applied to each check's run-time copy of the netlists
CHECK_EDITS ?=

# Fault of the second BIST run, which must show its macro's fail bit alone
# The derivative's fault sits on synapse memory 1, the 512-word macro that it adds.
CHECK_BIST_FAULT_acamar_dls := stuck macro:12 A_DOUT[5] 0
CHECK_BIST_FAULT_acamar_dls_2k := stuck macro:2 A_DOUT[37] 0
CHECK_BIST_FAULT ?= $(CHECK_BIST_FAULT_$(TOP))
# Limit on the BIST cycles, and the memories that the derivative holds where the BIST table names the base's
CHECK_BIST_LIMITS ?= signoff/$(TOP).limits.toml
CHECK_BIST_CELLS_acamar_dls_2k := RM_IHPSG13_1P_256x64_c2_bm_bist=RM_IHPSG13_1P_512x64_c2_bm_bist
CHECK_BIST_CELLS ?= $(CHECK_BIST_CELLS_$(TOP))

# Verilator builds are named by their content, so the checks and the bad cases share them
CHECK_BUILDS ?= $(CHECK_OUT)/verilator

# $(call check_arguments,OUT,EDITS)
check_arguments = --top-netlist $(CHECK_NETLIST_$(TOP)) --ring-netlist $(CHECK_NETLIST_dls_ring) \
  --top-settings $(CHECK_SETTINGS) $(if $(CHECK_DESIGN),--design $(CHECK_DESIGN)) \
  --out $(1) --builds $(CHECK_BUILDS) --jobs $(CHECK_THREADS) $(if $(2),--edits $(2))

# Command of each check: $(call check_scan,OUT,EDITS) and the like
# The scan check shifts the partition alone only where CHECK_PARTITION asks for it.
check_scan = $(CHECK_PYTHON) scripts/scan_shift_sim.py $(call check_arguments,$(1),$(2)) --liberty $(CHECK_LIBERTY) \
  $(if $(CHECK_PARTITION),,--designs top)
check_bist = $(CHECK_PYTHON) scripts/bist_netlist_sim.py $(call check_arguments,$(1),$(2)) \
  --liberty $(CHECK_LIBERTY) --fault "$(CHECK_BIST_FAULT)" --limits $(CHECK_BIST_LIMITS) \
  $(foreach pair,$(CHECK_BIST_CELLS),--table-cell $(pair))
check_reset_x = $(CHECK_PYTHON) scripts/reset_x_sim.py $(call check_arguments,$(1),$(2)) \
  --simulate "$(CHECK_SIMULATE_X)" $(if $(2),--designs netlist)

# $(call check_run,NAME) runs one check and keeps its output in $(CHECK_OUT)/NAME.log
check_run = mkdir -p $(CHECK_OUT) && set -o pipefail && \
  $(call check_$(1),$(CHECK_OUT)/$(1),$(CHECK_EDITS)) 2>&1 | tee $(CHECK_OUT)/$(1).log

.PHONY: check-scan check-bist-netlist check-reset-x check-netlists check-netlist-cases

# Shift through every chain of the flat top and of the partition alone
check-scan: $(check_netlists)
	$(call check_run,scan)

# BIST through the router link on the flat top, clean and with one fault
check-bist-netlist: $(check_netlists)
	$(call check_run,bist)

# No unknown control output after reset, on the flat top and on the RTL
check-reset-x: $(check_netlists)
	$(call check_run,reset_x)

check-netlists: check-scan check-bist-netlist check-reset-x

# Each bad case must make its check fail with its own message
# A case is a file of edits (NAME.edits). expected.txt names its check (scan, bist or reset_x) and
# a line that the check must print. Each case runs in a folder of its own.
CHECK_CASES := tests/cases/netlist_checks

check-netlist-cases: $(check_netlists)
	@failed=0; \
	while read -r case check message; do \
	  out=$(CHECK_OUT)/netlist_cases/$$case; \
	  edits=$(CHECK_CASES)/$$case.edits; \
	  rm -rf $$out; mkdir -p $$out; \
	  echo "bad case $$case: $$edits on the $$check check"; \
	  case $$check in \
	    scan) $(call check_scan,$$out,$$edits) > $$out/run.txt 2>&1;; \
	    bist) $(call check_bist,$$out,$$edits) > $$out/run.txt 2>&1;; \
	    reset_x) $(call check_reset_x,$$out,$$edits) > $$out/run.txt 2>&1;; \
	    *) echo "no check named $$check" > $$out/run.txt; false;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL $$case: the $$check check passed"; failed=1; \
	  elif grep -E -q "$$message" $$out/run.txt; then \
	    echo "PASS $$case: the $$check check failed with '$$(grep -E -m1 "$$message" $$out/run.txt)'"; \
	  else \
	    echo "FAIL $$case: the $$check check failed without '$$message'"; tail -5 $$out/run.txt; failed=1; \
	  fi; \
	done < $(CHECK_CASES)/expected.txt; \
	exit $$failed
