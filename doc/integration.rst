=================
Integration notes
=================

Harz-TSP is handed over at two levels: the chip top ``harz_tsp`` with its
80-pad ring, and the hardened partition ``modulator``, which the top places
four times (``u_mod0`` to ``u_mod3``). The ramp-table change is a second
database of the partition (the ECO database), and the chip built over it is
the ECO chip. Revision A0 is the chip over the frozen partition, in all
layers, so its bursts ramp up without the ramp-table change. Revision A1 is
the ECO chip with a metal-only change of the A0 top that adds the register
OUTFMT, so it has the ramp-table change and OUTFMT.
This page tells you what you receive for each of them, what
the partition's ports may take from the top, where the pads are, and how far
each database has been signed off. The design is specified in
``doc/plan.rst`` and its pins and registers in ``doc/interface.rst``.


Hand-off views
==============

``make views`` writes every view into ``build/views/<level>/``, one folder
for each of ``modulator``, ``harz_tsp``, ``modulator_eco``,
``harz_tsp_eco`` and ``harz_tsp_a1``. It builds whatever layout a view needs, copies the views
that the flow already wrote, writes the rest from the routed databases, and
lists every file with its size and SHA-256 checksum in
``build/views/manifest.txt``. If any view of any level is missing, the
manifest names it as missing and ``make views`` fails. The views are never
committed, because each follows from the RTL, the constraints and the
scripts.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - file in ``build/views/<level>/``
     - source
   * - GDS
     - ``<cell>.gds``
     - the routed layout's GDS. The partition's carries its own Metal1 to
       TopMetal1 and device fill. The chip's carries the seal ring, its own
       fill (only TopMetal2 over the partitions) and the partitions' own
       layouts.
   * - LEF
     - ``<cell>.lef``
     - the partition's abstract from ``make views-modulator``. The chip's is
       written from the routed top, with every layer in use blocked over
       the die and the bond pads as pins.
   * - Liberty, slow and fast (the partition's also typical)
     - ``<cell>_slow.lib``, ``<cell>_fast.lib``, ``modulator_typ.lib``
     - timing models written from the routed layout with the SPEF of the
       same corner in this table, one corner in each session, in the
       functional mode. The chip's sign-off reads the partition's.
   * - netlist
     - ``<cell>.v``
     - the routed netlist, with the scan chains stitched and the fill and
       antenna diode cells in place
   * - SPEF, slow, typical and fast
     - ``<cell>_slow.spef``, ``<cell>_typ.spef``, ``<cell>_fast.spef``
     - the sign-off run's extraction (maximum RC at slow, minimum RC at fast)
       when that run read this very layout, and otherwise one extraction
       with the kit's nominal rules for all three corners. The manifest says
       which.
   * - SDC, ``func`` and ``shift``
     - ``<cell>_func.sdc``, ``<cell>_shift.sdc``
     - ``constraints/<level>_<mode>.sdc`` as read on the routed layout,
       written back with every expression resolved and the port budgets'
       reference register named, so that you need none of the project's
       Tcl to read it
   * - pad table (chip only)
     - ``harz_tsp_pads.txt``
     - the 80 bond pads in the order of the table below, with their centres
       in the current layout. The file is written only when the layout's
       pad order matches ``flow/harz_tsp/settings.tcl``.

The ECO chip's views are the chip's, apart from its GDS, which carries the
ECO partition, and its Liberty, which is written with the ECO partition's
timing models. Revision A1 has its own GDS, netlist, SPEF (from its sign-off
run) and SDC, and shares the chip's pad table. Its LEF is the chip's, since
the change keeps every pin and the outline. The partition's Liberty is written from constraints without
their port drivers, because a timing model counts the driving cell into
every arc.

Each model is written in a session that reads one corner's libraries
alone, since a session with several corners can give the fast model the
slow corner's clock-to-output and hide hold misses at the chip. The flow
checks every written set (``views.py corners``): each delay table (clock to
output, combinational, clock tree path), read at the same transition and
load, grows from the fast corner to the slow one. The partition's models
hold 164 tables, 160 of them clock to output, and at ``smp_valid`` they run
from 0.60 ns (fast) through 0.92 ns (typical) to 1.47 ns (slow). A slow
model given the fast model's name fails the check at all 164 tables.

The chip's timing model covers the functional mode only. The timer leaves
out exceptions that name ``-through`` or ``-to`` points when it writes the
model, so the model can be tighter than the chip's own constraints.

The ``area`` of each timing model is the area of its cells (655,014 um2
for the partition), not its outline. Take the outline from the LEF
(937.44 x 740.88 um for the partition, 2690 x 2690 um for the chip).


Partition placements
====================

Every partition pin lies on one edge of the partition, within 110 um of the
end where the clock pin sits, alternating on Metal2 and Metal4. The four
orientations turn that edge toward the spine and bring the four clock pins
to the spine's centre, where the vertical channels meet it. The top
registers that face the partition pins sit there too.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 26 16 20

   * - instance
     - orientation
     - core quadrant
     - pin edge
     - clock pin
     - scan chain
   * - ``u_mod0``
     - R0
     - lower left
     - top edge, facing the spine's lower side
     - right end
     - first, from the ``scan_in`` pads
   * - ``u_mod1``
     - MY
     - lower right
     - top edge, facing the spine's lower side
     - left end
     - after ``u_mod0``
   * - ``u_mod2``
     - MX
     - upper left
     - bottom edge, facing the spine's upper side
     - right end
     - after ``u_mod1``
   * - ``u_mod3``
     - R180
     - upper right
     - bottom edge, facing the spine's upper side
     - left end
     - after ``u_mod2``, into the top's segment through a lockup latch

In the table of port budgets, k is the placement's number, so ``u_mod2``
takes ``ctx_load[2]``.

The partition's GDS carries its own Metal1 to TopMetal1 and device fill, as
shapes of the ``modulator`` cell, with the metal fill at least 4 um inside
the outline. The abstract blocks Metal1 to TopMetal1 over the whole
partition, apart from a 2 um band along the pin zone on Metal2 and Metal4,
so that no wire of yours runs over it where neither extraction would see
the other's metal. Keep your own fill on those layers out of the outline,
and bring no wire more than 2.5 um into it, except onto a pin. Only your
TopMetal2, with its TopVia2 down to the partition's TopMetal1 supply pins,
lies over the partition. The chip keeps to all of this.


Port budgets
============

The partition registers every input at its pin and drives every output from
a flip-flop. Its constraints give each port 70% of the period outside the
partition and keep 30% inside (2.308 ns of the 7.692 ns functional period,
15 ns of the 50 ns shift period). Budgets count from the mean clock arrival
at the partition's registers, and the minimum outside delay is 0 ns on
every port. The same budgets hold in all four placements, because the
placements mirror each other about the spine's centre. Of the 5.384 ns
outside, the plan gives 3.08 ns to the route between the partition pin and
the top's register and the rest to that register's own side.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 11 9 11 13 28

   * - port
     - dir
     - bits
     - outside, func (ns)
     - of the period
     - outside, shift (ns)
     - from the clock-pin end (um)
     - top logic in placement k
   * - ``clk``
     - in
     - 1
     - clock
     -
     - clock
     - 1.44
     - partition branch of the ``core_clk`` tree
   * - ``rst_n``
     - in
     - 1
     - 5.384
     - 70%
     - 35
     - 1.92
     - core reset synchronizer in ``u_clock_reset``
   * - ``ctx_load``
     - in
     - 1
     - 5.384
     - 70%
     - 35
     - 2.88
     - ``u_ctx_broadcast``, ``ctx_load[k]``, one register for each placement
   * - ``ctx_slot``
     - in
     - 4
     - 5.384
     - 70%
     - 35
     - 3.84 to 6.24
     - ``u_ctx_broadcast``, shared by all four
   * - ``ctx_valid``
     - in
     - 1
     - 5.384
     - 70%
     - 35
     - 7.20
     - ``u_ctx_broadcast``, ``ctx_valid[k]``
   * - ``ctx_carrier``
     - in
     - 1
     - 5.384
     - 70%
     - 35
     - 8.16
     - ``u_ctx_broadcast``, shared
   * - ``ctx_data``
     - in
     - 48
     - 5.384
     - 70%
     - 35
     - 8.64 to 48.00
     - ``u_ctx_broadcast``, shared
   * - ``bw_valid``
     - in
     - 1
     - 5.384
     - 70%
     - 35
     - 48.96
     - ``u_burst_writer``, ``bw_valid[k]``
   * - ``bw_carrier``
     - in
     - 1
     - 5.384
     - 70%
     - 35
     - 49.92
     - ``u_burst_writer``, shared
   * - ``bw_addr``
     - in
     - 9
     - 5.384
     - 70%
     - 35
     - 50.40 to 57.12
     - ``u_burst_writer``, shared
   * - ``bw_data``
     - in
     - 16
     - 5.384
     - 70%
     - 35
     - 58.08 to 70.56
     - ``u_burst_writer``, shared
   * - ``smp_valid``
     - out
     - 1
     - 5.384
     - 70%
     - 35
     - 71.52
     - ``u_wideband_sum_i`` and ``u_wideband_sum_q`` in placement 0 only.
       The four partitions run in step, so the top reads ``smp_valid`` of
       ``u_mod0`` and leaves the other three pins unloaded.
   * - ``smp_i``
     - out
     - 18
     - 5.384
     - 70%
     - 35
     - 72.48 to 86.40
     - ``u_wideband_sum_i``, input k
   * - ``smp_q``
     - out
     - 18
     - 5.384
     - 70%
     - 35
     - 87.36 to 101.76
     - ``u_wideband_sum_q``, input k
   * - ``test_mode``
     - in
     - 1
     - held at 0
     -
     - held at 1
     - 102.72
     - ``test_mode`` pad. No cell in the partition reads it.
   * - ``scan_en``
     - in
     - 1
     - held at 0
     -
     - 35
     - 103.20
     - ``scan_en`` pad through its buffer tree
   * - ``scan_in``
     - in
     - 3
     - 5.384
     - 70%
     - 35
     - 104.16 to 106.08
     - the ``scan_in`` pads for ``u_mod0``, ``scan_out`` of the placement
       before it otherwise
   * - ``scan_out``
     - out
     - 3
     - 5.384
     - 70%
     - 35
     - 106.56 to 108.48
     - ``scan_in`` of the next placement, the top's lockup latch after
       ``u_mod3``

Distances run along the pin edge from the end that holds the clock pin.
Where one partition's ``scan_out`` feeds the next one's ``scan_in``, both
sides keep their own 30%, so the route between them must fit in the 40%
that is left (3.08 ns, or 20 ns in shift). The partition's Liberty gives
its clock-tree delay (``min_clock_tree_path`` and ``max_clock_tree_path``),
and you balance the top's registers at the partition pins to it.

The partition's supply pins are on TopMetal1. The top joins them from its
TopMetal2 straps through TopVia2.

The budgets are the same in every placement, but the routes at the top
are not. The table gives the worst slack of every partition port in each
placement, in functional and shift mode at both corners, from the flat
timing of both levels (``make check-flat``) in the release run.
``make port-budgets`` writes it (``flow/checks/port_budgets.py``) from
that run's reports. A port marked open has nothing connected on the top
side (``smp_valid`` in placements 1 to 3), and a figure given as none has
no timed path: ``scan_en`` is a constant in functional mode, and the
removal of ``rst_n`` is not timed in shift, as the shift constraints
explain. In functional mode the smallest setup margin is at the scan inputs
of ``u_mod0``, which the ``scan_in`` pads drive (1.077 ns at the slow
corner), and the smallest hold margin is at ``u_mod3/smp_q[8]`` (0.213 ns
at the fast corner).

.. list-table:: Worst slack (ns) at the partition ports, flat timing of both levels
   :header-rows: 1
   :widths: 10 12 6 9 9 9 9 9 9 9 9

   * - placement
     - port
     - dir
     - func setup, slow
     - func hold, slow
     - func setup, fast
     - func hold, fast
     - shift setup, slow
     - shift hold, slow
     - shift setup, fast
     - shift hold, fast
   * - ``u_mod0``
     - ``bw_addr``
     - in
     - 4.233
     - 1.822
     - 6.344
     - 0.580
     - 46.541
     - 1.821
     - 48.652
     - 0.580
   * - ``u_mod0``
     - ``bw_carrier``
     - in
     - 4.147
     - 2.331
     - 6.323
     - 0.743
     - 46.455
     - 2.331
     - 48.631
     - 0.743
   * - ``u_mod0``
     - ``bw_data``
     - in
     - 3.262
     - 1.877
     - 6.032
     - 0.597
     - 45.570
     - 1.877
     - 48.340
     - 0.597
   * - ``u_mod0``
     - ``bw_valid``
     - in
     - 5.299
     - 1.430
     - 6.743
     - 0.410
     - 47.607
     - 1.430
     - 49.051
     - 0.410
   * - ``u_mod0``
     - ``ctx_carrier``
     - in
     - 5.267
     - 1.512
     - 6.653
     - 0.517
     - 47.575
     - 1.512
     - 48.961
     - 0.517
   * - ``u_mod0``
     - ``ctx_data``
     - in
     - 4.737
     - 1.579
     - 6.518
     - 0.534
     - 47.045
     - 1.578
     - 48.826
     - 0.534
   * - ``u_mod0``
     - ``ctx_load``
     - in
     - 5.700
     - 1.182
     - 6.808
     - 0.397
     - 48.008
     - 1.182
     - 49.116
     - 0.397
   * - ``u_mod0``
     - ``ctx_slot``
     - in
     - 4.681
     - 1.682
     - 6.498
     - 0.534
     - 46.989
     - 1.682
     - 48.806
     - 0.534
   * - ``u_mod0``
     - ``ctx_valid``
     - in
     - 5.825
     - 1.069
     - 6.848
     - 0.361
     - 48.133
     - 1.068
     - 49.156
     - 0.361
   * - ``u_mod0``
     - ``rst_n``
     - in
     - 3.006
     - 2.846
     - 5.691
     - 1.079
     - 3.936
     - none
     - 7.099
     - none
   * - ``u_mod0``
     - ``scan_en``
     - in
     - none
     - none
     - none
     - none
     - 19.432
     - 5.124
     - 25.421
     - 1.857
   * - ``u_mod0``
     - ``scan_in``
     - in
     - 1.077
     - 1.363
     - 2.790
     - 0.340
     - 26.462
     - 1.363
     - 28.175
     - 0.340
   * - ``u_mod0``
     - ``scan_out``
     - out
     - 4.034
     - 1.783
     - 6.251
     - 0.581
     - 46.342
     - 1.783
     - 48.559
     - 0.581
   * - ``u_mod0``
     - ``smp_i``
     - out
     - 5.819
     - 0.759
     - 6.846
     - 0.273
     - 48.127
     - 0.759
     - 49.154
     - 0.273
   * - ``u_mod0``
     - ``smp_q``
     - out
     - 5.909
     - 0.677
     - 6.872
     - 0.249
     - 48.217
     - 0.677
     - 49.180
     - 0.249
   * - ``u_mod0``
     - ``smp_valid``
     - out
     - 5.880
     - 0.969
     - 6.872
     - 0.325
     - 48.188
     - 0.969
     - 49.180
     - 0.325
   * - ``u_mod1``
     - ``bw_addr``
     - in
     - 4.228
     - 1.825
     - 6.340
     - 0.582
     - 46.536
     - 1.824
     - 48.648
     - 0.582
   * - ``u_mod1``
     - ``bw_carrier``
     - in
     - 4.142
     - 2.337
     - 6.318
     - 0.747
     - 46.450
     - 2.337
     - 48.626
     - 0.747
   * - ``u_mod1``
     - ``bw_data``
     - in
     - 3.258
     - 1.882
     - 6.028
     - 0.601
     - 45.566
     - 1.882
     - 48.336
     - 0.601
   * - ``u_mod1``
     - ``bw_valid``
     - in
     - 4.916
     - 1.723
     - 6.581
     - 0.539
     - 47.224
     - 1.723
     - 48.889
     - 0.539
   * - ``u_mod1``
     - ``ctx_carrier``
     - in
     - 5.269
     - 1.511
     - 6.654
     - 0.516
     - 47.577
     - 1.511
     - 48.962
     - 0.516
   * - ``u_mod1``
     - ``ctx_data``
     - in
     - 4.741
     - 1.577
     - 6.524
     - 0.532
     - 47.049
     - 1.577
     - 48.832
     - 0.532
   * - ``u_mod1``
     - ``ctx_load``
     - in
     - 5.899
     - 1.002
     - 6.878
     - 0.334
     - 48.207
     - 1.002
     - 49.186
     - 0.334
   * - ``u_mod1``
     - ``ctx_slot``
     - in
     - 4.683
     - 1.680
     - 6.500
     - 0.532
     - 46.991
     - 1.680
     - 48.808
     - 0.532
   * - ``u_mod1``
     - ``ctx_valid``
     - in
     - 5.857
     - 1.040
     - 6.859
     - 0.351
     - 48.165
     - 1.039
     - 49.167
     - 0.351
   * - ``u_mod1``
     - ``rst_n``
     - in
     - 3.007
     - 2.845
     - 5.692
     - 1.078
     - 3.937
     - none
     - 7.100
     - none
   * - ``u_mod1``
     - ``scan_en``
     - in
     - none
     - none
     - none
     - none
     - 24.540
     - 0.488
     - 27.385
     - 0.045
   * - ``u_mod1``
     - ``scan_in``
     - in
     - 4.034
     - 1.783
     - 6.251
     - 0.581
     - 46.342
     - 1.783
     - 48.559
     - 0.581
   * - ``u_mod1``
     - ``scan_out``
     - out
     - 3.928
     - 1.908
     - 6.220
     - 0.617
     - 46.236
     - 1.908
     - 48.528
     - 0.617
   * - ``u_mod1``
     - ``smp_i``
     - out
     - 5.835
     - 0.799
     - 6.853
     - 0.279
     - 48.143
     - 0.799
     - 49.160
     - 0.279
   * - ``u_mod1``
     - ``smp_q``
     - out
     - 5.880
     - 0.751
     - 6.872
     - 0.265
     - 48.188
     - 0.751
     - 49.180
     - 0.265
   * - ``u_mod1``
     - ``smp_valid``
     - out
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``u_mod2``
     - ``bw_addr``
     - in
     - 3.897
     - 2.031
     - 6.247
     - 0.647
     - 46.205
     - 2.031
     - 48.555
     - 0.647
   * - ``u_mod2``
     - ``bw_carrier``
     - in
     - 4.177
     - 2.303
     - 6.339
     - 0.727
     - 46.485
     - 2.303
     - 48.647
     - 0.727
   * - ``u_mod2``
     - ``bw_data``
     - in
     - 3.887
     - 1.805
     - 6.249
     - 0.567
     - 46.195
     - 1.805
     - 48.557
     - 0.567
   * - ``u_mod2``
     - ``bw_valid``
     - in
     - 5.541
     - 1.221
     - 6.794
     - 0.368
     - 47.849
     - 1.221
     - 49.102
     - 0.368
   * - ``u_mod2``
     - ``ctx_carrier``
     - in
     - 5.918
     - 0.981
     - 6.874
     - 0.335
     - 48.226
     - 0.981
     - 49.182
     - 0.335
   * - ``u_mod2``
     - ``ctx_data``
     - in
     - 5.459
     - 0.921
     - 6.762
     - 0.316
     - 47.767
     - 0.921
     - 49.070
     - 0.316
   * - ``u_mod2``
     - ``ctx_load``
     - in
     - 6.194
     - 0.732
     - 6.973
     - 0.243
     - 48.502
     - 0.732
     - 49.281
     - 0.243
   * - ``u_mod2``
     - ``ctx_slot``
     - in
     - 5.242
     - 1.193
     - 6.692
     - 0.364
     - 47.550
     - 1.193
     - 49.000
     - 0.364
   * - ``u_mod2``
     - ``ctx_valid``
     - in
     - 6.097
     - 0.820
     - 6.934
     - 0.280
     - 48.405
     - 0.820
     - 49.242
     - 0.280
   * - ``u_mod2``
     - ``rst_n``
     - in
     - 3.459
     - 2.432
     - 5.870
     - 0.915
     - 4.323
     - none
     - 7.247
     - none
   * - ``u_mod2``
     - ``scan_en``
     - in
     - none
     - none
     - none
     - none
     - 19.347
     - 5.128
     - 25.282
     - 1.959
   * - ``u_mod2``
     - ``scan_in``
     - in
     - 3.928
     - 1.908
     - 6.220
     - 0.617
     - 46.236
     - 1.908
     - 48.528
     - 0.617
   * - ``u_mod2``
     - ``scan_out``
     - out
     - 4.062
     - 1.766
     - 6.260
     - 0.576
     - 46.370
     - 1.766
     - 48.568
     - 0.576
   * - ``u_mod2``
     - ``smp_i``
     - out
     - 6.135
     - 0.656
     - 6.929
     - 0.236
     - 48.443
     - 0.656
     - 49.237
     - 0.236
   * - ``u_mod2``
     - ``smp_q``
     - out
     - 6.188
     - 0.623
     - 6.946
     - 0.226
     - 48.496
     - 0.623
     - 49.254
     - 0.226
   * - ``u_mod2``
     - ``smp_valid``
     - out
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``u_mod3``
     - ``bw_addr``
     - in
     - 3.890
     - 2.035
     - 6.241
     - 0.650
     - 46.198
     - 2.035
     - 48.549
     - 0.650
   * - ``u_mod3``
     - ``bw_carrier``
     - in
     - 4.173
     - 2.307
     - 6.335
     - 0.730
     - 46.481
     - 2.307
     - 48.643
     - 0.730
   * - ``u_mod3``
     - ``bw_data``
     - in
     - 3.880
     - 1.812
     - 6.244
     - 0.572
     - 46.188
     - 1.812
     - 48.552
     - 0.572
   * - ``u_mod3``
     - ``bw_valid``
     - in
     - 4.584
     - 1.986
     - 6.482
     - 0.616
     - 46.892
     - 1.986
     - 48.790
     - 0.616
   * - ``u_mod3``
     - ``ctx_carrier``
     - in
     - 5.918
     - 0.981
     - 6.874
     - 0.335
     - 48.226
     - 0.981
     - 49.182
     - 0.335
   * - ``u_mod3``
     - ``ctx_data``
     - in
     - 5.462
     - 0.920
     - 6.765
     - 0.316
     - 47.770
     - 0.920
     - 49.073
     - 0.316
   * - ``u_mod3``
     - ``ctx_load``
     - in
     - 6.092
     - 0.825
     - 6.934
     - 0.280
     - 48.400
     - 0.825
     - 49.242
     - 0.280
   * - ``u_mod3``
     - ``ctx_slot``
     - in
     - 5.242
     - 1.193
     - 6.692
     - 0.364
     - 47.550
     - 1.193
     - 49.000
     - 0.364
   * - ``u_mod3``
     - ``ctx_valid``
     - in
     - 6.183
     - 0.736
     - 6.962
     - 0.251
     - 48.491
     - 0.736
     - 49.270
     - 0.251
   * - ``u_mod3``
     - ``rst_n``
     - in
     - 2.682
     - 3.136
     - 5.554
     - 1.201
     - 3.627
     - none
     - 6.964
     - none
   * - ``u_mod3``
     - ``scan_en``
     - in
     - none
     - none
     - none
     - none
     - 20.498
     - 4.050
     - 25.743
     - 1.516
   * - ``u_mod3``
     - ``scan_in``
     - in
     - 4.062
     - 1.766
     - 6.260
     - 0.576
     - 46.370
     - 1.766
     - 48.568
     - 0.576
   * - ``u_mod3``
     - ``scan_out``
     - out
     - 2.389
     - 1.465
     - 3.595
     - 0.491
     - 23.543
     - 1.465
     - 24.749
     - 0.491
   * - ``u_mod3``
     - ``smp_i``
     - out
     - 6.225
     - 0.578
     - 6.965
     - 0.222
     - 48.533
     - 0.578
     - 49.273
     - 0.222
   * - ``u_mod3``
     - ``smp_q``
     - out
     - 6.251
     - 0.558
     - 6.963
     - 0.213
     - 48.559
     - 0.558
     - 49.271
     - 0.213
   * - ``u_mod3``
     - ``smp_valid``
     - out
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open


Pads and package
================

The die has 80 pads, 20 a side. They are numbered counterclockwise, seen
from above, starting from ``core_clk`` at the left end of the bottom side.
Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every
signal pad switches at IOVDD (3.3 V) on the package side and at VDD (1.2 V)
on the core side. There are six core supply pairs and five I/O supply
pairs. The order and sides are fixed, but the positions follow the chip's
floorplan. Take them from ``build/views/harz_tsp/harz_tsp_pads.txt``, which
``make views`` writes from the layout.

Every output pad drives the board's 10 pF. The kit's Liberty gives
``sg13g2_IOPadOut16mA`` a ``max_capacitance`` of 2.095 pF at the slow
corner, 4.213 pF at the typical and 6.496 pF at the fast one, so the
board's load lies beyond it at every corner. The pad's delay tables reach
15 pF, and sign-off times the pins with them. Sign-off's electrical check
excepts the pads' output pins with that reason (``signoff/harz_tsp.toml``).

``make check-pads`` checks those tables with ngspice. It simulates the kit's
SPICE netlist of the pad with the kit's models at the slow, typical and
fast corners of the three pad Liberty files, driven with the input slew
that the routed netlist shows at each pad and loaded with a lumped 10 pF.
The plan gives no package parasitics, so none is simulated. At 2.1 pF the
simulation must lie within 15% of the tables, and it lies 5% to 12% below
them at every corner. At 10 pF the simulated delays are 5% to 9% shorter
than the tables. The check then times the output pins of the chip and of
revision A1 at the slow and fast corners with each pad's simulated delays
and with the tables, and every budget holds with both: the DAC window in
both output formats, ``spi_miso`` and the scan outputs in shift. The DAC
window changes by 0.03 ns at most, because ``dac_clk`` leaves through the
same pad type. The largest change is 0.33 ns less hold at ``spi_miso`` in
the functional mode at the slow corner, with 32.5 ns left. The scan outputs
lose 0.32 ns of hold in shift at the slow corner, with 6.9 ns left. The run
is recorded in ``runs/harz_tsp_pads_spice.rst``.

``make check-pads`` also gives the supply currents for the package design.
Every 10 pF simulation measures the peak current drawn from IOVDD while
the output rises and the peak current sunk into IOVSS while it falls. One
output pad draws 22.8 mA and sinks 23.3 mA at the fast corner, with 10% to
90% times of 1.67 ns rising and 1.57 ns falling. The table below sums
these peaks for the case in which every output of a side switches the
same way on one edge. That happens on the DAC sides, because the data
registers load on the core edge at which ``dac_clk`` falls. Each output is
counted with the nearest IOVDD and IOVSS pair on its own side, named here
by pad numbers (IOVDD/IOVSS). ``dac_clk`` is counted in both sums of the
bottom side. The fast corner is the worst, and the slow and typical
corners are given in ``runs/harz_tsp_pads_spice.rst``.

.. list-table:: Peak I/O supply current at the fast corner, all outputs of a side on one edge
   :header-rows: 1
   :widths: 12 14 30 18 18

   * - side
     - pair
     - outputs
     - IOVDD rising (mA)
     - IOVSS falling (mA)
   * - bottom
     - 10/12
     - 17 (``dac_q``, ``dac_clk``)
     - 388
     - 396
   * - right
     - 31/32
     - 16 (``dac_i``)
     - 366
     - 373
   * - top
     - 42/41
     - 3 (``scan_out``)
     - 69
     - 70
   * - top
     - 58/57
     - 1 (``spi_miso``)
     - 23
     - 23
   * - top
     - both
     - 4
     - 91
     - 93
   * - left
     - 78/77
     - none
     - 0
     - 0

The sums add the peaks of different pads as if they fell at the same
instant, so they bound the current of the side. The supplies are ideal
sources at the die pads. Simultaneous switching noise (ground bounce in
the package inductance) is not simulated, because the plan gives no
package model. The DAC window is therefore judged at the die pads
with ideal supplies. You must check the bounce with your own package
model and these currents.

To simulate at all in ngspice 45, the check drops the soft breakdown
(NBV) from the kit's antenna diode model ``darea`` in a run-time copy of
the diode library. Your own pad simulations in ngspice will need the same
or another remedy.

======  ======  ===============  ===========  =========  ==========
number  side    name             kind         direction  supply
======  ======  ===============  ===========  =========  ==========
1       bottom  ``core_clk``     signal in    in         IOVDD, VDD
2       bottom  ``dac_q[15]``    signal out   out        IOVDD, VDD
3       bottom  ``dac_q[14]``    signal out   out        IOVDD, VDD
4       bottom  ``dac_q[13]``    signal out   out        IOVDD, VDD
5       bottom  ``dac_q[12]``    signal out   out        IOVDD, VDD
6       bottom  ``dac_q[11]``    signal out   out        IOVDD, VDD
7       bottom  ``dac_q[10]``    signal out   out        IOVDD, VDD
8       bottom  ``dac_q[9]``     signal out   out        IOVDD, VDD
9       bottom  ``dac_q[8]``     signal out   out        IOVDD, VDD
10      bottom  ``iovdd``        I/O supply   power      IOVDD
11      bottom  ``dac_clk``      signal out   out        IOVDD, VDD
12      bottom  ``iovss``        I/O supply   ground     IOVSS
13      bottom  ``dac_q[7]``     signal out   out        IOVDD, VDD
14      bottom  ``dac_q[6]``     signal out   out        IOVDD, VDD
15      bottom  ``dac_q[5]``     signal out   out        IOVDD, VDD
16      bottom  ``dac_q[4]``     signal out   out        IOVDD, VDD
17      bottom  ``dac_q[3]``     signal out   out        IOVDD, VDD
18      bottom  ``dac_q[2]``     signal out   out        IOVDD, VDD
19      bottom  ``dac_q[1]``     signal out   out        IOVDD, VDD
20      bottom  ``dac_q[0]``     signal out   out        IOVDD, VDD
21      right   ``dac_i[15]``    signal out   out        IOVDD, VDD
22      right   ``dac_i[14]``    signal out   out        IOVDD, VDD
23      right   ``dac_i[13]``    signal out   out        IOVDD, VDD
24      right   ``dac_i[12]``    signal out   out        IOVDD, VDD
25      right   ``dac_i[11]``    signal out   out        IOVDD, VDD
26      right   ``dac_i[10]``    signal out   out        IOVDD, VDD
27      right   ``dac_i[9]``     signal out   out        IOVDD, VDD
28      right   ``dac_i[8]``     signal out   out        IOVDD, VDD
29      right   ``vdd``          core supply  power      VDD
30      right   ``vss``          core supply  ground     VSS
31      right   ``iovdd``        I/O supply   power      IOVDD
32      right   ``iovss``        I/O supply   ground     IOVSS
33      right   ``dac_i[7]``     signal out   out        IOVDD, VDD
34      right   ``dac_i[6]``     signal out   out        IOVDD, VDD
35      right   ``dac_i[5]``     signal out   out        IOVDD, VDD
36      right   ``dac_i[4]``     signal out   out        IOVDD, VDD
37      right   ``dac_i[3]``     signal out   out        IOVDD, VDD
38      right   ``dac_i[2]``     signal out   out        IOVDD, VDD
39      right   ``dac_i[1]``     signal out   out        IOVDD, VDD
40      right   ``dac_i[0]``     signal out   out        IOVDD, VDD
41      top     ``iovss``        I/O supply   ground     IOVSS
42      top     ``iovdd``        I/O supply   power      IOVDD
43      top     ``vss``          core supply  ground     VSS
44      top     ``vdd``          core supply  power      VDD
45      top     ``scan_out[0]``  signal out   out        IOVDD, VDD
46      top     ``scan_out[1]``  signal out   out        IOVDD, VDD
47      top     ``scan_out[2]``  signal out   out        IOVDD, VDD
48      top     ``scan_in[0]``   signal in    in         IOVDD, VDD
49      top     ``scan_in[1]``   signal in    in         IOVDD, VDD
50      top     ``scan_in[2]``   signal in    in         IOVDD, VDD
51      top     ``scan_en``      signal in    in         IOVDD, VDD
52      top     ``test_mode``    signal in    in         IOVDD, VDD
53      top     ``spi_miso``     signal out   out        IOVDD, VDD
54      top     ``spi_mosi``     signal in    in         IOVDD, VDD
55      top     ``spi_cs_n``     signal in    in         IOVDD, VDD
56      top     ``spi_sclk``     signal in    in         IOVDD, VDD
57      top     ``iovss``        I/O supply   ground     IOVSS
58      top     ``iovdd``        I/O supply   power      IOVDD
59      top     ``vss``          core supply  ground     VSS
60      top     ``vdd``          core supply  power      VDD
61      left    ``vss``          core supply  ground     VSS
62      left    ``vdd``          core supply  power      VDD
63      left    ``vss``          core supply  ground     VSS
64      left    ``vdd``          core supply  power      VDD
65      left    ``bst_data[0]``  signal in    in         IOVDD, VDD
66      left    ``bst_data[1]``  signal in    in         IOVDD, VDD
67      left    ``bst_data[2]``  signal in    in         IOVDD, VDD
68      left    ``bst_data[3]``  signal in    in         IOVDD, VDD
69      left    ``bst_data[4]``  signal in    in         IOVDD, VDD
70      left    ``bst_data[5]``  signal in    in         IOVDD, VDD
71      left    ``bst_data[6]``  signal in    in         IOVDD, VDD
72      left    ``bst_data[7]``  signal in    in         IOVDD, VDD
73      left    ``bst_frame``    signal in    in         IOVDD, VDD
74      left    ``bst_valid``    signal in    in         IOVDD, VDD
75      left    ``bst_clk``      signal in    in         IOVDD, VDD
76      left    ``rst_n``        signal in    in         IOVDD, VDD
77      left    ``iovss``        I/O supply   ground     IOVSS
78      left    ``iovdd``        I/O supply   power      IOVDD
79      left    ``vss``          core supply  ground     VSS
80      left    ``vdd``          core supply  power      VDD
======  ======  ===============  ===========  =========  ==========

The DAC outputs are specified into 10 pF, with data valid 3.0 ns before to
1.5 ns after the rising edge of ``dac_clk`` at the pins. The data changes
when ``dac_clk`` falls.


Power and supply currents
=========================

The chip's power on the sign-off workload is given below for each corner
and each supply, for the partition and for the chip at revisions A0 and
A1. VDD feeds the core, the SRAMs, the four partitions and the pads' core
side. IOVDD feeds the pad drivers and the board's load on every output pad,
taken as 10 pF. The currents are the power divided by the corner's supply
voltage, so they are averages over the workload and not peaks. Leakage is
included in every figure and given on its own for the slow corner (125 C).

.. list-table:: Workload power and mean current by supply
   :header-rows: 1
   :widths: 16 22 12 12 12 12 14

   * - level
     - corner
     - VDD (mW)
     - VDD (mA)
     - IOVDD (mW)
     - IOVDD (mA)
     - leakage (uW)
   * - partition, each
     - slow (1.08 V, 125 C)
     - 17.26
     - 16.0
     - 0
     - 0
     - 19.1
   * - partition, each
     - typical (1.20 V, 25 C)
     - 21.02
     - 17.5
     - 0
     - 0
     -
   * - partition, each
     - fast (1.32 V, -40 C)
     - 25.80
     - 19.5
     - 0
     - 0
     -
   * - chip A0
     - slow (1.08 V, 3.0 V, 125 C)
     - 83.6
     - 77.4
     - 52.4
     - 17.5
     - 101.4 VDD, 0.2 IOVDD
   * - chip A0
     - typical (1.20 V, 3.3 V, 25 C)
     - 101.7
     - 84.8
     - 63.7
     - 19.3
     -
   * - chip A0
     - fast (1.32 V, 3.6 V, -40 C)
     - 124.6
     - 94.4
     - 76.4
     - 21.2
     -
   * - chip A1
     - slow (1.08 V, 3.0 V, 125 C)
     - 83.6
     - 77.4
     - 52.3
     - 17.4
     - 101.7 VDD, 0.2 IOVDD
   * - chip A1
     - typical (1.20 V, 3.3 V, 25 C)
     - 101.8
     - 84.8
     - 63.7
     - 19.3
     -
   * - chip A1
     - fast (1.32 V, 3.6 V, -40 C)
     - 124.7
     - 94.5
     - 76.4
     - 21.2
     -

The chip's VDD figures include its four partitions, each counted with the
activity of the partition's own workload run, as sign-off counts them. The
typical figures are sign-off's own (21.02 mW and 165.4 mW). The changed
partition of A1 draws 0.01 mW more than the partition of A0, and the A0
top over the changed partition (``harz_tsp_eco``) draws the same as A1 to
within 0.01 mW (136.0, 165.4 and 201.1 mW).

Of the IOVDD power, the board's 10 pF take 46.4, 56.1 and 66.8 mW at the
three corners, and the pad drivers themselves the rest. The 10 pF figures
scale with your real load at each pin. ``scan_out[0]`` and ``scan_out[2]``
show the last register of their scan chains in functional operation and
toggle with the data, so they take about 2.6 mW at the typical corner into
10 pF. If you leave them unloaded, that power is not drawn.

The activity is that of sign-off's gate-level run of the workload case
(``test=workload``) without cell delays, so glitch power is not included.
``make power-corners`` writes these figures into
``build/checks/power_corners/`` from the sign-off runs, and
``runs/harz_tsp_power_corners.rst`` describes the method.


Clocks
======

Only ``core_clk`` (130 MHz) clocks the core. ``dac_clk`` is divided from it
by two in a flip-flop and forwarded. ``bst_clk`` (26 MHz) and ``spi_sclk``
(20 MHz) are asynchronous to it. In the ``shift`` mode (``test_mode`` and
``scan_en`` high) every register runs on ``core_clk`` at up to 20 MHz, and
each of the three scan chains runs from ``scan_in[k]`` through chain k of
the four partitions and then the top's segment to ``scan_out[k]``.


Sign-off results
================

Each level of each database is signed off on its own with the sign-off
command. The figures below are that command's, from its own extraction with
5% derates. Timing slack is the worst over both modes and
the slow and fast corners.

Signed-off database
-------------------

These figures are those of release 1.6. They come from ``make signoff`` on
commit 461d57f, run from a clean checkout into an empty build folder
(``runs/signoff/``). The earlier releases are 1.5 (commit 1765516, figures
from 7b75bf0), 1.4 (commit 8cdda94, figures from e97e1dd), 1.3 (commit
b21407e, figures from a72ae21), 1.2 (commit 0d61b59, figures from 33192df),
1.1 (commit 8749a24, figures from 2371938) and 1.0 (commit 0b9ee11, figures
from b3cb5e8). Both levels are laid out from synthesis, and the top is
revision A0 with its spare groups. Every configuration was run with the
release bars, and both levels pass them. The chip's mutants check catches
26 of 30 and 19 of 20 with the eleven bench cases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``modulator``
     - ``harz_tsp``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack (ns)
     - 0.408
     - 0.772
   * - hold slack (ns)
     - 0.083
     - 0.100
   * - timed endpoints
     - 18,042
     - 20,635
   * - timing exceptions
     - 3
     - 18
   * - die (um)
     - 937.44 x 740.88
     - 2690 x 2690
   * - cell area (um2)
     - 329,223
     - 353,763, with 5,550 of spare and tie cells
   * - static IR drop
     - 0.029%
     - 0.58%
   * - power on the workload (mW), goal
     - 21.02, at most 22.0
     - 165.4, at most 175.0
   * - clock gates
     - 36
     - 53 and 12 copies, with 4 x 36 in the partitions
   * - output rate in the testbench (MS/s)
     - 65.003
     - 65.003

ECO database
------------

The ECO database is signed off with its own configurations, which hold the
frozen design's limits, a ``[frozen]`` table and the change's own goals.
These figures come from the same ``make signoff`` on commit 461d57f
(``runs/signoff/modulator_eco.txt`` and ``harz_tsp_eco.txt``). The change
is made on the partition database above, and the chip over it is frozen
from the A0 top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``modulator`` (ECO)
     - ``harz_tsp`` over it
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack (ns)
     - 0.306
     - 0.772
   * - hold slack (ns)
     - 0.083
     - 0.100
   * - timed endpoints
     - 18,058
     - 20,635
   * - timing exceptions
     - 3
     - 18
   * - instances touched
     - 61 cells, 4 scan multiplexers and 33 buffers added, 46 spares
       taken, none removed, resized or moved, and 2 gates left without a
       load. Sign-off's ``frozen`` counts 102 added, 4 removed and 284 nets
       rerouted.
     - none; ports, netlist, clock tree, placement, pins, pin order,
       outline and the wires of every layer unchanged
   * - die (um)
     - 937.44 x 740.88
     - 2690 x 2690
   * - power on the workload (mW), goal
     - 21.03, at most 22.0
     - 165.4, at most 175.0

Revision A1 database
--------------------

Revision A1 is signed off with ``signoff/harz_tsp_a1.toml``, which includes
the chip's locked limits, sits over the changed partition and freezes the
database that the ``harz_tsp_eco`` run read. These figures come from its
sign-off with the release bars in that ``make signoff``
(``runs/signoff/harz_tsp_a1.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - ``harz_tsp`` at revision A1
   * - verdict
     - SIGNOFF PASS
   * - setup slack (ns)
     - 0.773
   * - hold slack (ns)
     - 0.100
   * - timed endpoints
     - 20,642
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0; 16 spares taken
   * - nets rerouted (sign-off's ``frozen``)
     - 42, of which 16 are new nets between spares
   * - unchanged
     - ports, clock tree, base layers, pins, pin order, outline, and the
       wires of TopVia2 and TopMetal2
   * - power on the workload (mW), goal
     - 165.4, at most 175.0
   * - mutants caught
     - 26 of 30 and 19 of 20, with twelve bench cases
   * - output rate in the testbench (MS/s)
     - 65.003

Metal fill
----------

Sign-off extracts the routed databases, which do not hold the metal fill
of the GDS. ``make check-fill-timing`` extracts every configuration again
with the fill of the GDS that ships, taken as grounded metal, which gives
each net at least the capacitance of the real, floating fill (the plan's
section Metal fill). It times setup at the slow corner and hold at the
fast corner in both modes, with the chip flat across both levels. It takes
the fill on every net, on data nets alone and on clock nets alone, and
bounds each endpoint near failing with its launching clock moved alone by
the fill. The fill adds 11% to the partition's wire capacitance and 9% to
the top's. Every configuration meets setup and hold with the fill, and no
net of either level loses more than the extractor's rounding of 0.1 fF in
the extraction with grounded fill.

.. list-table:: Worst slack with the fill, the least of its cases (ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - configuration
     - setup, func
     - without fill
     - setup, shift
     - without fill
     - hold
     - without fill
   * - ``modulator``
     - 0.195
     - 0.408
     - 10.568
     - 10.829
     - 0.054
     - 0.083
   * - ``modulator_eco``
     - 0.197
     - 0.306
     - 10.553
     - 10.828
     - 0.055
     - 0.083
   * - ``harz_tsp``, flat
     - 0.170
     - 0.452
     - 2.134
     - 2.728
     - 0.007
     - 0.045
   * - ``harz_tsp_eco``, flat
     - 0.173
     - 0.453
     - 2.134
     - 2.728
     - 0.007
     - 0.044
   * - ``harz_tsp_a1``, flat
     - 0.173
     - 0.453
     - 2.136
     - 2.729
     - 0.007
     - 0.044

The chip's least setup with the fill is a bound at
``u_mod2/g_lane[1].u_lane.u_nco.part_a_low[23]``, which moves the
launching clock alone by its fill delay and counts a shared trunk whole.
Its least hold with the fill is at a scan enable pin of a partition's scan
flip-flop in shift, at the fast corner. If you extract the layouts
yourself, extract them with the fill, or keep these margins in mind. The
reports of each configuration are in ``runs/fill_timing/``, and
``runs/harz_tsp_fill_timing.rst`` tells how they were made.

Ramp-table change
=================

The ramp-table change is made on the signed-off partition database, so
every placement of the partition (``u_mod0`` to ``u_mod3``) takes the same
ECO database. The chip top is not laid out again: its netlist, placement,
routing and seal ring stay, and only the partition's views and GDS change
under it. The source changes are patches in ``eco/`` (see
``eco/README.rst``), which make applies to a copy in ``build/eco/src``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - what it does
   * - ``eco-modulator``
     - Synthesizes the patched partition RTL with the frozen script and
       settings, finds the registers whose inputs differ from the signed-off
       netlist, patches a copy of ``build/modulator/final.odb`` (spares
       first, then new cells beside each ramp shaper and fanout buffers
       along the nets that they drive, every start cell held
       in place and a gate that the change leaves without a load kept
       where it is), routes the touched nets, fills and streams the GDS. The
       results are ``build/eco/modulator/final.{odb,def,v,gds}`` and the
       report of instances touched, ``reports/eco_touched.txt``.
   * - ``views-modulator-eco``
     - The ECO partition's LEF and its Liberty at each corner, in
       ``build/eco/modulator/views/``
   * - ``equiv-modulator-eco``
     - Proves the ECO netlist equal to the patched RTL.
   * - ``gds-harz_tsp-eco``
     - The chip GDS with the ECO partition under the signed-off top,
       ``build/eco/harz_tsp/final.gds``
   * - ``signoff-eco``
     - Signs off ``signoff/modulator_eco.toml`` and then
       ``signoff/harz_tsp_eco.toml``, into ``build/eco/signoff/``
   * - ``check-flat-eco``
     - Flat timing of both levels with the ECO partition in all four
       places, on the ECO sign-off's netlists and parasitics
   * - ``check-scan-eco``, ``check-xprop-eco``
     - Scan shift through every chain and the four-state run of the chip
       with the ECO partition in all four places
   * - ``check-sram-reset-eco``
     - The SRAM reset check on the ECO partition's synthesized and routed
       netlists

In each lane, the inputs of ``ramp_q[8:0]`` change and ``table_change`` and
``prev_burst`` are new registers. Each ``ramp_q`` input keeps its
signed-off logic behind a multiplexer, whose other input is the
RAMP_CHANGE table over ``position[4:0]``. The two new registers load on
``mark_first``, as ``table_mod`` does, and stay on the free clock like it.
They are spare flops of the lane's spare group, renamed. A new multiplexer in front of
each one's D pin, selected by ``scan_en``, makes it a scan cell, and both
are put on the chain just ahead of the nearest ramp-shaper scan flop of
their lane that is on the same clock, outside the gated banks (lane 0 on
chain 0, lane 1 on chain 1). Nothing changes at the
partition's pins, and the outline, pin shapes and pin order are the
signed-off ones.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - instances and nets
     - lane 0
     - lane 1
     - total
   * - spares taken (of 30 in each lane)
     - 23
     - 23
     - 46 of 60
   * - cells added by the patch, scan multiplexers included
     - 38
     - 27
     - 65
   * - scan multiplexers among them
     - 2
     - 2
     - 4
   * - buffers added for fanout
     - 15
     - 18
     - 33
   * - cells removed, resized or moved
     - 0
     - 0
     - 0
   * - start cells reconnected
     - 48
     - 77
     - 125
   * - nets added
     - 74
     - 70
     - 144
   * - nets rerouted
     - 66
     - 74
     - 140

The change leaves two gates of lane 0 (``_26925_`` and ``_26926_``)
without a load. They stay in place, because sign-off's frozen placement
holds every start cell where it is, and ``reports/eco_edit.txt`` lists
them as unloaded.

The sign-off's ``frozen`` check gives 102 cells added, 4 removed, 0 resized,
0 moved and 284 nets rerouted. It counts each renamed spare flop as one cell
removed and one added, and each new net as rerouted. The configuration
holds these to its goals (at most 200 added, 8 removed and 500 rerouted,
none resized or moved). The run record is ``runs/modulator_eco.rst``.


Revision A1
===========

Revision A1 adds the register OUTFMT (SPI address 0x08, bit 0 FORMAT),
which selects offset binary or two's complement at ``dac_i`` and
``dac_q``. It is made in metal alone on the chip database over the changed
partition, the one that ``signoff/harz_tsp_eco.toml`` signs off. Spare
cells of the top's spare groups take all of the new logic, so no cell is
added, removed, moved or resized, and the base layers of the chip GDS are
those of the signed-off GDS. The RTL change is the patch
``eco/a1/01_rtl.patch``, applied after the ramp-table patches to a copy in
``build/a1/src``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - what it does
   * - ``eco-a1``
     - Copies the signed-off chip database with its netlist and chain list
       to ``build/a1/harz_tsp/start.*``, finds the decode nets that the
       change reuses, connects the spares, routes the changed nets, runs
       the top's final stage, and writes the chip GDS. It then compares
       the base layers with the signed-off GDS and writes the report of
       instances touched, ``reports/a1_touched.txt``.
   * - ``equiv-a1``
     - Proves the A1 netlist equal to the A1 RTL.
   * - ``signoff-a1``
     - Signs off ``signoff/harz_tsp_a1.toml`` into
       ``build/a1/signoff/harz_tsp``.
   * - ``checks-a1``
     - Flat timing, scan shift, the four-state run, current density, the
       routed floorplan, TopMetal2 spacing and the partition in the chip
       GDS, each also as ``check-*-a1``

The edit finds every net by its function in the signed-off netlist, not by
name. It reuses the register write strobe (``register_write``), the
register access strobe (``host_req`` in the register region), the decode of
``host_addr[7:4]`` at zero and the inverted ``host_addr[1]``. The top
decodes ``host_addr[0]`` without an inverter, so a spare inverter on the
bit's register gives its complement. Each spare is the unused one of its
kind nearest to the logic that it serves.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - spare
     - role
     - function
   * - ``sdfrbpq_1``
     - FORMAT
     - the register, reset with the register file and clocked by the
       free ``core_clk`` tree that it already stood on
   * - ``mux2_1``
     - load
     - holds FORMAT or loads ``host_wdata[0]`` on a write of index 0x08
   * - ``inv_1``
     - address
     - the complement of ``host_addr[0]``
   * - 3 ``nand2_1``, 2 ``nor2_1``
     - write decode
     - ``register_write`` and ``host_addr[7:0]`` at 0x08
   * - ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``inv_1``
     - read-back
     - FORMAT into the D pin of ``access_register_value[0]`` on a register
       access of index 0x08, the old value otherwise
   * - 2 ``buf_4``
     - fanout
     - FORMAT to each output stage, since the flop alone gives both long
       wires a slew over the limit
   * - 2 ``xor2_1``
     - sign
     - ``saturated[15]`` with FORMAT, ahead of the load select of
       ``dac_code[15]`` in ``u_output_stage_i`` and ``u_output_stage_q``

The register joins a scan chain through its own SCD and SCE pins, just
ahead of the nearest chained scan flop on the same clock, and the chain list
``reports/scan_chains.txt`` takes it in that place. The changed nets are
routed again incrementally, and the router cures antennas with metal
bridges alone. The router may also move a few wires of neighbouring nets,
which the report of instances touched lists as rerouted.

The chip GDS is streamed without fill, takes the device fill of the
signed-off GDS as it is, and is filled again on the metals. The fill script
places device and metal fill together and drops device fill where metal
fill crowds it, so a fill of its own would change base layers. A
hierarchical XOR of every layer but Metal1 to TopMetal2 and their vias
(``reports/base_layers.txt``) must find no difference.

Instances touched
-----------------

These come from ``reports/a1_touched.txt`` of the same run, which compares
the A1 database with the signed-off one. No cell was added, removed, moved
or resized. The change takes 16 spares from five groups and reconnects
four pins of existing cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - spare taken
     - cell
     - place (um)
     - role
   * - ``spare_g02_xor2_1_0``
     - ``sg13g2_xor2_1``
     - 793.44, 396.90
     - msb q
   * - ``spare_g14_xor2_1_0``
     - ``sg13g2_xor2_1``
     - 1634.40, 396.90
     - msb i
   * - ``spare_g16_nand2_1_1``
     - ``sg13g2_nand2_1``
     - 1649.76, 1398.60
     - read format n
   * - ``spare_g16_nor2_1_1``
     - ``sg13g2_nor2_1``
     - 1653.60, 1398.60
     - read format
   * - ``spare_g19_a21oi_1_0``
     - ``sg13g2_a21oi_1``
     - 1907.52, 1357.02
     - read merge n
   * - ``spare_g19_buf_4_0``
     - ``sg13g2_buf_4``
     - 1914.72, 1345.68
     - format i
   * - ``spare_g19_inv_1_0``
     - ``sg13g2_inv_1``
     - 1907.04, 1349.46
     - addr0 low
   * - ``spare_g19_mux2_1_0``
     - ``sg13g2_mux2_1``
     - 1925.28, 1357.02
     - format load
   * - ``spare_g19_nand2_1_0``
     - ``sg13g2_nand2_1``
     - 1927.20, 1349.46
     - decode addr3
   * - ``spare_g19_nand2_1_1``
     - ``sg13g2_nand2_1``
     - 1929.12, 1349.46
     - decode addr01
   * - ``spare_g19_nor2_1_0``
     - ``sg13g2_nor2_1``
     - 1931.04, 1349.46
     - decode index8 high
   * - ``spare_g19_nor2_1_1``
     - ``sg13g2_nor2_1``
     - 1936.32, 1349.46
     - decode write
   * - ``spare_g19_sdfrbpq_1_0``
     - ``sg13g2_sdfrbpq_1``
     - 1911.36, 1360.80
     - format register
   * - ``spare_g20_buf_4_0``
     - ``sg13g2_buf_4``
     - 1865.28, 1557.36
     - format q
   * - ``spare_g20_inv_1_0``
     - ``sg13g2_inv_1``
     - 1858.56, 1557.36
     - read merge
   * - ``spare_g20_nand2_1_0``
     - ``sg13g2_nand2_1``
     - 1873.44, 1557.36
     - decode write n

The pins reconnected are ``_28292_/B``, ``remap3440/B``,
``u_ctx_broadcast.slot_delayed[0]$_DFFE_PN0P_/SCD``,
``u_reg_file.access_register_value[0]$_DFFE_PN0P_/D``. The change adds 16
nets between the spares (named ``a1_*``) and routes 26 existing nets again:
the spares' own tie nets, the nets that the new gates now also load, and a
few neighbours that the router moved:

``_00483_``, ``_00484_``, ``_00487_``, ``_00758_``, ``_14492_``,
``net1765``, ``net2273``, ``net2306``, ``net3862``, ``net790``,
``spare_g02_low_2``, ``spare_g14_low_2``, ``spare_g16_low_0``,
``spare_g16_low_1``, ``spare_g19_low_0``, ``spare_g19_low_1``,
``spare_g19_low_2``, ``spare_g19_low_3``, ``spare_g20_low_0``,
``u_output_stage_i.saturated[15]``, ``u_output_stage_q.saturated[15]``,
``u_spi_slave.host_addr[0]``, ``u_spi_slave.host_addr[2]``,
``u_spi_slave.host_addr[3]``, ``u_spi_slave.host_wdata[0]``,
``u_time_base.now_fn[1]``.

Sign-off's ``frozen`` counts these 26 and the 16 new nets, 42 in all, as
rerouted. The new and changed paths are timed by the sign-off run with
FORMAT free, so the DAC output budget at the pins holds in both formats.


Test
====

The chip has three scan chains, from ``scan_in[2:0]`` to ``scan_out[2:0]``,
through the top and all four partitions. Each chain holds lockup latches
where it crosses between clock tree branches, and shifts by one register a
test clock cycle. The clock gates add no lockup latch, because every gated
branch belongs to the tree of the clock that feeds its gate, and in shift
``scan_en`` opens every gate. The ECO database puts the change's two new
registers of each lane on chains 0 and 1, and revision A1 puts the FORMAT
register on chain 1. The spare flip-flops stay off the chains.

=======  =====================  =====================  =====================
chain    shift cycles, A0       over the ECO database  revision A1
=======  =====================  =====================  =====================
0        4,370                  4,378                  4,378
1        4,370                  4,378                  4,379
2        4,364                  4,364                  4,364
=======  =====================  =====================  =====================

With ``test_mode`` at 1 every register runs on ``core_clk``. ``scan_en`` at
1 shifts and at 0 captures. The shift constraints time both at a
``core_clk`` period of 50 ns.

Your test program must keep to three rules that the constraints rely on:

- Mask ``spi_miso`` while ``scan_en`` is 1. The MISO register is a scan
  flip-flop that launches on the falling edge, so during shift the pin shows
  chain contents half a period before the tester's strobe, and its pad
  (about 5 ns into 10 pF) does not meet that strobe. The shift constraints
  leave this output untimed for that reason. Compare ``scan_out[2:0]``
  only.
- Compare ``scan_out[2:0]`` only while ``scan_en`` is 1. In functional
  operation the pins show the last register of each chain, and the
  functional constraints leave them untimed.
- Change ``rst_n`` at least 15 ns away from every rising edge of
  ``core_clk`` (near the falling edge at the 50 ns shift period). In test
  mode ``rst_n`` reaches the registers' resets directly, past the reset
  synchronizers, so its removal is not timed in shift. Its arrival is
  bounded to 10 ns from the tester's edge, which leaves 5 ns for recovery
  and removal. The scan shift bench (``make check-scan``) asserts this
  rule on its own stimulus.


Open items
==========

* Where no sign-off run has read a level's current layout, its SPEF comes
  from one extraction with nominal rules for every corner, which is less
  pessimistic at the slow corner than sign-off's. ``make signoff`` before
  ``make views`` gives you sign-off's own parasitics at every corner.
* The chip's timing model covers the functional mode only, without the
  exceptions that the timer cannot carry into a model.
* Your test program must keep to the three rules of section Test.
* ``make signoff`` runs sign-off's DRC without the kit's extra rules, as
  sign-off does for a release of over 10,000 cells. Sign-off runs without
  the release bars on a development build of these layouts ran them at
  all five configurations and counted no marker
  (``runs/drc_extra_rules.rst``).
* At the chip, sign-off does not count 1,026 markers of the kit's
  recommended rule Pad.fR (Metal2 to TopMetal2) where each of the kit's
  bond pads meets its I/O cell. No other marker is left at either level,
  and ``make check-gds-partition`` shows that the chip GDS holds the
  partition's signed-off layout unchanged.
* The partition's timing views that the top's layout flow reads rest on
  one extraction at nominal rules, and give up to 50 ps more hold slack at
  the partition inputs than the hand-off Liberty (see section Port
  budgets). The chip's sign-off and the flat timing check read sign-off's
  parasitics, and both pass.
* The fill's effect on timing is bounded with the fill as grounded metal
  (section Metal fill), and its own potential is not computed. The bound
  counts the fill's delay on clock branches that launch and capture share,
  so the real slack lies above it by an amount that is not computed.
  Every configuration meets the bound. The least hold with the fill is
  7 ps, at a scan enable pin of ``u_mod1`` in shift at the fast corner.
  Skew, slew and capacitance limits are not judged with the fill. The partition's
  extraction does not see the top's TopMetal2 straps over it.
* Simultaneous switching of a side's outputs is not simulated. Check the
  ground bounce with your package model and the peak currents of section
  Pads and package.
* The output pads were simulated without package parasitics, which the
  plan does not give (section Pads and package).
