# Synthesis of an ECO's new logic onto the spare functions

# Every standard cell but the spare functions is barred, so the cone comes out in the gates that
# the spare clusters hold (flip-flops and scan multiplexers are added by the patch step).
ECO_MAP_LIBERTY := $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MAP_CELLS := sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
eco_map_barred = $(filter-out $(ECO_MAP_CELLS),$(shell sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' $(ECO_MAP_LIBERTY)))

# $(call eco_map,CONE,MAPPED,LOG) maps the module eco_cone
eco_map = $(SYNTHESIS) --top eco_cone --lib $(ECO_MAP_LIBERTY) --lef $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(foreach cell,$(eco_map_barred),--dont-use $(cell)) --same-polarity --threads 1 -o $(2) $(1) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
