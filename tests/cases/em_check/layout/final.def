# Written by flow/checks/em_case.py for the current density check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_5_case + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 290 290 + ENCLOSURE 50 50 50 50 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 1 ;
    - u_cell sg13g2_inv_1 + PLACED ( 20000 10000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal4 1000 + SHAPE STRIPE ( 40000 0 ) ( 40000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 40000 50000 ) via4_5_case ;
END SPECIALNETS
END DESIGN
