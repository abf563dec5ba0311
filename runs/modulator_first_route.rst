Modulator partition: first route and clock tree
===============================================

The first routed ``modulator`` took the placed partition (972.96 x 771.12 um)
through the new stages: clock tree, repair at the slow and fast corners,
global route, antenna repair, detailed route and fill. It routed with no
violation and met setup and hold in both modes, but its clock tree was slow
and two of its choices failed the checks that follow.

Cause
-----

The tree builder was given a buffer distance of 160 um and every buffer size
from ``sg13g2_buf_2`` up. It built a tree of 13 levels, mostly ``buf_2``
repeaters, with an insertion delay of 1.6 ns at the slow corner::

   [INFO CTS-0017]     Max level of the clock tree: 13.
   [INFO CTS-0901]  Latency 1607.6 - 1642.3 ps, skew 34.8 ps, largest slew at a register 121.4 ps, wire 42276 um

The SRAM clock pins were first joined to the net one level above the leaves
of their read-data flops. That net's driver lay up to 120 um from the pin at
the middle of the macro's edge, and the pin's slew reached 208.8 ps at the
slow corner once the tree was rebuilt with the spare flops in it.

The spare flops were first placed after the tree with their clock pins tied
low. Timing then named them as unclocked registers, which fails the sign-off
check of the constraints::

   Warning: There are 8 unclocked register/latch pins.
     spare_lane0_dfrbpq_1_0/CLK

Fix
---

The tree is built from ``buf_4``, ``buf_8`` and ``buf_16`` with no buffer
distance, which the tree builder does not need on this kit. It has 4 levels and
377 buffers. Each SRAM clock pin now has a ``buf_4`` of its own beside the
macro, driven from the net two levels above the leaves of its read-data
flops, and the clock stage stops if the SRAM is clocked after any of them.
The spare cells are added before the tree, so that the spare flops are
ordinary sinks of it.

Results
-------

Both runs are on the placed outline. Timing is from extracted parasitics,
setup at the slow corner and hold at the fast corner, in the functional mode.

=================================  ============  ============
figure                             first route   tree rebuilt
=================================  ============  ============
clock latency, slow (ns)           1.61 - 1.64   0.89 - 0.91
clock tree levels / buffers        13 / 424      4 / 377
worst clock network slew (ps)      141.8         127.3
SRAM clock lead on its flops (ns)  0.19          0.26
setup WNS / TNS (ns)               +0.257 / 0    +0.305 / 0
hold WNS (ns)                      +0.093        +0.104
SRAM read setup slack (ns)         not reported  +0.763
global route overflow              0             6 edges
router violations                  0             0
utilization                        57.1%         57.0%
=================================  ============  ============

The worst SRAM read path runs from ``u_sram/A_CLK`` through 6.60 ns of
derated access time into ``rd_data[15]``, with the macro clocked 0.157 ns
ahead of that flop.

Not checked
-----------

Sign-off was not run on these layouts. The outline was still the placed one,
at 57% utilization against the target of 62%, and the global route of the
rebuilt tree left 6 routing cell edges one track over the capacity that the
layer adjustments leave (GRT-9010, all with free tracks). Both are taken up
in the next run.
