Modulator partition: outline for 62% and global route overflow
==============================================================

The first routed partitions came to 57% utilization, against the
specification's 62%. The floorplan had sized the core for 17.5% of growth
from the scan netlist's cell area (305,275 um2) to the routed one, as the
plan estimated. The routed cell area was 325,565 um2, a growth of 6.7%, so
the core was 8% larger than the target asks.

Fix
---

The floorplan's growth factor is now 1.07. With the same aspect ratio the
die shrinks from 972.96 x 771.12 um to 937.92 x 740.88 um (core 928.32 x
725.76 um). The SRAMs stay at the left end and the 129 pins on the top edge,
now from x = 829.44 to 936.92 um. The partition's LEF and timing views change
with it, and the top's floorplan follows them.

On the smaller core the first global route ended with 4 routing cell edges
one track over the adjusted capacity, all vertical, in the densest logic::

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   violation type: Vertical congestion
       comment: capacity:5 usage:6 congestion:1

The cut of 0.65 on Metal2 left five of its tracks (0.48 um pitch) in a
7.2 um routing cell, and pin access in the densest cells needs six. A
routability-driven placement with the same adjustments did not help (5
edges), and the router's own rounds stop there. The cut on Metal2 is now
0.6, which leaves six.

Results
-------

Timing is from extracted parasitics, setup at the slow corner and hold at the
fast corner, in the functional mode.

=============================  ===============  ================  ===============
figure                         placed outline   62%, Metal2 0.65  62%, Metal2 0.6
=============================  ===============  ================  ===============
die (um)                       972.96 x 771.12  937.92 x 740.88   937.92 x 740.88
utilization, routed            57.0%            61.7%             61.8%
global route overflow          6 edges          4 edges           0
tightest routing cell          88%              93%               94%
router violations              0                0                 0
setup WNS / TNS (ns)           +0.305 / 0       +0.233 / 0        +0.291 / 0
hold WNS (ns)                  +0.104           +0.082            +0.083
worst clock network slew (ps)  127.3            137.2             139.7
=============================  ===============  ================  ===============

The detailed route was clean in every run, and took under 2 s on 8 threads,
so the smaller cut on Metal2 costs no run time here.

Not checked
-----------

The overflow figures count edges over the adjusted capacity. No run had an
edge over the real track count.
