# Layout picture of the final design

set level $::env(LEVEL)
set out $::env(FLOW_OUT)/$level
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $kit_macros {
  read_lef $sram_views/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $out/final.def

# Draw the routing over the cells, without the top straps
save_image -width 1600 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $out/final.png
puts "wrote $out/final.png"
