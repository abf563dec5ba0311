First synthesis and the choice of CARRIERS
==========================================

Both levels were synthesized at full size at the slow corner with a 7.692 ns
clock, and the partition was also synthesized once with ``CARRIERS`` = 1 from
a copy of its top under ``build/``. Logic cells are counted without buffers,
tie cells, SRAMs and pads, from each run's ``synth_stat.txt``.

==========================  ============  ==============  ============
level                       all cells     buffers, ties   logic cells
==========================  ============  ==============  ============
``modulator``, 2 carriers   17,535        560             16,973
``modulator``, 1 carrier    8,882         261             8,620
``harz_tsp`` (top only)     17,118        876             16,153
==========================  ============  ==============  ============

Synthesis reports 358,111 um2 for the partition and 1,668,721 um2 for
the top, SRAMs and pads included, and a worst slack of -1.18 ns and
-0.43 ns with ideal clocks and fan-out wire estimates, before any repair.
Those are the figures in ``runs/runs.csv``.

The chip then holds 4 x 17,535 + 17,118 = 87,258 cells with two carriers a
partition, or 52,646 with one. The specification's size is about 116,000
cells and 13 SRAMs. Two carriers come nearer in cells, give the 13 SRAMs
(eight burst SRAMs, four hop lists and the context RAM), and stay far below
each level's ceiling in the limits (72,000 for the partition, 60,000 for the
top). ``CARRIERS`` stays at 2.

The count is 25% below the plan's 116,000. The plan's 11,500 cells a lane
assumed parallel datapaths; the lanes here share one multiplier in the pulse
shaper over its 30-cycle sample and one adder between I and Q in every CIC
stage, as the architecture allows at 65 MS/s. The outlines follow the real
count: the partition is 937.44 x 740.88 um in place of the planned
1150 x 900 um, and the spine and die follow from it.

Not checked
-----------

The top was counted only with ``CARRIERS`` = 2 partitions, which it holds as
macros, so its own count does not depend on the setting.
