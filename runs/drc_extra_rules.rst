DRC with the kit's extra rules
==============================

A release of over 10,000 cells makes sign-off's ``drc`` check leave out the
kit's extra rules, so ``make signoff`` ran 590 rules at the partition and
591 with density at the chip. To cover the rest, sign-off's ``drc`` check
was run on its own, without the release bars, on the layouts of the
release build (commit 489167a, whose layouts are those of 1e83f97 and, for
the change, 2f6be67)::

    signoff run signoff/LEVEL.toml --only drc --out DIR

Results
-------

=====================  =========  ===========  ======================  ========
configuration          rules run  time         markers counted         ``drc``
=====================  =========  ===========  ======================  ========
``modulator``          862        288 s        0                       PASS
``modulator_eco``      862        307 s        0                       PASS
``harz_tsp``           863,       1,244 s      0                       PASS
                       density
``harz_tsp_eco``       863,       1,181 s      0                       PASS
                       density
=====================  =========  ===========  ======================  ========

The partition's marker files are empty at both databases. At the chip,
sign-off counts no marker and notes two groups that it does not count:

- 1,026 markers of Pad.fR (Metal2 to TopMetal2), where each of the 80
  bond pads (``bondpad_70x70``) meets its I/O cell. Pad.fR is one of the
  kit's recommended rules (minimum metal exit length of 7 um from a pad),
  and both cells are the kit's.
- Markers inside the four partitions, which the chip reads as black
  boxes: 34 of M2.a and M2.b among the main rules, and 1,028 of M2.d, M3.d
  and M4.d among the extra rules (854, 157 and 17; 865, 167 and 17 over
  the change), between 9 and 370 um inside the partition outlines, in all
  four placements. No marker lies outside the partitions. The partition's
  own runs with the same rules give no marker, and
  ``make check-gds-partition`` compares the partition cell in the chip GDS
  with the partition's own GDS: every layer and label is the same in both
  (33 layers, four placements), so these markers do not come from a
  difference in the partition's layout.

The GDS that sign-off checks at the chip (``checked.gds`` in its ``drc``
folder) holds the partitions' own wires but none of their cells or via
cells. In a 100 x 100 um window of ``u_mod0`` (600 to 700 um, 500 to
600 um) it has no Via1, Via2 or Via3 cut, against 142, 96 and 55 um2 in
the chip GDS, and 664 um2 less Metal1. The M2.a and M2.b markers sit at
wire ends whose via pad is missing there, for example at (1635.26,
1854.93) in ``u_mod3``, where the chip GDS has a Via2 with its Metal2 pad
and the checked GDS has only the wire and its 5 nm patch.

Layouts with nothing over the partitions
----------------------------------------

The partitions now carry their own fill and the top was laid out again with
nothing over them but TopMetal2 (``runs/harz_tsp_gds_fill.rst``). The same
runs on the build of commit 650fa5e, whose layouts the release keeps, all
passed:

=====================  ===========  ================  ========
configuration          time         markers counted   ``drc``
=====================  ===========  ================  ========
``modulator``          412 s        0                 PASS
``modulator_eco``      333 s        0                 PASS
``harz_tsp``           983 s        0                 PASS
``harz_tsp_eco``       902 s        0                 PASS
=====================  ===========  ================  ========

The partitions' marker files are empty, and the chip's hold only the 1,026
Pad.fR markers at the bond pads. No marker lies inside a partition any
more: the GDS that sign-off checks at the chip now holds nothing inside the
partition outlines (no wire, cell or via in the window of ``u_mod0`` named
above), since the partition's abstract blocks every layer up to TopMetal1,
and ``make signoff``'s own ``drc`` run shows the same 1,026 markers and no
other.

Release 1.1 layouts
-------------------

The same runs on the layouts of release 1.1 (the build of commit bd67579,
whose four GDS files ``strmcmp`` finds equal to those of the release runs
on commits d3f26ca and 2371938) all passed, with 862 rules at the partition and 863 with
density at the chip:

=====================  ===========  ================  ========
configuration          time         markers counted   ``drc``
=====================  ===========  ================  ========
``modulator``          358 s        0                 PASS
``modulator_eco``      360 s        0                 PASS
``harz_tsp``           1,031 s      0                 PASS
``harz_tsp_eco``       1,022 s      0                 PASS
=====================  ===========  ================  ========

As on 1.0, sign-off counts no marker and leaves out only the 1,026 Pad.fR
markers where each bond pad meets its I/O cell; the partitions' own runs
give none.

Release 1.2 layouts
-------------------

Release 1.2 lays out the top again, and the partition and its change keep
their 1.1 layouts. Both chip configurations ran again on the build of the
1.2 sources (commit 2240d5e), whose chip GDS files ``strmcmp`` finds equal
to those of the release run on commit 33192df:

=====================  ===========  ================  ========
configuration          time         markers counted   ``drc``
=====================  ===========  ================  ========
``harz_tsp``           996 s        0                 PASS
``harz_tsp_eco``       822 s        0                 PASS
=====================  ===========  ================  ========

Both ran 863 rules with density. As before, sign-off leaves out only the
1,026 Pad.fR markers where each bond pad meets its I/O cell.

A first run at the chip failed, with 2,048 counted markers of
metal1_pin_Offgrid (features 1 nm off the 5 nm grid). It started while a
``make signoff`` in the same build had emptied the partition's sign-off
folder, so sign-off found no passed partition report and checked inside the
partitions. The off-grid pin shapes belong to the word-line driver cells
(``RSC_IHPSG13_WLDRVX4``) inside the kit's burst SRAM, which every level
reads as the kit's black box. The run was repeated once the partition's
report was back and passed.

Release 1.3 layouts
-------------------

Release 1.3 lays out the top again with its spare groups (revision A0) and
changes the chip over the changed partition in metal (revision A1). Both
ran with the extra rules and density on the development build, A0 from the
layout scripts of commit 7c95e66 and A1 from the flow of commit 1e162e7:

=====================  ===========  ================  ========
configuration          time         markers counted   ``drc``
=====================  ===========  ================  ========
``harz_tsp``           1,062 s      0                 PASS
``harz_tsp_a1``        995 s        0                 PASS
=====================  ===========  ================  ========

Sign-off again leaves out only the 1,026 Pad.fR markers where each bond pad
meets its I/O cell. The chip over the change at A0, whose top is that of
``harz_tsp``, was not run with the extra rules.

Partition in the chip GDS
-------------------------

Sign-off holds the chip GDS to the chip database and reads each partition
as a black box, so no sign-off check compares the merged partition cell
with the partition's own layout. ``flow/checks/gds_partition.py`` does
that, flat, layer by layer (XOR of the shapes) and label by label, and
``make signoff`` runs it for the chip and for the chip over the change.
The table gives the runs on the release build of commit 489167a. In
``make signoff`` on commit d4ff77d, whose four GDS files are the same by
``strmcmp``, both passed again (``runs/signoff/checks.txt``).

=========================================  ========================================
run                                        result
=========================================  ========================================
chip GDS against the partition GDS         PASS, 33 layers, 0 um2 XOR
chip over the change against the changed   PASS, 33 layers, 0 um2 XOR
partition GDS
chip GDS against the changed partition     FAIL, 14 layers differ (Activ 492 um2
GDS (bad input)                            XOR, and 1,281 Metal1 labels)
=========================================  ========================================

Not run
-------

The extra rules are not part of ``make signoff``, and the density rules
are not run at the partition, whose configuration does not ask for them.

Release 1.5
-----------

Release 1.5 laid both levels out again. Sign-off's ``drc`` check ran on its
own, with the kit's extra rules, on the partition and the A0 chip of the
development build of commit f574d04 (``-j 2``, beside the release run),
whose GDS files the release run on commit 7b75bf0 repeats (``strmcmp``):

=====================  =========  ===========  ================  ========
configuration          rules run  time         markers counted   ``drc``
=====================  =========  ===========  ================  ========
``modulator``          862        1,002 s      0                 PASS
``harz_tsp``           863,       1,842 s      0                 PASS
                       density
=====================  =========  ===========  ================  ========

Sign-off again leaves out only the 1,026 Pad.fR markers where each bond pad
meets its I/O cell. The changed partition, the chip over it and revision A1
were not run with the extra rules in release 1.5.

Release 1.6 layouts
-------------------

Release 1.6 lays out both levels again. The development build of commit
af61155 ran every configuration's full sign-off without the release bars,
so its ``drc`` check ran the extra rules, 862 at the partitions and 863
with density at the chips:

=====================  ================  ========
configuration          markers counted   ``drc``
=====================  ================  ========
``modulator``          0                 PASS
``modulator_eco``      0                 PASS
``harz_tsp``           0                 PASS
``harz_tsp_eco``       0                 PASS
``harz_tsp_a1``        0                 PASS
=====================  ================  ========

As before, sign-off leaves out only the 1,026 Pad.fR markers where each
bond pad meets its I/O cell. KLayout's ``strmcmp`` finds the five GDS files of
the release run on commit 461d57f equal to the development build's.
