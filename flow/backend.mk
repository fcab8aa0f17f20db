# Back end of the layout flow: clock tree, repair, routing, ECO, fill, GDS and partition views

backend_lefs := $(flow_platform)/lef/sg13g2_tech.lef $(flow_platform)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(flow_macros),$(flow_kit_views)/sg13g2_sram/lef/$(macro).lef)
backend_libraries := $(flow_kit_views)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(flow_macros),$(flow_kit_views)/sg13g2_sram/gds/$(macro).gds)

# Partition layouts and views that each level's back end reads
backend_blocks_dls_ring :=
backend_blocks_acamar_dls := $(FLOW_OUT)/dls_ring/final.gds
backend_blocks_acamar_dls_2k := $(backend_blocks_acamar_dls)
backend_views = $(flow_lef_$(1)) $(foreach corner,slow fast,$(subst _slow.lib,_$(corner).lib,$(flow_lib_$(1))))
backend_clock_dls_ring :=
backend_clock_acamar_dls := $(FLOW_OUT)/dls_ring/dls_ring_clock_slow.txt $(FLOW_OUT)/dls_ring/dls_ring_clock_fast.txt
backend_clock_acamar_dls_2k := $(backend_clock_acamar_dls)
backend_inputs = flow/backend_common.tcl flow/$(1)/backend.tcl $(call flow_sdc,$(1)) $(call backend_views,$(1)) \
  $(backend_clock_$(1))

# Stages of one level
define backend_level
$(call flow_stage,$(1),7_cts,flow/cts.tcl,$(FLOW_OUT)/$(1)/6_detail_place.odb $(call backend_inputs,$(1)))
$(call flow_stage,$(1),8_route,flow/route.tcl,$(FLOW_OUT)/$(1)/7_cts.odb $(call backend_inputs,$(1)))
$(call flow_stage,$(1),9_eco,flow/eco.tcl,$(FLOW_OUT)/$(1)/8_route.odb $(call backend_inputs,$(1)))
$(call flow_stage,$(1),final,flow/finish.tcl,$(FLOW_OUT)/$(1)/9_eco.odb $(call backend_inputs,$(1)))

$(FLOW_OUT)/$(1)/final.def $(FLOW_OUT)/$(1)/final.v $(FLOW_OUT)/$(1)/final.sdc: $(FLOW_OUT)/$(1)/final.odb

# GDS merged from the kit's cells and memories and the partition's own GDS
$(FLOW_OUT)/$(1)/final_gds.sha256: $(FLOW_OUT)/$(1)/final.def flow/gds.py $(backend_blocks_$(1)) $(flow_lef_$(1)) \
  $(backend_lefs) $(backend_libraries) $(flow_platform)/sg13g2.map FORCE
	$$(flow_stamp)

$(FLOW_OUT)/$(1)/final.gds: $(FLOW_OUT)/$(1)/final_gds.sha256
	klayout -zz -r flow/gds.py -rd def=$(FLOW_OUT)/$(1)/final.def -rd out=$(FLOW_OUT)/$(1)/final_part.gds \
	  -rd map=$(flow_platform)/sg13g2.map -rd lefs="$(backend_lefs) $(flow_lef_$(1))" \
	  -rd libraries="$(backend_libraries)" -rd blocks="$(backend_blocks_$(1))" > $(FLOW_OUT)/$(1)/final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/final_gds.log; exit 1; }
	mv $(FLOW_OUT)/$(1)/final_part.gds $$@
	tail -3 $(FLOW_OUT)/$(1)/final_gds.log

# Picture of the final level
$(FLOW_OUT)/$(1)/final_picture.sha256: $(FLOW_OUT)/$(1)/final.def flow/final_picture.tcl flow/$(1)/settings.tcl \
  $(flow_lef_$(1)) $(flow_kit) FORCE
	$$(flow_stamp)

$(FLOW_OUT)/$(1)/final.png: $(FLOW_OUT)/$(1)/final_picture.sha256
	LEVEL=$(1) FLOW_OUT=$(FLOW_OUT) BLOCK_LEFS="$(flow_lef_$(1))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(THREADS) flow/final_picture.tcl > $(FLOW_OUT)/$(1)/final_picture.log 2>&1

.PHONY: backend-$(1)
backend-$(1): $(FLOW_OUT)/$(1)/final.gds $(FLOW_OUT)/$(1)/final.png
endef

$(foreach level,dls_ring acamar_dls acamar_dls_2k,$(eval $(call backend_level,$(level))))

# Partition abstract and timing views from the final layout, each corner in a session of its own
# These take the place of the views from placement, with which the top could start early.
$(FLOW_OUT)/dls_ring/views_%.sha256: $(FLOW_OUT)/dls_ring/final.odb flow/views.tcl \
  $(call flow_inputs,dls_ring) $(call flow_sdc,dls_ring) $(flow_kit) FORCE
	$(flow_stamp)

$(FLOW_OUT)/dls_ring/dls_ring.lef $(FLOW_OUT)/dls_ring/dls_ring_slow.lib $(FLOW_OUT)/dls_ring/dls_ring_clock_slow.txt &: \
  $(FLOW_OUT)/dls_ring/views_slow.sha256
	$(call flow_run,dls_ring,views_slow,flow/views.tcl,SDC_WITHOUT_DRIVERS=1 FLOW_CORNER=slow)

$(FLOW_OUT)/dls_ring/dls_ring_typ.lib: $(FLOW_OUT)/dls_ring/views_typ.sha256
	$(call flow_run,dls_ring,views_typ,flow/views.tcl,SDC_WITHOUT_DRIVERS=1 FLOW_CORNER=typ)

$(FLOW_OUT)/dls_ring/dls_ring_fast.lib $(FLOW_OUT)/dls_ring/dls_ring_clock_fast.txt &: $(FLOW_OUT)/dls_ring/views_fast.sha256
	$(call flow_run,dls_ring,views_fast,flow/views.tcl,SDC_WITHOUT_DRIVERS=1 FLOW_CORNER=fast)

.PHONY: backend backend-views
backend-views: $(foreach corner,slow typ fast,$(FLOW_OUT)/dls_ring/dls_ring_$(corner).lib)
backend: backend-dls_ring backend-views backend-acamar_dls backend-acamar_dls_2k

# Each top's own abstract and timing views, for the node chip, written the same way
top_views_inputs = $(FLOW_OUT)/$(1)/final.odb flow/views.tcl $(call flow_inputs,$(1)) \
  $(call flow_sdc,$(1)) $(foreach corner,slow typ fast,$(FLOW_OUT)/dls_ring/dls_ring_$(corner).lib) $(flow_kit)

define top_views
$(FLOW_OUT)/$(1)/views_%.sha256: $(call top_views_inputs,$(1)) FORCE
	$$(flow_stamp)

$(FLOW_OUT)/$(1)/$(1).lef $(FLOW_OUT)/$(1)/$(1)_slow.lib &: $(FLOW_OUT)/$(1)/views_slow.sha256
	$$(call flow_run,$(1),views_slow,flow/views.tcl,SDC_WITHOUT_DRIVERS=1 FLOW_CORNER=slow BLOCK_LIBS=$(FLOW_OUT)/dls_ring/dls_ring_slow.lib)

$(FLOW_OUT)/$(1)/$(1)_typ.lib: $(FLOW_OUT)/$(1)/views_typ.sha256
	$$(call flow_run,$(1),views_typ,flow/views.tcl,SDC_WITHOUT_DRIVERS=1 FLOW_CORNER=typ BLOCK_LIBS=$(FLOW_OUT)/dls_ring/dls_ring_typ.lib)

$(FLOW_OUT)/$(1)/$(1)_fast.lib: $(FLOW_OUT)/$(1)/views_fast.sha256
	$$(call flow_run,$(1),views_fast,flow/views.tcl,SDC_WITHOUT_DRIVERS=1 FLOW_CORNER=fast BLOCK_LIBS=$(FLOW_OUT)/dls_ring/dls_ring_fast.lib)
endef

$(foreach top,acamar_dls acamar_dls_2k,$(eval $(call top_views,$(top))))

.PHONY: top-views
top-views: $(foreach top,acamar_dls acamar_dls_2k,$(foreach corner,slow typ fast,$(FLOW_OUT)/$(top)/$(top)_$(corner).lib))

# The README's pictures of both final levels, written again by hand after a clean run
doc_picture_width_dls_ring := 400
doc_picture_width_acamar_dls := 360
doc_picture_width_acamar_dls_2k := 360

.PHONY: doc-pictures
doc-pictures:
	for level in dls_ring acamar_dls acamar_dls_2k; do \
	  LEVEL=$$level FLOW_OUT=$(FLOW_OUT) BLOCK_LEFS="$$([ $$level != dls_ring ] && echo $(flow_lef_acamar_dls))" \
	    PICTURE=doc/images/$${level}_final.png PICTURE_WIDTH=$$([ $$level != dls_ring ] && echo $(doc_picture_width_acamar_dls) || echo $(doc_picture_width_dls_ring)) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) flow/final_picture.tcl || exit 1; \
	done
