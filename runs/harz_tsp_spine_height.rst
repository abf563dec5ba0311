Chip top placement: spine height
================================

The first placements of ``harz_tsp`` took the spine height from the top's own
area at 63% utilization, as the plan defines it. With the first synthesized
top (17,247 cells, 312,356 um2 with scan flops) and the partition's first
views (972.96 x 771.12 um), that gave a spine of 298.62 um. The two
``hop_ram`` rows then left 51 um between them, of which the SRAM halos take
40 um, and every signal pin of the four SRAMs faces that gap.

Cause
-----

The global routing estimate after detailed placement was crowded along the
gap between the ``hop_ram`` rows and in the vertical channels next to the
spine, where the partitions' pin zones and clock pins meet::

   [INFO GRT-9011] Tightest area (504.0, 1555.2) (532.8, 1584.0) um: 187% of what detailed routing can fill; 1.8% of the die is above 100%.
   Metal3          560230         64120           11.45%             9 /  0 / 3283
   congestion: 40 congested routing cells at the partitions' pin zones, 1962 elsewhere

Fix
---

The floorplan now keeps at least 120 um between the ``hop_ram`` rows
(``hop_row_gap``), so the spine follows from the SRAMs wherever the top's
area asks for less. The vertical channels also carry a placement blockage of
30% density (``channel_density``) over the 150 um next to the spine, which
leaves their Metal2 tracks to the pin zones' wires and the clock trunk.

Results
-------

Both runs start from the same netlist, constraints and partition views and end
at detailed placement. Timing is at the slow corner with ideal clocks and
placement parasitics. Overflow is the global router's total over all layers.

=============================  ===============  ================
figure                         spine from area  spine from SRAMs
=============================  ===============  ================
spine height (um)              298.62           370.44
top utilization, placed        64.8%            54.7%
WNS / TNS (ns)                 -0.55 / -17.06   -0.57 / -16.88
worst hold (ns)                -0.39            -0.35
global route overflow          6,289            1
congested cells, pin zones     40               0
tightest routing cell          187%             98%
=============================  ===============  ================

With the SRAM-limited spine the only failing paths are the DAC outputs
(``dac_q``, ``dac_i``, worst -0.57 ns). At placement the forwarded ``dac_clk``
is an ideal clock, so the delay of its own output pad is not yet counted
against that of the data pads. The core's register paths meet with
+0.88 ns, the worst being a ``ctx_ram`` read.

Not checked
-----------

The top was not routed, so there is no DRC count. The clock tree and hold
repair are not run at this level yet, so the hold figures are those of ideal
clocks. The utilization with the spine from the SRAMs stays below the 63%
target because the first synthesized top is smaller than the plan's estimate.
The partition's LEF and timing view come from its first placement, before its
clock tree, so every figure that crosses a partition pin is an estimate.
