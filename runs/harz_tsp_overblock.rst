Top wires over the partitions: capacitance that no extraction sees
====================================================================

The partition's LEF abstract (``build/modulator/views/modulator.lef``)
obstructs Metal1 to Metal5 over the whole partition, but TopMetal1 only over
its own 5 um supply straps, which lie at a 25 um pitch. The top's router
therefore runs top signals on TopMetal1 across the partitions between those
straps, as the plan allows. Each level is extracted on its own, and the
extraction reads neither the other level's wires nor an abstract's
obstructions. The top's SPEF holds these wires as if nothing lay below or
beside them, and the partition's SPEF holds nothing above its Metal5. The
flat check (``make check-flat``) reads exactly these two files, so the
coupling between the top's TopMetal1 and the partition's Metal5 and
TopMetal1 was in no timing run. This record bounds its effect on the release
build of commit a0fb343.

That the extraction passes over an abstract shows on a small DEF (see Kit
data below). A TopMetal1 wire over a block whose LEF obstructs Metal5
everywhere, 1.64 um from the block's TopMetal1 obstruction, extracts to
exactly the figure of the same wire alone::

   overblock: probe: wire over a block's abstract, beside its TopMetal1 obstruction, fF/um: extracted 0.0839, alone 0.0839

What lies over the partitions
-----------------------------

``flow/checks/overblock.py measure`` reads the chip GDS, in which every wire
of both levels carries its net name as property 1, places the partition's
Metal5 and TopMetal1 at each of the four instances, and measures every top
TopMetal1 shape inside a partition outline. Via pads join the net whose wire
they touch.

===============================================  ==================
top TopMetal1 inside the partition outlines      figure
===============================================  ==================
signal nets                                      81
area of their wires                              98,440 um2
length (1.64 um wire)                            60.0 mm
partitions crossed by each net                   1
area of the top's VDD and VSS straps             110,836 um2
===============================================  ==================

Each of these nets crosses the full 740.88 um height of one partition (44
over ``u_mod0``, 27 over ``u_mod1``, 4 over ``u_mod2`` and 6 over
``u_mod3``). Among them are five clock nets of the top's tree, such as
``clknet_1_0_0_clock_registers`` above ``u_mod0``. Every top wire was then
measured against what lies below and beside it:

===============================================  ==================  ==================
under or beside the 81 top signal wires          partition signal    partition supply
===============================================  ==================  ==================
Metal5 overlap                                   2,351 um2           13,187 um2
Metal5 edges within 1 um                         52,363 um           26,682 um
TopMetal1 strap run within 13.12 um              none                94,092 um
===============================================  ==================  ==================

The closest strap lies 1.64 um from a top wire (seven nets lie within 2 um).
From the partition's side, 735 signal nets lie under a top TopMetal1 shape in
at least one placement, under signal wires or under the top's supply straps.

Kit data
--------

The values come from the kit's OpenRCX rules, which sign-off's extraction
reads (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, the
Makefile's ``RCX_RULES``). In that file TopMetal1 is layer 6 and Metal5 is
layer 5, and each row gives the spacing to the neighbours, the coupling to
one neighbour, and the ground capacitance and resistance of one side, per
micron. The last row of each table has no neighbour in reach.

=========================================  ================================  =============
value                                      table and row                     figure
=========================================  ================================  =============
TopMetal1 (1.64 um) over Metal5            ``Metal 6 OVER 5``, last          0.1648 fF/um
the same over its width (area value)       ``Metal 6 OVER 5``, last          0.1005 fF/um2
TopMetal1 over nothing                     ``Metal 6 OVER 0``, last          0.0825 fF/um
Metal5 side under TopMetal1 (edge value)   ``Metal 5 OVER 4 UNDER 6``, last  0.0154 fF/um
TopMetal1 to TopMetal1 at 1.64 um          ``Metal 6 OVER 0``, first         0.0842 fF/um
=========================================  ================================  =============

The edge value is the largest rise of a Metal5 side's capacitance once
TopMetal1 covers it, over every layer below (here over Metal4, 6.19 less
4.66 in units of 1e-5 pF/um). The table for Metal5 beside a TopMetal1 wire
(``Metal 5 DIAGUNDER 6``) holds only zeros, so the edge value is taken from
the covered case. The coupling is also the largest over every layer below,
it is interpolated linearly in spacing as the extraction does, and it falls
to 0 at 13.12 um.

You can hold this reading of the file to the extraction with
``overblock.py probe``. It extracts a small DEF with the same rules and
commands as sign-off, with the coupling threshold at 0 so that every
coupling is listed::

   overblock: probe: bare wire, fF/um: extracted 0.0839, from the rules 0.0825 (1.016)
   overblock: probe: wire over Metal5, fF/um: extracted 0.1675, from the rules 0.1648 (1.016)
   overblock: probe: coupling at 1.64 um, fF/um: extracted 0.0856, from the rules 0.0842 (1.016)

The 1.6% is the ends of the 100 um wires, and the probe fails beyond 5%.
The probe also shows that the extraction books the capacitance of TopMetal1
over Metal5 to ground on the upper wire, and none to the lower one.

Method
------

Each pair of a top net and a partition net gets 0.1005 fF/um2 times their
overlap plus 0.0154 fF/um times the length of partition Metal5 edge inside
the top wire grown by 1 um. The area value folds the top wire's own side
fringe into the overlap, and the edge value counts every edge under or
beside the wire. For a full Metal5 plane this gives exactly the kit's
0.1648 fF/um. For a 0.2 um Metal5 wire crossing under the top wire it gives
three times what the extraction gives, as the probe's last line shows::

   overblock: probe: one 0.2 um Metal5 crossing, fF: extracted 0.0483, bound 0.1449

Each run beside a partition strap gets the side coupling at its spacing.
Every coupling is then counted as a grounded capacitance on both nets. On
the top's side that is the sum over all partition nets. On the partition's side it is the worst of
the four placements, because one SPEF serves all four. The signal-to-signal
part is also taken twice, for a Miller factor of 2. A third set of copies
estimates what the kit's extraction would add to a flat layout, 0.0502 fF/um2
of Metal5 overlap (0.1648 less 0.0825 fF/um, over the width) and the strap
coupling on the top's nets, with nothing on the partition's.

=============================  ================  ==================  ====================
added capacitance, nominal     top, 81 nets      largest top net     partition, 735 nets
=============================  ================  ==================  ====================
Miller 1 (the bound)           5,163 fF          104.4 fF            804 fF, at most 8.2 fF
Miller 2                       6,204 fF          123.6 fF            1,373 fF, at most 14.0 fF
extraction estimate            3,165 fF          73.2 fF             94 fF, at most 1.0 fF
=============================  ================  ==================  ====================

Of the bound on the top's nets, 2,386 fF is the coupling to the partition's
straps, 1,735 fF the partition's supply Metal5 and 1,041 fF the partition's
signal Metal5. The largest net is ``_02524_`` (104.4 fF on a 741 um crossing,
62.4 fF of it to a VDD strap 1.64 um away). The clock net
``clknet_1_0_0_clock_registers`` gets 78.1 fF (207.6 fF before, file units),
and the partition's ``clknet_0_clk`` gets 8.2 fF at ``u_mod0``.

``overblock.py parasitics`` copies sign-off's SPEF of both levels at the slow
and fast corners and adds one ``*CAP`` entry to every net, at the first node
of its ``*CAP`` section (a load pin of most nets), and raises the net's total.
The value is written in the file's own unit, so that sign-off's corner scale
(``*C_UNIT`` 1.12 at slow, 0.88 at fast) applies to it as to every other
capacitance. ``overblock.py timing`` runs ``make check-flat`` on each set of
copies, with ``SIGNOFF_OUT`` and ``CHECKS`` pointed at the study folder and
the netlists and DEF of sign-off's own layout, at 4 threads. The unchanged
copies give the release figures exactly.

Results
-------

=============================  ===========  ===========  ===========  ===========  ===========
figure (ns)                    before       Miller 1     Miller 2     extraction   fill counted
=============================  ===========  ===========  ===========  ===========  ===========
setup, func, slow              0.183        **-0.222**   **-0.316**   0.039        **-1.040**
hold, func, slow               0.306        0.309        0.311        0.306        0.307
setup, func, fast              2.017        1.979        1.959        2.006        1.909
hold, func, fast               0.078        0.079        0.080        0.078        0.079
setup, shift, slow             3.403        3.359        3.354        3.378        3.309
hold, shift, slow              0.306        0.309        0.311        0.306        0.307
setup, shift, fast             4.660        4.626        4.623        4.635        4.568
hold, shift, fast              0.078        0.079        0.080        0.078        0.079
port setup, func, slow         0.883        0.778        0.730        0.830        0.666
port hold, func, slow          0.541        0.520        0.505        0.539        0.520
port setup, func, fast         2.763        2.728        2.719        2.744        2.683
port hold, func, fast          0.156        0.147        0.141        0.155        0.147
insertion, slow                2.439        2.461        2.475        2.442        2.531
insertion, fast                1.107        1.115        1.120        1.108        1.115
skew, slow                     0.268        0.290        0.304        0.271        0.360
skew, fast                     0.157        0.160        0.165        0.153        0.160
=============================  ===========  ===========  ===========  ===========  ===========

The partition port rows give the worst setup and hold slack over every port
of the four placements. The last column is explained under Not checked.

At the bound the chip misses setup in functional mode at the slow corner.
Two paths fail at Miller 1 and three at Miller 2, all from the gain register
into the output stage of the Q channel, through weak gates that drive a top
net across ``u_mod0``::

   Startpoint: u_reg_file.gain[6]$_DFFE_PN0P_
   Endpoint: u_output_stage_q.saved_sum[29]$_DFFE_PN0P_
      2.349    8.853 ^ _16591_/X (sg13g2_xor2_1)
     -0.222   slack (VIOLATED)
   Startpoint: u_reg_file.gain[11]$_DFFE_PN0P_
   Endpoint: u_output_stage_q.saved_carry[30]$_DFFE_PN0P_
     -0.158   slack (VIOLATED)

``_16591_`` (``sg13g2_xor2_1``) drives ``_02375_``, which already held
155 fF in sign-off's SPEF (before the corner scale) and gets 54.2 fF more,
and ``_16752_`` (``sg13g2_a21oi_1``) drives ``_02536_``, which gets 68.5 fF. The third
failing path at Miller 2 ends at ``saved_carry[26]`` (-0.214 ns). Hold,
insertion and skew stay within their limits in every case. The nets whose
worst slack moved most, from ``overblock.py slack`` (the worst slack over
each net's pins):

==========================================  ==========  ==========  ==========  ==========
net, func, slow (ns)                        before      Miller 1    Miller 2    extraction
==========================================  ==========  ==========  ==========  ==========
``_02524_``, setup                          1.323       0.030       -0.214      0.423
``net1499``, setup                          4.434       3.258       2.996       3.759
``_02536_``, setup                          0.716       -0.158      -0.285      0.140
``_02375_``, setup                          0.425       -0.222      -0.316      0.039
``u_mod3/net2272``, hold                    2.353       2.268       2.271       2.274
``clknet_3_5_0_clock_registers``, hold      0.467       0.402       0.393       0.416
==========================================  ==========  ==========  ==========  ==========

Of the partition ports, ``bw_valid`` of ``u_mod0`` moved most (4.532 to
4.102 ns setup at Miller 1), and the sample buses and ``ctx_load`` moved by
0.03 ns at most.

What it means for sign-off
--------------------------

The sign-off figures do not bound this layout. With every coupling counted as
ground on both nets, the chip misses setup by 0.222 ns (0.316 ns at a Miller
factor of 2) at the slow corner on two Q-channel output stage paths. The
kit's extraction, had it seen both levels, would leave 0.039 ns on the same
path, so the miss rests on the margin of the bound, but the margin that
sign-off reports (0.183 ns) is not there either way. Hold, insertion, skew
and the partition ports are not at risk. No layout or constraint was changed
here. A closure would keep top signals off TopMetal1 over the partitions or
give the partition's abstract a TopMetal1 obstruction, and time the chip with
a flat extraction of both levels.

Closure
-------

The partition's abstract now blocks TopMetal1 between its straps as well
(``flow/modulator/views.tcl``), so the top's router and power grid keep off
the partitions on every layer below TopMetal2, and the top was laid out
again on it (``runs/harz_tsp_gds_fill.rst``). In the new chip GDS no top
TopMetal1 lies inside a partition outline (0 um2 of signal and of supply
wire, against 98,440 and 110,836 um2 here), so the flat timing's two SPEF
files again hold every wire near each net. The nets that had crossed
``u_mod0`` and ``u_mod1`` now run through the channels.

One clock buffer then drove ``u_hop_ram1``'s clock pin over 700 um as an
``sg13g2_buf_2``, and sign-off's electrical check failed there::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_hop_ram1.u_macro/A_CLK 0.6301 ns (at most 0.5952)

Repair leaves clock nets alone, so the routed repair now makes such a
buffer larger until the pin's slew is under 0.45 ns
(``flow/harz_tsp/repair_func.tcl``). As an ``sg13g2_buf_4`` it also brings
the eight flip-flops on the same net back into the tree, and the flow's
skew across both levels fell from 0.465 to 0.290 ns. Sign-off's
``parasitics``, ``electrical``, ``slack`` and ``clocks`` checks then passed
on the new top (setup +0.731 ns, hold +0.100 ns). The release figures are
in the README.

Rerunning the study
-------------------

The study is not part of ``make signoff``. You can run it from the checkout
on any build whose chip GDS and sign-off outputs exist, with the output
folder of your choice (here ``$OUT``)::

   rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
   make overblock-probe OVERBLOCK_OUT=$OUT
   python3 flow/checks/overblock.py measure --gds build/harz_tsp/final.gds \
       --top-def build/signoff/harz_tsp/layout/final.def --rules $rules --out $OUT
   python3 flow/checks/overblock.py parasitics --signoff build/signoff --out $OUT
   python3 flow/checks/overblock.py timing --out $OUT --top-netlist build/signoff/harz_tsp/layout/final.v \
       --partition-netlist build/signoff/modulator/layout/final.v \
       --top-layout-def build/signoff/harz_tsp/layout/final.def
   python3 flow/checks/overblock.py slack --out $OUT --top-netlist build/signoff/harz_tsp/layout/final.v \
       --partition-netlist build/signoff/modulator/layout/final.v
   python3 flow/checks/overblock.py compare --out $OUT

``measure`` writes ``top_nets.txt`` and ``partition_nets.txt`` with every
net's area, edge length, strap run and spacing and its added capacitance.
``slack`` runs ``flow/checks/overblock.tcl`` through the project's make rules
and writes the worst slack of every net under study. A failing timing
verdict is a result, but a flat run that stops short, a missing input or a
file that cannot be read stops the step with a message and exit 1, for
example a GDS without the partition cell::

   overblock: reading build/harz_tsp/sealring.gds
   overblock: FAIL build/harz_tsp/sealring.gds has no cell modulator

Not checked
-----------

The chip GDS also holds metal fill, which neither level's DEF and neither
SPEF contains. Under the 81 top signal wires inside the partitions lie
29,991 um2 of Metal5 fill with 120,509 um of edge within 1 um, more than the
partition's own Metal5 there, and no TopMetal1 fill within 1 um. Counted as
grounded with the same values (4,867 fF in all, at most 83.6 fF on one net)
on top of the Miller 1 bound, setup in functional mode at the slow corner
falls to -1.040 ns and the skew to 0.360 ns. Floating fill couples less than
grounded metal, so this column is an upper bound only. The partition's
Metal4 under a top wire with no Metal5 between (3,148 um2) and the Metal5
fill's effect on the partition's own nets were not added. Crosstalk delay
and noise were not run. The figures rest on the release build and its
sign-off parasitics.
