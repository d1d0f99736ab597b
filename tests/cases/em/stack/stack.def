VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
VIAS 3 ;
    - rail_via1 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 12  ;
    - strap_via4 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 225 50 50 285  + ROWCOL 2 2  ;
    - mesh_via + RECT TopMetal1 ( -1100 -1100 ) ( 1100 1100 ) + RECT TopVia2 ( -450 -450 ) ( 450 450 ) + RECT TopMetal2 ( -1100 -1100 ) ( 1100 1100 ) ;
END VIAS
COMPONENTS 1 ;
    - inverter sg13g2_inv_1 + PLACED ( 30000 6220 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2500 10000 ) ( 40000 10000 )
      NEW Metal2 5000 + SHAPE RING ( 5000 2500 ) ( 5000 37500 )
      NEW Metal1 0 + SHAPE STRIPE ( 5000 10000 ) rail_via1
      NEW Metal2 0 + SHAPE STRIPE ( 12000 10000 ) Via2_XX DO 3 BY 1 STEP 500 0
      NEW Metal4 1600 + SHAPE STRIPE ( 20000 2500 ) ( 20000 37500 )
      NEW Metal5 2000 + SHAPE STRIPE ( 2500 20000 ) ( 57500 20000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 40000 2500 ) ( 40000 37500 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 2500 30000 ) ( 57500 30000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 40000 30000 ) mesh_via
      + VIA strap_via4 ( 20000 20000 ) ;
END SPECIALNETS
END DESIGN
