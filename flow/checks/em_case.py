#!/usr/bin/env python3
# Current density test case

import os
import sys

# VDD has one strap on each of Metal4 and Metal5, a 2 x 2 via where they
# cross, an inverter on the Metal1 rail, a supply pad with its bond pad and
# a port on the bond pad and at the Metal5 strap's end. The bond pad joins
# VDD by its instance name, as the chip top's bond pads do. VSS has one
# Metal5 strap and nothing else.
LAYOUT = """\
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
"""

# Strap segments, a via whose nodes lie beside it, a link inside the
# inverter's supply pin from its finger to its rail, a link on the port
# beside the strap, and the links from the pad's pin to its bond pad. The
# last three would be over the limit at the layer's minimum width.
CURRENTS_VDD = """\
# Written by flow/checks/em_case.py for the current density check
Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
Metal5,10.0000,50.0000,Metal5,30.0000,50.0000,3.000e-03
Metal5,50.0000,50.0000,Metal5,70.0000,50.0000,-1.000e-03
Metal5,1.0000,52.5000,Metal5,3.0000,52.5000,1.000e-03
Metal4,40.0000,60.0000,Metal4,40.0000,80.0000,2.500e-03
Metal4,40.0000,49.0000,Metal5,41.0000,50.0000,1.800e-03
Metal1,20.4600,12.5000,Metal1,20.9000,13.8000,1.000e-04
Metal2,398.5000,140.0000,Metal2,433.5000,140.0000,3.000e-03
TopMetal2,398.5000,140.0000,TopMetal2,412.0000,140.0000,4.000e-02
"""

# The bad input: a segment at the bond pad and a via on a strap crossing,
# neither of which VSS has. Each current is within the limit even at the
# layer's minimum width, so only the missing geometry can fail them.
CURRENTS_VSS = """\
# Written by flow/checks/em_case.py for the current density check
Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
Metal5,10.0000,20.0000,Metal5,30.0000,20.0000,1.000e-03
Metal2,398.5000,140.0000,Metal2,433.5000,140.0000,1.000e-04
Metal4,40.0000,20.0000,Metal5,40.0000,20.0000,1.000e-04
"""

EXPECTED = """\
# Written by flow/checks/em_case.py: the verdicts the check must give
PASS em_case_VDD_Metal1
PASS em_case_VDD_Metal2
FAIL em_case_VDD_Metal4
FAIL em_case_VDD_Via4
PASS em_case_VDD_Metal5
PASS em_case_VDD_TopMetal2
FAIL em_case_VSS_Metal2
FAIL em_case_VSS_Via4
PASS em_case_VSS_Metal5
"""


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/em_check"
    files = (("layout/final.def", LAYOUT), ("ir/VDD.current.csv", CURRENTS_VDD),
             ("ir/VSS.current.csv", CURRENTS_VSS), ("expected.txt", EXPECTED))
    for name, text in files:
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print("em case: wrote %s" % path)


if __name__ == "__main__":
    main()
