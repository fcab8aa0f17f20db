VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 420000 ) ;
ROW core_bottom CoreSite 10080 10080 N DO 580 BY 1 STEP 480 0 ;
ROW core_top CoreSite 10080 400140 N DO 580 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_ring_0 ring_case + FIXED ( 50000 20000 ) N ;
- u_ring_1 ring_case + FIXED ( 50000 150000 ) N ;
- u_ring_2 ring_case + FIXED ( 50000 300000 ) N ;
END COMPONENTS
END DESIGN
