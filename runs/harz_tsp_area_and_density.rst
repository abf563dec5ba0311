Chip top at 63%: cell area after repair, and device density
===========================================================

Two problems showed up once the 63% top routed: its utilization moved from
run to run with the placer's buffering, and the chip's GDS fell under the
kit's global Activ and GatPoly densities.

Cell area after repair
----------------------

The routed floorplan check read 63.1% on the first route of the new
floorplan, and 65.7% on the next one, after a change to the TopMetal2
straps alone. The top had 2,800 more cells::

   INFO  top utilization: 24606 cells of 373817 um2, macros 248443 um2, area 947059 um2, 65.7%
   FAIL  top utilization: 65.7% routed, target 63%, passes from 62% to 64%

Counting cells by stage showed where they came from: 17,039 after scan
insertion, 21,976 after global placement and 22,941 after detailed
placement. Timing-driven global placement had kept 5,927 ``rebuffer``
cells (21% of the top's cell area, GPL-1013), and the placement stage's
setup repair added 921 more. Both work on ideal clocks and placement wires,
where the top's DAC outputs also read about 1 ns short because their
forwarded clock lacks its own pad delay until the tree is built. After the
tree the same paths met with 0.6 ns or more.

The fix: global placement runs without timing-driven mode, the placement
stage repairs slew, load and fanout only, and setup is repaired once the
tree is built, as before. The DAC outputs are left out of placement's
timing. The spine height was then taken again from the area that this flow
gives (growth 1.101 in place of 1.124), which made the spine 419.58 um.

=================================  ===========  ===========  ===========
figure                             before       after fix    new spine
=================================  ===========  ===========  ===========
cells after detailed placement     22,941       19,623       19,623
top cells, routed                  24,606       20,624       20,809
top cell area, routed (um2)        373,817      340,429      339,403
utilization, routed                65.7%        62.2%        62.6%
setup WNS, func, slow (ns)         +0.749       +0.607       +0.844
hold WNS, func, fast (ns)          +0.134       +0.083       +0.106
=================================  ===========  ===========  ===========

Device density
--------------

The GDS step reports the densities with fill. On the 2690 um die::

   gds: Activ density 34.8% with fill, 32.8 to 41.0% in windows of 800 um
   gds: GatPoly density 13.9% with fill, 10.2 to 21.7% in windows of 800 um

The kit asks at least 35% (AFil.g) and 15% (GFil.g) over the chip. The
first floorplan had 35.5% and 15.5% with its wider gaps to fill. A count by
region showed the cause: the pad ring (3.52 mm2) holds 0.9% GatPoly of its
own, and 5.8% from fill, while the core holds 20.8%. Decap cells in the
top's empty rows raised the figures only to 35.1% and 14.2%. The device
fill kept out of every cell's outline, bond pads included, although a bond
pad holds no device layer and the kit's own filler fills under it. Device
fill now goes under the bond pads too, and inside a partition only its own
cells keep fill out.

=====================================  ========  ========
step                                   Activ     GatPoly
=====================================  ========  ========
fill outside every cell                34.8%     13.9%
decap cells in the top's empty rows    35.1%     14.2%
fill in the partitions' gaps           35.5%     14.4%
fill under the bond pads               37.8%     15.9%
=====================================  ========  ========

The decap cells are placed with the other fill cells before detailed
routing, so the router keeps its Metal1 spacing to them; the top's DRC was
clean with them (``runs/harz_tsp_signoff_63.rst``).

Not checked
-----------

The densities in windows of 800 um (25 to 65% for Activ) are reported but
were judged only by sign-off's DRC run.
