Timing with the metal fill
==========================

Sign-off extracts the routed databases, which hold no metal fill, while
the GDS that ships is filled on every metal. ``make check-fill-timing``
extracts each configuration's signed-off database with the fill of its
GDS added as grounded metal, which bounds each net's capacitance with the
floating fill from above (``doc/plan.rst``, section Metal fill), and times
setup at the slow corner and hold at the fast corner in both modes. It
passes at all five configurations.

The figures below are from the release 1.4 run of ``make signoff`` on
commit e97e1dd, whose layouts are those of release 1.3, and equal the
development build's. ``runs/fill_timing/`` holds the full report of each
configuration as the check wrote it in the release 1.6 run (below), with
the ten worst setup endpoints with and without the fill, the drivers that
lost most slack and the nets that the fill loaded most.

Worst slack
-----------

The check times four cases in each mode: without the fill (sign-off's
parasitics), with the fill on every net, on data nets alone with the clock
nets bare, and on clock nets alone with the data nets bare. It then bounds
every endpoint within 0.5 ns of failing with its launching register's clock
moved alone by that register's own delay from the fill ("mixed"). The least
of these counts. At the partition the ports keep their budget's reference
latency from the run without the fill, which must and does give sign-off's
slacks. The chip configurations are timed flat across both levels.

==============  ======  ======  =======  =======  ===========  =========  =======  =======
configuration   mode    check   without  every    clocks bare  data bare  mixed    least
==============  ======  ======  =======  =======  ===========  =========  =======  =======
modulator       func    setup   0.204    0.007    0.127        0.113      0.008    0.007
modulator       func    hold    0.086    0.081    0.102        0.065      0.046    0.046
modulator       shift   setup   12.896   12.699   12.819       12.805     12.668   12.668
modulator       shift   hold    0.086    0.081    0.102        0.065      0.046    0.046
modulator_eco   func    setup   0.078    0.008    0.017        0.114      0.010    0.008
modulator_eco   func    hold    0.086    0.081    0.102        0.066      0.047    0.047
modulator_eco   shift   setup   12.771   12.701   12.709       12.807     12.560   12.560
modulator_eco   shift   hold    0.086    0.081    0.102        0.066      0.047    0.047
harz_tsp        func    setup   0.288    0.173    0.180        0.281      0.018    0.018
harz_tsp        func    hold    0.086    0.100    0.102        0.088      0.034    0.034
harz_tsp        shift   setup   2.961    2.903    2.786        3.079      2.545    2.545
harz_tsp        shift   hold    0.086    0.100    0.102        0.080      0.034    0.034
harz_tsp_eco    func    setup   0.288    0.173    0.180        0.281      0.020    0.020
harz_tsp_eco    func    hold    0.086    0.100    0.102        0.088      0.034    0.034
harz_tsp_eco    shift   setup   2.961    2.903    2.786        3.079      2.545    2.545
harz_tsp_eco    shift   hold    0.086    0.100    0.102        0.080      0.034    0.034
harz_tsp_a1     func    setup   0.288    0.173    0.180        0.281      0.020    0.020
harz_tsp_a1     func    hold    0.086    0.100    0.102        0.088      0.034    0.034
harz_tsp_a1     shift   setup   2.959    2.902    2.787        3.074      2.546    2.546
harz_tsp_a1     shift   hold    0.086    0.100    0.102        0.081      0.034    0.034
==============  ======  ======  =======  =======  ===========  =========  =======  =======

Slacks in ns, setup at the slow corner, hold at the fast corner. The chip's
"without" column equals ``make check-flat``'s figures.

At the partition the least setup slack is ``scan_out[1]``, 7 ps. The fill
delays its launching register's clock by up to 151 ps, while the port's
budget keeps its reference, and loads the scan output buffer's net with
24 fF. The changed partition's worst func endpoint with the fill on every
net is the recovery of ``g_lane[1].u_lane.u_ramp.table_change`` from
``rst_n`` (8 ps), where the capture gains from the fill; with the clock
nets bare it keeps 17 ps. At the chip, the func bound of 18 ps is the
NCO's ``part_b_low[23]`` in ``u_mod2``. The moved launch there counts the
whole 0.240 ns by which the fill delays the chip's clock arrivals, most of
it on the trunk and tree that launch and capture share, so the real slack
lies nearer the 0.173 to 0.180 ns of the timed cases. Hold is least at an
SRAM data input of ``u_ram`` (``A_DIN[2]``), 34 ps at the chip and 46 ps
at the partition, with the launching register's clock moved alone by up to
95 ps at the fast corner.

In shift, the worst chip path runs from the ``scan_en`` pad to the scan
enable of the falling-edge register ``u_spi_slave.spi_miso``, and no
endpoint lies within 0.5 ns of failing, so the bound is the worst slack
with bare clock nets less the largest clock shift.

The fill delays the chip's clock arrivals by at most 0.240 ns at the slow
corner, against 3.2 ns of room between the flat insertion (2.79 ns) and its
limit of 6.0 ns. Skew, slew and capacitance are not judged with the fill.

Capacitance by layer
--------------------

Each layer's fill is extracted on its own as well, and the check fails if
a layer that the fill script fills has no shape or adds no capacitance. The
figures are from the typical extraction of the A0 layouts:

===========  ==========  ==========  ============  ========
level        fill layer  shapes      added (fF)    of total
===========  ==========  ==========  ============  ========
partition    Metal1      33,584      637.7         0.67%
partition    Metal2      51,596      1,003.7       1.06%
partition    Metal3      50,593      3,099.5       3.27%
partition    Metal4      53,334      3,261.0       3.44%
partition    Metal5      45,251      3,052.5       3.22%
partition    TopMetal1   3,454       1,172.0       1.24%
partition    all         237,812     11,501.9      12.14%
top          Metal1      278,669     618.7         0.32%
top          Metal2      399,978     1,618.6       0.83%
top          Metal3      318,920     3,675.1       1.89%
top          Metal4      363,571     4,802.1       2.47%
top          Metal5      321,951     4,473.0       2.31%
top          TopMetal1   24,181      2,250.8       1.16%
top          TopMetal2   28,488      627.8         0.32%
top          all         1,735,758   17,386.7      8.96%
===========  ==========  ==========  ============  ========

The top's counts include the partitions' own fill, which lies inside their
outlines where no top wire reaches. The chip's TopMetal2 over each
placement adds 26.5 to 32.9 fF to the partition's nets (0.03%), through the
gaps of the partition's TopMetal1 straps. The layers do not add up to the
whole, because each layer's fill also screens the others. The top's
TopMetal2 supply straps over the partitions are not in the partition's
extraction, in sign-off's run or here.

The grounded fill should only add capacitance. The extractor grounds
couplings below 0.1 fF, and with the fill 37 of the changed partition's
nets and 53 of the top's lose up to 0.038 fF (``_06846_``, 0.732 to
0.694 fF). The check fails if a net loses more than that threshold.

In the partition, the nets that the fill loads most are a scan output,
the clock root and the context enables (up to 32 fF on a net of 171 fF).
At the top they are register tree and long signal nets (up to 93 fF on a
clock net of 236 fF). The drivers that lost most slack, up to 0.86 ns,
drive long nets with small cells on paths with 2.2 ns or more to spare. The
worst of them is the top's path from ``u_clock_reset.phase`` to the DAC
output stage's load select, where a NAND2 of the smallest size drives
145 fF and takes 1.7 ns with the fill, and the path keeps 1.42 ns.

Runs and bad inputs
-------------------

The extraction without fill gives sign-off's slow and fast parasitics line
for line (apart from the date) at both levels, and at the partition the
timing without fill gives sign-off's slacks within 0.5 ps, with the
budgets' reference found and with it held; the check asserts all three.
Every clock net with parasitics is taken bare in the third case; the six
without are the four clock port nets at the pads and two leaf nets that
drive nothing. A chip configuration takes about 5 minutes, most of it the
top's extraction with 1.7 million fill shapes (single-threaded, 1.2 GB),
and a partition about 2 minutes.

Three bad inputs, in a scratch folder, made the check fail:

* The changed partition's GDS with its Metal3 fill (50,139 shapes)
  removed: ``FAIL fill capacitance: partition Metal3 0 shapes add
  0.0 fF``.
* The changed partition's functional SDC with the clock period cut from
  7.692 to 7.620 ns, where sign-off's parasitics still leave 6 ps:
  ``FAIL setup func slow: -0.064 ns with fill (-0.064 on every net, -0.056
  with bare clock nets, 0.042 with bare data nets, -0.062 with the
  launching clock moved alone; 0.006 ns without)``. The timing without
  fill then also differs from sign-off's run on the real SDC, and that
  verdict failed too.
* The chip's functional SDC with the core clock period cut by 30 ps, to
  7.662 ns, where every timed case still passes and only the launching
  clock moved alone fails: ``FAIL setup func slow: -0.012 ns with fill
  (0.143 on every net, 0.150 with bare clock nets, 0.251 with bare data
  nets, -0.012 with the launching clock moved alone; 0.258 ns without)``.

Not covered: the floating fill's own potential, which no extraction here
can give; skew, slew and capacitance limits with the fill; the top's
TopMetal2 straps over the partitions; and crosstalk, which no limit asks
for.


Release 1.5
-----------

Release 1.5 laid both levels out again, and ``make signoff`` on commit
7b75bf0 ran the check on the new layouts. It missed at three places, which
``signoff/pending`` then listed:

======================  =========================  ==========  ==========  =========
configuration           func setup, least bound    with fill   without     hold
======================  =========================  ==========  ==========  =========
``modulator``           ``scan_out[0]``            -0.124      +0.196      +0.041
``modulator_eco``       ``scan_out[0]``            -0.131      +0.197      +0.040
``harz_tsp``            ``prod_high[23]`` (mixed)  -0.013      +0.228      +0.030
``harz_tsp_eco``        ``prod_high[23]`` (mixed)  -0.017      +0.229      +0.029
``harz_tsp_a1``         ``prod_high[23]`` (mixed)  -0.016      +0.229      +0.029
======================  =========================  ==========  ==========  =========

At the partition the miss was the wire from the scan chain's last register
to ``scan_out[0]``, which a 1x buffer drove. At the chip the miss was the
bound that moves the launching clock alone by its fill delay (0.27 ns). The
extraction of the top with grounded Metal5 fill also lowered 51 nets by up
to 1.3 fF (53 by up to 1.8 fF at A1), against the check's 0.1 fF.

Release 1.6
-----------

Release 1.6 laid both levels out again with a 4x scan-out buffer, a
partition setup repair margin of 0.25 ns with the scan enable held low,
and Metal5 fill kept 0.8 um from the layer's wires
(``runs/release_1_6.rst``). The check passes at all five configurations
with no pending row. Least slack in ns, the bound that counts with the
fill, the figure without it and the endpoint of the least bound:

=================  ==========  =======  ======  =======  ================================================
configuration      func setup  without  hold    without  least setup bound at
=================  ==========  =======  ======  =======  ================================================
``modulator``      +0.195      +0.408   +0.054  +0.083   ``g_lane[1].u_lane.u_nco.part_a_low[23]``
``modulator_eco``  +0.197      +0.306   +0.055  +0.083   ``g_lane[1].u_lane.u_nco.part_a_low[23]``
``harz_tsp``       +0.170      +0.452   +0.007  +0.045   ``u_mod2/g_lane[1].u_lane.u_nco.part_a_low[23]``
``harz_tsp_eco``   +0.173      +0.453   +0.007  +0.044   ``u_mod2/g_lane[1].u_lane.u_nco.part_a_low[23]``
``harz_tsp_a1``    +0.173      +0.453   +0.007  +0.044   ``u_mod2/g_lane[1].u_lane.u_nco.part_a_low[23]``
=================  ==========  =======  ======  =======  ================================================

The least hold with the fill is at a scan flip-flop's scan enable pin in
shift at every chip configuration, where the fill on the clock nets alone
makes the capture later. The most that any net of the top loses in the
extraction with grounded fill is 0.019 fF, and of the partition 0.036 fF,
within the check's 0.1 fF.
