Chip top: current density read from the layout
===============================================

The current density check takes each resistor of sign-off's IR-drop solver
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), finds the metal that
carries it in the level's ``final.def`` and the LEFs, and divides its current
by that metal's width, or by the cut count of the via. The limits are the
``DCCURRENTDENSITY AVERAGE`` values of the technology LEF. This run used the
signed-off databases of commit c005637 (3020 um die) at both levels.

Cause
-----

The check missed 8 rows on the top, one for each net on Metal2 to Metal5::

   FAIL em_harz_tsp_VDD_Metal2  8.8500 mA/um of 2.0000 (442%), 1.770 mA over 0.200 um
        from (2878.500, 1351.000) to (2913.500, 1351.000), 6 at the layer's minimum width

Each supply pad feeds the grid from its bond pad. The solver joins the bond
pad to the 70 um wide strip of the pad cell's ``vdd`` pin by one resistor on
every metal from Metal2 to TopMetal1. The DEF joins the bond pads to VDD by
instance name, ``( IO_BOND_u_pad_right_vdd_0.u_cell pad )``, and the chip's
ports lie on the bond pads in the PINS section. The check read neither. It
only expanded joins of the form ``( * pin )``, so every resistor that ended
on a bond pad found no metal and was taken at the layer's minimum width
(0.2 um on Metal2 in place of 70 um). TopMetal1 and TopMetal2 were read the
same way and stayed inside their limits only because those layers have
larger limits and minimum widths.

Fix
---

The check now reads every join of a special net: ``( * pin )`` on every
placed instance whose master has the pin, ``( instance pin )`` on that
instance alone, and ``( PIN name )`` from the port shapes of the PINS
section. Pad pins come from the kit's pad LEF, the partition's TopMetal1
pins from its own LEF, and the ring, straps, rails and vias from the
special nets. A resistor that no metal of its net holds, or a resistor
between two metals with no via of the net near both nodes, now fails its
layer. The check no longer uses a minimum width. Slanted resistors, which
the solver puts between the nodes of one pin, are measured across their
longer direction.

Each net's report also names the worst figure of every kind of connection,
so that the pad pins, bond pads, ring, straps, rails, vias and the joins to
the partitions' TopMetal1 pins each get a line::

   em: VDD pad pins: 14% of the Metal4 limit, 4.450 mA over 15.800 um of pad pins IO_FILL_IO_EAST_8_30/vdd ...
   em: VDD ring: 5% of the TopMetal1 limit, 7.441 mA over 10.000 um of ring ...
   em: VDD joins to modulator pins: 4% of the TopVia2 limit, 1.456 mA through 4 cuts of via6_7_5000_4000_2_2_1960_1960 ...
   em: VDD bond pads: 3% of the TopMetal2 limit, 28.810 mA over 70.000 um of bond pads IO_BOND_u_pad_right_vdd_0.u_cell/pad ...

No density is over its limit, so the top's power grid script is unchanged.

The case in ``tests/cases/em_check`` now holds a supply pad, its bond pad
joined by instance name and a port. Three VDD rows would fail at the
layer's minimum width and must pass. Two VSS rows lie where VSS has no
metal and no via, with currents that the minimum width would pass, and
they must fail. The check as it was before this change gives 5 of the 9
verdicts wrong. The top's own layout with the join of one bond pad taken
out fails as it should::

   FAIL em_harz_tsp_bad_VDD_Metal2  0.0595 mA/um of 2.0000 (3%), ...; 1 of 1332 rows match no shape of VDD,
        such as line 117752, 1.770 mA from (2878.500, 1351.000) to (2913.500, 1351.000)
   current density: FAIL (em_harz_tsp_bad_VDD_Metal2 em_harz_tsp_bad_VDD_Metal3 em_harz_tsp_bad_VDD_Metal4 ...)

Results
-------

Every resistor of both levels now matches the layout. The table gives the
worst figure of each net and layer as a share of the limit.

===========  ==============  ==============  ==========  ==========
layer        top VDD         top VSS         partition   partition
             before, after   before, after   VDD         VSS
===========  ==============  ==============  ==========  ==========
Metal1       58%, 58%        57%, 57%        7%          11%
Via1         4%, 4%          4%, 4%          1%          1%
Metal2       442%, 3%        418%, 3%        0%          0%
Via2         4%, 4%          4%, 4%          1%          1%
Metal3       442%, 14%       418%, 9%        0%          0%
Via3         4%, 4%          4%, 4%          1%          1%
Metal4       442%, 14%       418%, 9%        0%          0%
Via4         4%, 4%          4%, 4%          1%          1%
Metal5       442%, 14%       418%, 9%        0%          0%
TopVia1      12%, 12%        9%, 9%          0%          0%
TopMetal1    31%, 7%         29%, 9%         0%          0%
TopVia2      5%, 5%          5%, 5%          none        none
TopMetal2    90%, 6%         85%, 6%         none        none
===========  ==============  ==============  ==========  ==========

The partition's figures did not change. On the top, Metal3 to Metal5 are now
set by the pad ring (18 um bands of the pad cells, 5.06 mA at most), and
the bond pad joins carry 1.77 mA over 70 um (1%). The top's worst figure is
on Metal1, inside a cell's supply pin (0.151 mA over 0.26 um, 58%).

You can repeat the run on saved copies of the sign-off folders with
``make check-em EM_RUNS=FOLDER``, and the case with ``make check-em-case``.

Not checked
-----------

- The I/O supplies (IOVDD, IOVSS) have no current file from sign-off and are
  not measured.
- The solver joins the pin shapes of one pad cell without a resistor, so the
  path inside a supply pad from its bond pad strip to its ring bands has no
  row and is not measured.
- At the partition level the partition's TopMetal1 pins are the solver's
  sources, so they carry no current there. At the top the solver draws the
  partition's current from those pins, and its figures (3% to 4% of the
  TopMetal1 limit) rest on how it spreads that current.
- A cut layer's limit is read as the current of one cut, as before.
- The figures above are those of the 3020 um die. The re-floorplanned top
  is measured below.


The 63% top
-----------

``make check-em`` on the release layout (``make signoff`` on commit
1e83f97, 2690 um die) passed at both levels. The worst supply connection
of each class at the top:

==========================  ============  ============  ===============
class                       VDD           VSS           layer limit
==========================  ============  ============  ===============
cell pins                   65%           75%           Metal1
rails                       38%           43%           Metal1
pad pins                    13%           8%            Metal4
via metal at the pads       8%            8%            TopMetal1
straps                      7%            7%            TopMetal2
ring                        5%            4%            TopMetal1
partition pins              4%            4%            TopMetal1
bond pads                   2%            2%            TopMetal2
==========================  ============  ============  ===============

The worst is the VSS pin of a buffer (``max_cap798``) in the spine, 0.188 mA
over 0.25 um of its Metal1 pin, which is the cell's own current and not a
grid connection. The partition's worst is 11% (VSS cell pins). No supply
connection needed a change in the power grid script.
