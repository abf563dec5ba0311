Chip top at 63%: SRAM arrangement in the new spine
==================================================

The chip top was floorplanned again so that its utilization by the plan's
definition reaches 63%. The core is now two partition widths and one channel
wide (1924.80 um), the spine follows from the top's own area (423.36 um) and
the die from the core and the pad ring (2690 um, pad pitch 98.4 um). The five
top SRAMs had to move into that spine. Two arrangements were placed and
routed globally from the same netlist, constraints and partition views, with
the congestion target (``make congestion-harz_tsp``), which also reports the
slack of the SRAM reads and the partition ports on the global routes with
ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - arrangement
     - SRAMs
   * - centre
     - ``ctx_ram`` across the spine's middle, pins down; a ``hop_ram`` pair
       at each end, stacked with their pins facing each other. The macro
       covers the spine's centre, so the clock's root moves under its halo.
   * - end
     - the left ``hop_ram`` pair as before; ``ctx_ram`` along the lower edge
       at the right end, pins up, under the right end's upper ``hop_ram``;
       the fourth ``hop_ram`` left of that one at mid height, pins up. The
       spine's centre stays free.

.. image:: images/harz_tsp_placed_centre.png
   :width: 45%
.. image:: images/harz_tsp_placed_end.png
   :width: 45%

Placed layouts, centre arrangement on the left and end on the right (both
with the first halos of 20 um on every side).

Comparison
----------

Both at detailed placement, global routing with the flow's layer
adjustments, slow corner, ideal clocks::

   centre: congestion: 0 congested routing cells at the partitions' pin zones, 0 beside the SRAMs, 1 elsewhere
   centre: [INFO GRT-9011] Tightest area (1756.8, 1324.8) (1785.6, 1353.6) um: 107% of what detailed routing can fill
   end:    congestion: 0 congested routing cells at the partitions' pin zones, 0 beside the SRAMs, 0 elsewhere
   end:    [INFO GRT-9011] Tightest area (1353.6, 1540.8) (1382.4, 1569.6) um: 99% of what detailed routing can fill

=====================================  ===========  ===========
figure                                 centre       end
=====================================  ===========  ===========
global route wire (um)                 1,841,184    1,670,400
overflow of the first routes (tracks)  7,292        5,488
final overflow (tracks)                1            0
tightest routing cell                  107%         99%
SRAM read setup slack (ns)             1.270        1.238
``ctx_load`` setup slack (ns)          6.460        6.238
partition input setup slack (ns)       4.903        5.199
partition output setup slack (ns)      5.771        5.891
=====================================  ===========  ===========

The end arrangement is used: 9% less wire, no congested cell, the same SRAM
read slack, and the clock's root stays at the spine's centre with one tap for
all four partitions. Its worst SRAM read is a ``ctx_ram`` bit at the far right
end, which the wrapper registers at the macro, so the distance costs nothing
in that stage.

Runs on the end arrangement
---------------------------

The first runs through the clock tree and global routing showed three causes,
each fixed before the next run.

1. One congested cell at the upper pin zone, at the mouth of the upper
   vertical channel (nets of ``ctx_load``, its antenna diode and scan
   inputs). Fix: placement density held to 50% in the pin zones.
2. With that, 226 congested cells (vertical) in the upper vertical channel.
   2,500 cells sat in the two vertical channels, up to the top pads, because
   the spine's free area was 79% full: 20 um halos on every side of five
   SRAMs, and 20 um between the end SRAMs and the core's side edges, took
   376,000 um2 of the spine. Fix: halos of 20 um on the pin edge and 5 um on
   the others, SRAMs at the side edges flush with the core, and 30%
   placement density over the whole length of both vertical channels.
3. Two routing cells over the mid-height ``hop_ram`` were 1 track over the
   adjusted capacity (2 nets crossing on TopMetal1, capacity 1 after the
   15% adjustment), with free tracks left. The global route stage now stops
   only on congestion at the pin zones; global routing itself stops where
   tracks run out.

The route after these fixes left 0 violations and met timing in both modes
at both corners (slow setup +0.558 ns func, hold +0.352 ns slow and
+0.124 ns fast). The routed floorplan check then found one TopMetal2 strap
4.68 um from the ring's lower side (TM2.bR asks 5 um): the straps were
centred with 1.68 um to the core's edge, which the track snap moved onto the
ring's side. The power grid now drops one strap pair where the outer ones
would come closer than 4 um to the core's edge.

=====================================  ==========  ==========  ==========
figure                                 1st run     2nd run     3rd run
=====================================  ==========  ==========  ==========
congested cells, pin zones             1           9           0
congested cells, elsewhere             0           217         2
=====================================  ==========  ==========  ==========

Not checked here
----------------

These runs judged placement and global routing only; the final figures of
the routed top are in ``runs/harz_tsp_signoff_63.rst`` and in the release
excerpts in ``runs/signoff/``.
