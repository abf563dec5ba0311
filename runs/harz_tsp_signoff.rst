Chip top: sign-off of the routed top
====================================

The routed top (``build/harz_tsp/final.def``) and its GDS with seal ring and
fill (``final.gds``) went through the whole sign-off, with the partition
as a black box whose own run had passed on the same GDS and RTL. The runs
used their own out folders, ``build/signoff/harz_tsp.tl`` for timing and
layout and ``build/signoff/harz_tsp.full`` for the whole run.

Causes and fixes
----------------

The first timing and layout run could not read the DEF: sign-off loads the
pad LEF only for early runs, and the pad ring is laid out on the kit's own
pad LEF, not on the flow platform's copy, whose filler cells carry the
obstructions of a whole pad (80 um on Metal3 to TopMetal1 for a 1 um
filler). The configuration now names the kit's pad LEF under ``[platform]``.
The same run failed the top layer: the bond pads had put every signal port
on TopMetal2. The pad script now moves the signal ports to TopMetal1 of
their bond pads::

   fail top_layer: 58 nets above TopMetal1: bst_clk on TopMetal2 at 105.000 1006.000 um, ...

It also failed port skew in shift, and power, IR drop and parasitics, which
could not read a netlist where the trunk's nets and buffers shared their
names; the clock tree record covers both. The first whole run then failed the GDS (mirrored partitions out of
place, fill off grid and too close; see the GDS record) and the equivalence
of the partitions' scan inputs::

   fail macros: 12 of 1250 macro inputs differ from the RTL: u_mod3/scan_in[0], ...
   note: 12 registers of the final netlist have no partner: scan_lockup_0_2, ...

The stitching had put the top's own segment first in each chain and a
lockup latch in front of every partition. The partitions now come first, fed
straight from the scan input and from one another as the RTL joins them,
and the top's segment follows behind one lockup latch. The partitions share
one clock branch, so they need no latch between them.

The next whole run passed all but two output pins of ``u_hop_ram0`` (75 fF
against 64 fF once extracted), so the functional repair now runs limit
repair on the extracted wires too, a tenth inside the limits.

Results
-------

===============================  =================  =================
figure                           first whole run    last run
===============================  =================  =================
checks passed                    27                 30 of 31
setup slack, slow / typ / fast   0.335 / 1.28 /     0.802 / 1.78 /
(ns)                             1.88               2.16
hold slack, slow / typ / fast    0.364 / 0.216 /    0.365 / 0.202 /
(ns)                             0.121              0.092
port skew (ns)                   1.233              1.197
clock pin slew, typical (ps)     73                 73
router violations                0                  0
DRC markers counted              71,928 (fill)      0
IR drop                          0.27%              0.81%
===============================  =================  =================

The last whole run (26 minutes on 8 cores) passed every check but
``record``::

   SIGNOFF FAIL harz_tsp (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Open items
----------

The check ``record`` wants a row for the top in ``runs/signoff.csv``, which
a run with ``--record`` writes; this run was made without it.

Not checked
-----------

The stricter antenna deck of the closing notes, which counts gates behind a
partition's pins, was not run; the flow puts a diode beside every partition
input and every gate that a partition drives. Flat timing across both
levels is not part of this run.
