Timing with the metal fill
==========================

Sign-off extracts the routed databases, which hold no metal fill, while
the GDS that ships is filled on every metal. ``make check-fill-timing``
extracts each configuration's signed-off database with the fill of its
GDS added as grounded metal, which bounds each net's capacitance with the
floating fill from above (``doc/plan.rst``, section Metal fill), and times
setup at the slow corner and hold at the fast corner in both modes. It
passes at all five configurations. No layout was changed.

The figures below are from the development build of release 1.3's layouts;
``runs/fill_timing/`` holds the full report of each configuration as the
check writes it, with the ten worst setup endpoints with and without the
fill, the drivers that lost most slack and the nets that the fill loaded
most. The release run rewrites these reports.

Worst slack
-----------

"With fill" is the worse of two cases: the fill on every net, and the fill
on data nets with the clock nets as sign-off extracts them. The chip
configurations are timed flat across both levels.

==============  ======  ======  ===========  ===========  =============  ========
configuration   mode    check   without fill every net    clocks bare    change
==============  ======  ======  ===========  ===========  =============  ========
modulator       func    setup   0.204        0.134        0.127          -0.077
modulator       func    hold    0.086        0.104        0.102          +0.017
modulator       shift   setup   12.896       12.826       12.819         -0.077
modulator       shift   hold    0.086        0.104        0.102          +0.017
modulator_eco   func    setup   0.078        0.009        0.017          -0.070
modulator_eco   func    hold    0.086        0.104        0.102          +0.017
modulator_eco   shift   setup   12.771       12.701       12.709         -0.070
modulator_eco   shift   hold    0.086        0.104        0.102          +0.017
harz_tsp        func    setup   0.288        0.173        0.180          -0.115
harz_tsp        func    hold    0.086        0.100        0.102          +0.015
harz_tsp        shift   setup   2.961        2.903        2.786          -0.175
harz_tsp        shift   hold    0.086        0.100        0.102          +0.015
harz_tsp_eco    func    setup   0.288        0.173        0.180          -0.115
harz_tsp_eco    func    hold    0.086        0.100        0.102          +0.015
harz_tsp_eco    shift   setup   2.961        2.903        2.786          -0.175
harz_tsp_eco    shift   hold    0.086        0.100        0.102          +0.015
harz_tsp_a1     func    setup   0.288        0.173        0.180          -0.115
harz_tsp_a1     func    hold    0.086        0.100        0.102          +0.015
harz_tsp_a1     shift   setup   2.959        2.902        2.787          -0.172
harz_tsp_a1     shift   hold    0.086        0.100        0.102          +0.015
==============  ======  ======  ===========  ===========  =============  ========

Slacks in ns, setup at the slow corner, hold at the fast corner. The
partition is timed in sign-off's own timer, and its "without fill" column
must equal sign-off's slack within 0.5 ps, which the check asserts. The chip
is timed flat as ``make check-flat`` times it, and its column equals that
check's figures.

The changed partition keeps 9 ps, on the recovery check of
``g_lane[1].u_lane.u_ramp.table_change``, whose reset arrives through the
partition's reset tree. The partition's worst setup endpoint becomes
``scan_out[1]`` (0.127 ns), whose port budget counts from the mean clock
arrival. At the chip the worst func path stays inside the partitions, on
the NCO's ``part_b_low[23]`` in all four placements. In shift, the worst
path runs from the ``scan_en`` pad to the scan enable of the falling-edge
register ``u_spi_slave.spi_miso``. With the clock nets bare, that
register's capturing clock comes earlier, and the slack falls by 117 ps.

Capacitance by layer
--------------------

Each layer's fill is extracted on its own as well, and the check fails if
a layer that the fill script fills has no shape or adds no capacitance. The
figures are from the typical extraction of release 1.3's A0 layouts:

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
whole, because each layer's fill also screens the others.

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
for line (apart from the date) at both levels, which the check asserts.
A chip configuration takes about 4.5 minutes, most of it the top's
extraction with 1.7 million fill shapes (single-threaded, 1.2 GB), and a
partition half a minute.

Two bad inputs, on the changed partition in a scratch folder, made the
check fail:

* The partition GDS with its Metal3 fill (50,139 shapes) removed:
  ``FAIL fill capacitance: partition Metal3 0 shapes add 0.0 fF``.
* The partition's functional SDC with the clock period cut from 7.692 to
  7.620 ns, where sign-off's parasitics still leave 6 ps:
  ``FAIL setup func slow: -0.064 ns with fill (0.006 ns without)``.

Not covered: the floating fill's own potential, which no extraction here
can give; a launching clock branch at the grounded bound with a capturing
branch at none (see the plan); and crosstalk, which no limit asks for.
