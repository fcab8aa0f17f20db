# Supply grid of known currents

set out $::env(EM_KNOWN_OUT)
foreach lef $::env(EM_LEFS) {
  read_lef $lef
}

# Write the grid
# Two inverters on one Metal1 rail draw 1 mA and 0.5 mA. A two-cut Via1 array joins the rail to
# a Metal2 strap, and a four-cut Via2 array joins the strap to a Metal3 wire that is fed at its end.
set handle [open $out/known.def w]
puts $handle {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN known ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 20160 ) ;
ROW ROW_0 CoreSite 960 5040 N DO 38 BY 1 STEP 480 0 ;
VIAS 2 ;
- via12_1x2 + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 290 290 + ENCLOSURE 50 10 50 5 + ROWCOL 1 2 ;
- via23_2x2 + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 290 290 + ENCLOSURE 50 5 50 5 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 2 ;
- west sg13g2_inv_1 + PLACED ( 4800 5040 ) N ;
- east sg13g2_inv_1 + PLACED ( 17280 5040 ) N ;
END COMPONENTS
PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER Metal3 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 19000 18000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 8820 ) ( 19200 8820 )
    NEW Metal2 1000 + SHAPE STRIPE ( 15000 8820 ) ( 15000 18000 )
    NEW Metal1 0 + SHAPE STRIPE ( 15000 8820 ) via12_1x2
    NEW Metal3 2000 + SHAPE STRIPE ( 15000 18000 ) ( 19000 18000 )
    NEW Metal2 0 + SHAPE STRIPE ( 15000 18000 ) via23_2x2 ;
END SPECIALNETS
END DESIGN}
close $handle
read_def $out/known.def
set block [ord::get_db_block]

# Solve it as the check does
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_inst_power -inst west -power 1.2e-3
set_pdnsim_inst_power -inst east -power 0.6e-3
set handle [open $out/VDD.vsrc w]
puts $handle "19.000, 18.000, 2.000, 1.2000"
close $handle
analyze_power_grid -net VDD -vsrc $out/VDD.vsrc -enable_em -em_outfile $out/VDD.em.csv
write_pg_spice -net VDD -vsrc $out/VDD.vsrc $out/VDD.sp
set handle [open $out/VDD.shapes.csv w]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      puts $handle [join [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
    }
  }
}
close $handle
puts "power grid EM: done"
