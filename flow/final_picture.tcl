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
# PICTURE and PICTURE_WIDTH give the file and width of a smaller copy, such as the README's.
set picture $out/final.png
set width 1600
if {[info exists ::env(PICTURE)] && $::env(PICTURE) ne ""} {
  set picture $::env(PICTURE)
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $picture
puts "wrote $picture"
