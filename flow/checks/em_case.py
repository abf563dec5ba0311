#!/usr/bin/env python3
# Current density test case

import os
import sys

# One strap on each of Metal4 and Metal5, a 2 x 2 via where they cross and
# an inverter on the Metal1 rail. The currents are chosen so that Metal4 and
# Via4 are over their limits and Metal1 and Metal5 are within them.
LAYOUT = """\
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
"""

# Strap segments, a via whose nodes lie beside it, and a link inside the
# inverter's supply pin from its finger to its rail
CURRENTS = """\
# Written by flow/checks/em_case.py for the current density check
Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
Metal5,10.0000,50.0000,Metal5,30.0000,50.0000,3.000e-03
Metal5,50.0000,50.0000,Metal5,70.0000,50.0000,-1.000e-03
Metal4,40.0000,60.0000,Metal4,40.0000,80.0000,2.500e-03
Metal4,40.0000,49.0000,Metal5,41.0000,50.0000,1.800e-03
Metal1,20.4600,12.5000,Metal1,20.9000,13.8000,1.000e-04
"""

EXPECTED = """\
# Written by flow/checks/em_case.py: the verdicts the check must give
PASS em_case_VDD_Metal1
FAIL em_case_VDD_Metal4
FAIL em_case_VDD_Via4
PASS em_case_VDD_Metal5
"""


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/em_check"
    for name, text in (("layout/final.def", LAYOUT), ("ir/VDD.current.csv", CURRENTS), ("expected.txt", EXPECTED)):
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print("em case: wrote %s" % path)


if __name__ == "__main__":
    main()
