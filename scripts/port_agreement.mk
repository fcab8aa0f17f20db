# Port paths in the layout, sign-off and the flat timing

PORT_AGREEMENT_OUT ?= $(TOP_CHECKS)/port_agreement_$(SPEED_GRADE)

port_layout = $(call flow_env,$(1)) SIGNOFF_MODE=func $(call pnr,{log},scripts/port_slacks.tcl) > /dev/null 2>&1
port_flat = $(layout_env) LAYOUT_MODE=func LAYOUT_SPEF_TOP=$(LAYOUT_SIGNOFF)/$(call grade_run,$(LAYOUT_TOP))/parasitics/{corner}.spef \
  LAYOUT_SPEF_BLOCK=$(LAYOUT_SIGNOFF)/$(call grade_run,$(LAYOUT_BLOCK))/parasitics/{corner}.spef $(call layout_pnr,{log},scripts/port_slacks.tcl) \
  > /dev/null 2>&1

.PHONY: port-agreement

# Time each end of a port path that sign-off lists in func, in the flow's session of the level and
# flat across both levels, and compare the slacks with sign-off's at the slow and fast corners
port-agreement:
	$(FLOW_PYTHON) scripts/port_agreement.py --signoff $(LAYOUT_SIGNOFF) --out $(PORT_AGREEMENT_OUT) \
	  $(if $(filter 150,$(SPEED_GRADE)),--suffix _150) \
	  --top $(LAYOUT_TOP) --layout-dls_ring '$(call port_layout,dls_ring)' --layout-top '$(call port_layout,$(LAYOUT_TOP))' \
	  --flat '$(port_flat)' | tee $(PORT_AGREEMENT_OUT).rpt
