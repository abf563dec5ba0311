# Written by flow/checks/em_case.py for the current density check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 200000 ) ;
VIAS 1 ;
    - via4_5_case + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 290 290 + ENCLOSURE 50 50 50 50 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 3 ;
    - u_cell sg13g2_inv_1 + PLACED ( 20000 10000 ) N ;
    - u_pad sg13g2_IOPadVdd + FIXED ( 220000 100000 ) W ;
    - u_bond bondpad_70x70 + FIXED ( 400000 105000 ) W ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 435000 140000 ) N
      + PORT
        + LAYER Metal5 ( -2000 -3000 ) ( 2000 3000 )
        + FIXED ( 2000 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * vdd ) ( u_bond pad ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal4 1000 + SHAPE STRIPE ( 40000 0 ) ( 40000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 40000 50000 ) via4_5_case ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 ) ;
END SPECIALNETS
END DESIGN
