VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
VIAS 2 ;
    - via1_2_1600_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
    - via4_5_1600_2000_2_2_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 225 50 50 285  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 2 ;
    - inverter sg13g2_inv_1 + PLACED ( 30000 6220 ) N ;
    - inverter_flipped sg13g2_inv_1 + PLACED ( 34000 10000 ) FS ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -40000 -1000 ) ( 0 1000 )
        + FIXED ( 40000 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 )
      NEW Metal4 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 30000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 40000 10000 )
      NEW Metal4 0 + SHAPE STRIPE ( 20000 20000 ) via4_5_1600_2000_2_2_480_480
      NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_2_1600_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 10000 ) Via2_XX
      NEW Metal3 0 + SHAPE STRIPE ( 20000 10000 ) Via3_XX ;
END SPECIALNETS
END DESIGN
