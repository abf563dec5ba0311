Chip top: antennas behind the partition pins
============================================

A top wire that lands on a partition pin charges the gates behind that pin,
inside the partition, and a wire from a partition output charges the top
gates that it drives. The partition's router saw only its own wires, and
the kit's antenna deck counts a driver or diode on the net even where only
a higher metal joins it, so a long lower-metal wire that reaches the pin
first passes sign-off. The top therefore places an ``sg13g2_antennanp``
beside each partition input pin and beside each top gate that a partition
drives (``flow/harz_tsp/diodes.tcl``, at the clock tree stage).

The strict deck
---------------

``make check-antenna-strict`` writes a strict copy of the kit's
``antenna.drc`` into ``build/checks/antenna/strict.drc`` at run time and
runs it in batch mode on the chip GDS (``ANTENNA_GDS``, by default
``build/harz_tsp/final.gds``). The copy is made with three edits. No net
gets the diode relief of Ant.e and Ant.f, and each layer's ratio counts
until a diode or driver joins the gate's net on that layer or a lower one.
A cumulative ratio up to 220 against the rule of 200 may stand, and the
same margin of 1.1 is applied to the via rule (Ant.d, 20). The target
fails on any gate over the margin, on any marker of the kit's other antenna
rules, on a report that is missing or unreadable or lacks the deck's last
rule, on a deck that stopped, and on a kit deck that no longer takes the
three edits. The deck runs on one thread under a 16 GB memory cap.

Each run took 28 to 29 minutes and 2.0 GB at its peak, on both dies.
The runs below were made on copies of the GDS in ``build/antenna_work/``,
for example::

   make check-antenna-strict ANTENNA_GDS=build/antenna_work/lead1/final.gds ANTENNA_OUT=build/antenna_work/lead1/check

The report gives the gate's two transistor gates (n and p) as two areas,
so one input counts twice. The figures below count inputs.

Results
-------

=================================  ==========  ============  =========  =========
layout                             diodes      diode to pin  inputs     inputs
                                               edge, median  over 200   over 220
=================================  ==========  ============  =========  =========
first floorplan, 3020 um die       504         9.5 um        0          0
same GDS, diodes taken out         0                         11         9
new floorplan, 2690 um die,        519         54.9 um       0          0
previous diode script
new floorplan, diodes held at      523         5.8 um        0          0
the pins
=================================  ==========  ============  =========  =========

The last row is the routed top that the flow now builds. A later stream of
the same layout, which ``build/harz_tsp/final.gds`` now holds, has the same
shapes. Its check ended as follows::

   antenna: deck ended with status 0 after 28 minutes, peak 1969 MB
   check-antenna-strict: 0 gates over 1.1 times their rule, 0 over the rule within it, 0 items of other rules
   check-antenna-strict: PASS

With the diodes taken out of the first GDS, the deck showed what they
protect. Nine inputs went over 220, all on the cumulative Metal4 ratio:
eight input buffers just inside the partitions' pin edges and one top
buffer on a partition's scan output. The worst was the delay cell behind
``u_mod0`` port ``ctx_load`` (546, of which 513 on Metal4)::

   FAIL Ant.b_Metal4 ratio 546.2 (rule 200) gate in harz_tsp polygon: (1477.04,1320.025;1477.04,1320.445;...)
   FAIL Ant.b_Metal4 ratio 411.9 (rule 200) gate in harz_tsp polygon: (1603.49,1726.02;1603.49,1726.86;...)
   FAIL Ant.b_Metal4 ratio 372.9 (rule 200) gate in harz_tsp polygon: (1379.1,1722.37;1379.1,1722.92;...)
   check-antenna-strict: 18 gates over 1.1 times their rule, 4 over the rule within it, 0 items of other rules

The others were ``u_mod3`` ``bw_data[11]`` (412), ``u_mod2`` ``scan_in[2]``
(373), ``u_mod3`` ``bw_data[8]`` (302), ``u_mod1`` ``bw_data[15]`` (262),
``u_mod2`` ``bw_addr[1]`` (253), ``u_mod0`` ``ctx_data[17]`` (247),
``u_mod0`` ``bw_data[14]`` (238) and the top buffer on ``u_mod3``
``scan_out[1]`` (230). ``u_mod2`` ``bw_data[10]`` (217) and ``u_mod3``
``bw_data[9]`` (207) stood within the margin.

To see how close the nets at the partition edges come, the same strict
deck was also run with its Ant.b rule lowered in a scratch copy (to 100 on
the first floorplan, to 50 on the new one). These runs are not the check.
Their gates were traced to instances through the layout's DEF, and inside
a partition through the partition's own DEF. The GDS of the previous
script came from an earlier build of the new floorplan whose DEF was no
longer kept, so only the gates inside its partitions were traced, with the
partitions where that GDS has them.

=================================  =============  ========  ==============  ========
layout                             inputs behind  worst     top gates on    worst
                                   pins over 100            partition
                                                            outputs over
                                                            100
=================================  =============  ========  ==============  ========
first floorplan                    1              123.7     0               below
                                                                            100
new floorplan, previous diode      11             175.0     not traced
script
new floorplan, diodes held at      0              below 50  1               138.7
the pins
=================================  =============  ========  ==============  ========

With the previous script, 56 inputs behind the pins were over 50. The
worst were the delay cells behind port ``ctx_carrier`` of ``u_mod2`` (175,
mostly on Metal3 and Metal2), ``u_mod0`` (168, on Metal2) and ``u_mod3``
(156), and the one behind ``u_mod2`` ``ctx_data[8]`` (166, on Metal4).

Cause and fix
-------------

In the new floorplan the diodes of the input pins landed 50 to 75 um from
their pins, just beyond the pin zones. The pin zones are partial placement
blockages (50% density), which the legalizer treats as hard ones, so it
cleared every cell out of them, the diodes included, and the zones stayed
empty in the routed top. Those diodes joined their nets at the far end of
a 50 to 75 um top wire, and the wire between pin and diode counted against
the gates behind the pin. The strict deck still passed that layout, with
the worst input at 175 against 200.

The diode script now makes the pin zones' blockages soft at the clock tree
stage, after placement has thinned the zones, and puts each input's diode
on a free site of the nearest rows outside the pin edge (up to six sites
either side and four rows out), in the row's orientation, and holds it
there (FIRM). All 356 input diodes found a site, at 4 to 12 um from their
pins, and placement checks passed. The diodes beside the gates that the
partitions drive are placed as before. The partition's layout is
unchanged.

Not checked
-----------

- The shift hold repair after the tree puts buffers between the diode and
  the pin of ``u_mod0`` ``scan_in[0]`` to ``scan_in[2]``, so those three
  pins have no diode at the pin. Their buffers stand within about 16 um and
  the deck passed them in every run.
- The deck reads the GDS only. The router's own antenna figures were not
  compared with it.
- Nets of the top that do not touch a partition come close to the rule
  under the strict count (199.6 at most in the new floorplan, the hold
  buffer ``hold3514``), but none is over 200.
- The margin of 1.1 on the via rule (Ant.d, 20) is taken over from Ant.b
  and has not been needed, since no gate went over the via rule in any run.

A last run of ``make check-antenna-strict`` on the layout of commit 496f7f9
(chains ending on the output path) took 26 minutes and found no gate over
200::

   check-antenna-strict: 0 gates over 1.1 times their rule, 0 over the rule within it, 0 items of other rules

Release layouts
---------------

The deck then ran on the released layouts, one thread each, 24 minutes a
run. The chip GDS of commit 1e83f97, with the four delay cells in front of
the partitions' scan enables, and the chip GDS over the ECO partition with
its new registers on the scan chains (commit 2f6be67) both passed::

   check-antenna-strict: 0 gates over 1.1 times their rule, 0 over the rule within it, 0 items of other rules

=====================================  =========  ==============  ==============
layout                                 commit     gates over 200  gates over 220
=====================================  =========  ==============  ==============
chip top                               1e83f97    0               0
chip over the third ECO database       1e83f97    0               0
chip over the fourth ECO database      2f6be67    0               0
=====================================  =========  ==============  ==============

The release run's chip GDS and chip-over-ECO GDS have the same geometry as
the two files that the deck read (KLayout's ``strmcmp`` finds no
difference; only the files' time stamps differ), so the first and last rows
hold for the release.

Top laid out again
------------------

With nothing of the top over the partitions the top was laid out again
(commit 650fa5e), and the deck ran on its chip GDS and on the chip GDS over
the ECO partition, both with the partitions' own fill, from the build of
that commit, one thread each, 28 minutes a run::

   antenna: deck ended with status 0 after 28 minutes, peak 1934 MB
   check-antenna-strict: 0 gates over 1.1 times their rule, 0 over the rule within it, 0 items of other rules

=====================================  =========  ==============  ==============
layout                                 commit     gates over 200  gates over 220
=====================================  =========  ==============  ==============
chip top                               650fa5e    0               0
chip over the ECO database             650fa5e    0               0
=====================================  =========  ==============  ==============

The release run on commit b3cb5e8 wrote both GDS files again, and
``strmcmp`` finds them the same as the two that the deck read.

Release 1.1
-----------

Both levels were laid out again with the clock gates. The deck ran once on
the chip GDS of the 1.1 layouts, built from the sources of commit d3f26ca
before its release run, one thread, 28 minutes::

   antenna: deck ended with status 0 after 28 minutes, peak 1989 MB
   check-antenna-strict: 0 gates over 1.1 times their rule, 0 over the rule within it, 0 items of other rules

=====================================  =========  ==============  ==============
layout                                 commit     gates over 200  gates over 220
=====================================  =========  ==============  ==============
chip top                               d3f26ca    0               0
=====================================  =========  ==============  ==============

The release runs on commits d3f26ca and 2371938 wrote the chip GDS again,
and ``strmcmp`` finds each the same as the one that the deck read.

Release 1.2
-----------

The top was laid out again for the changed burst receiver, and the deck ran
on the chip GDS of the build of the 1.2 sources (commit 2240d5e), one
thread, 30 minutes::

   antenna: deck ended with status 0 after 30 minutes, peak 2007 MB
   check-antenna-strict: 0 gates over 1.1 times their rule, 0 over the rule within it, 0 items of other rules

=====================================  =========  ==============  ==============
layout                                 commit     gates over 200  gates over 220
=====================================  =========  ==============  ==============
chip top                               2240d5e    0               0
=====================================  =========  ==============  ==============

The release run on commit 33192df wrote the chip GDS again, and ``strmcmp``
finds it the same as the one that the deck read.

Release 1.3
-----------

Revision A0 laid the top out again with its spare groups, and revision A1
rerouted 39 nets of it with jumper-only antenna repair. The deck ran on the
A0 chip GDS from the layout scripts of commit 7c95e66 and on the A1 GDS from
those of commit 1e162e7, both in the development build, one thread each, in
29 and 31 minutes. Both ended the same way::

   antenna: deck ended with status 0 after 29 minutes, peak 2020 MB
   check-antenna-strict: 0 gates over 1.1 times their rule, 0 over the rule within it, 0 items of other rules

=====================================  =========  ==============  ==============
layout                                 commit     gates over 200  gates over 220
=====================================  =========  ==============  ==============
chip top, revision A0                  7c95e66    0               0
chip over the change, revision A1      1e162e7    0               0
=====================================  =========  ==============  ==============

Release 1.5
-----------

Release 1.5 laid both levels out again. The deck ran on the A0 chip GDS of
the development build of commit f574d04 and on the A1 GDS of the
development build of commit 968c5ee, one thread each, in 26 and 28
minutes. Both ended the same way::

   check-antenna-strict: 0 gates over 1.1 times their rule, 0 over the rule within it, 0 items of other rules

=====================================  =========  ==============  ==============
layout                                 commit     gates over 200  gates over 220
=====================================  =========  ==============  ==============
chip top, revision A0                  f574d04    0               0
chip over the change, revision A1      968c5ee    0               0
=====================================  =========  ==============  ==============

The release run on commit 7b75bf0 wrote the A0 and A1 chip GDS again, and
``strmcmp`` finds each the same as the one that the deck read.

Release 1.6
-----------

Release 1.6 lays out both levels again. The deck ran on the A0 and A1 chip
GDS of the development build of commit af61155, one thread each, beside
that build's other checks (44 and 36 minutes). Both passed with no gate
over 200. The A0 run ended::

   antenna: deck ended with status 0 after 44 minutes, peak 1983 MB
   check-antenna-strict: 0 gates over 1.1 times their rule, 0 over the rule within it, 0 items of other rules

The release run on commit 461d57f wrote both GDS files again, and
``strmcmp`` finds each the same as the one that the deck read.
