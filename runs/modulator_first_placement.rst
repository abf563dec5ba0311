Modulator partition: first placement
====================================

This run took the full ``modulator`` partition (``CARRIERS`` = 2) from its
first synthesis through floorplan, scan swap, power grid, global placement,
scan stitching and detailed placement, and wrote the partition's LEF and its
three timing views for the top.

Synthesis
---------

Synthesis keeps every register of the RTL by name. It counted the partition
at both sizes that the plan allows:

==========  ======  =========  ============  =====================
CARRIERS    cells   registers  logic cells   area with SRAMs (um2)
==========  ======  =========  ============  =====================
2           17,778  2,562      about 17,050  359,582
1           8,882   1,349      about 8,620   182,484
==========  ======  =========  ============  =====================

Logic cells leave out buffers and tie cells. With the first top (17,101
cells) the chip comes to about 88,000 cells at ``CARRIERS`` = 2 and 53,000 at
1, so 2 is nearer the required 116,000 cells and is the only value that gives
13 SRAMs. The partition is below its planned 24,000 cells, so its outline is
smaller than the plan's first estimate.

Floorplan
---------

The outline follows from the netlist: cell area with each flop counted as its
scan twin (306,291 um2), 17.5% more for the clock tree and repair, and the two
SRAMs (90,619 um2), at 62% utilization and an aspect of 1.28. That gives a
die of 972.96 x 771.12 um. The SRAMs sit at the left end, flush with the
bottom (MX) and top (R0) of the core, with their pins turned inward. The 129
pins lie on the top edge between 107 and 1 um from the right end, clock
first, alternating on Metal2 and Metal4.

The first power grid ran Metal5 straps across the Metal1 rails and failed
(PDN-0179, "Unable to repair all channels"): both layers run horizontally, so
the rails had no via to the straps. The rails now join TopMetal1 directly,
and the Metal5 straps sit in the middle of a row, where they leave room for
the rails' via stacks.

Placement
---------

Timing is at the slow corner with 5% derates, scan flops in, ideal clocks and
placement parasitics:

=======================  ===========
figure                   value
=======================  ===========
WNS / TNS (func, setup)  +0.544 / 0 ns
worst hold               -0.42 ns
utilization, placed      55.7%
global place overflow    0.0998
scan chains              856, 852, 854 flops, no lockup latch
=======================  ===========

The worst setup paths are the SRAM reads into the registers at the macro
pins and the ramp shaper's product::

   g_lane[1].u_lane.u_ram.rd_data[14]$_DFF_PN0_/D    7.128    6.584    0.544 (MET)
   g_lane[0].u_lane.u_ramp.prod_high[23]$_DFF_PN0_/D 7.096    6.550    0.546 (MET)

The worst hold paths run from the address registers into the SRAMs
(``u_ram.mem_addr`` to ``u_sram``, -0.42 ns). They are left to hold repair
after the clock tree.

The constraints' early sign-off run on the placed DEF passed (lock, sdc,
constrained, exceptions). The placed netlist is equivalent to the RTL with
the scan enable held low.

The first stitch left the scan input of 142 flops open: flops that follow
another through its only load were linked but not wired. The early run named
them ("142 scan pins have no driver yet"), and the stitch now wires them.

Not checked
-----------

Clock tree, routing, hold, IR drop, DRC and LVS are not built yet. The timing
views are from the placed partition with ideal clocks.
