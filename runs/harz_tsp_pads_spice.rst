Output pads simulated at the board's 10 pF
==========================================

Every output pad (``sg13g2_IOPadOut16mA``) drives the board's 10 pF, but
the kit's Liberty states a ``max_capacitance`` of 2.095 pF at the slow
corner, 4.213 pF at the typical and 6.496 pF at the fast one. The chip's
timing at the pins rested on the tables beyond that limit.
``make check-pads`` now simulates the pad in ngspice and times the pins
again with the simulated delays. It also gives the peak supply currents
of every output pad for the package. This record is from the development
build of release 1.3's layouts (the chip and revision A1 as signed off),
and the release 1.4 run (commit e97e1dd) gave the same tables.

Setup
-----

The deck is ``flow/checks/pads_deck.sp``. It reads the kit's SPICE netlist
of the pad (``libs.ref/sg13g2_io/spice``) and the kit's ngspice models, with
the kit's ``.spiceinit`` copied beside it and ``PDK=ihp-sg13g2``. Supplies
and temperature are read from each pad Liberty file, and the thresholds
too (50% delay, 10% to 90% slew, slew derate 1).

======  ==================================  =====  =====  ======  ==============================
corner  Liberty                             VDD    IOVDD  temp    models
======  ==================================  =====  =====  ======  ==============================
slow    sg13g2_io_slow_1p08V_3p0V_125C      1.08   3.0    125 C   mos_ss, res_wcs, dio_ss
typ     sg13g2_io_typ_1p2V_3p3V_25C         1.20   3.3    25 C    mos_tt, res_typ, dio_tt
fast    sg13g2_io_fast_1p32V_3p6V_m40C      1.32   3.6    -40 C   mos_ff, res_bcs, dio_ff
======  ==================================  =====  =====  ======  ==============================

The input ``c2p`` gets a linear ramp whose 10% to 90% time is the slew
that the routed netlist shows at that pad's input. A timing session reads
each signed-off netlist of both levels with sign-off's parasitics at each
corner and writes that slew, from 0.08 ns (``dac_clk``) to 1.55 ns
(``scan_out[2]``) at the slow corner. The load is one capacitor at the
pad. The plan gives no package parasitics, so none is simulated.

The kit's antenna diode model ``darea`` did not simulate as it stands. Its
soft breakdown (BV 11.64 V, NBV 48.9) makes ngspice 45 apply its
breakdown voltage limiting at every reverse bias, and the gate protection
diode of the NMOS driver sits at 0 V once the gate is low. Every run at
every corner stopped there with a time step too small::

    doAnalyses: TRAN:  Timestep too small; time = 2.7925e-09, timestep = 1.25e-23:
    trouble with node "d.xpad.xnclamp.xdgate.d1#internal"

No solver option moved the failure (gear, sparse, rshunt, gmin, itl4,
reltol). Without NBV, or without TT, the run goes through. The check
therefore copies the kit's diode library into the build folder at run
time and drops NBV from ``darea`` alone, which leaves a hard breakdown at
11.64 V. The soft breakdown current that this removes is under 50 nA at
3.6 V. Every other model is the kit's as it stands.

At 2.1 pF against the tables
----------------------------

Each corner is simulated at the smallest, the median and the largest
input slew of the chip's output pads, and compared with the tables at that
slew and 2.1 pF. The tolerance is 15%.

======  ================  =================  =================  ===============  ===============
corner  input slews (ns)  rise delay         fall delay         rise slew        fall slew
======  ================  =================  =================  ===============  ===============
slow    0.08 to 1.56      -9.8% to -7.1%     -11.0% to -10.5%   -5.9%            -5.2% to -5.1%
typ     0.05 to 0.94      -9.0% to -6.5%     -11.7% to -11.2%   -6.2% to -6.1%   -5.6% to -5.5%
fast    0.04 to 0.62      -8.5% to -6.9%     -12.3% to -12.0%   -6.1%            -6.3% to -6.2%
======  ================  =================  =================  ===============  ===============

For example at the slow corner and 0.363 ns in, the table gives 2.960 ns
rising and 2.781 ns falling, and ngspice 2.687 ns and 2.488 ns. The
simulated pad is faster by the same share at every corner and slew. The
netlist is the kit's schematic netlist without layout parasitics, which
is the likely reason.

At 10 pF against the tables
---------------------------

All 37 output pads were simulated at their own input slews. ngspice
against the tables at 10 pF:

======  ================  =================  ===============  ===============
corner  rise delay        fall delay         rise slew        fall slew
======  ================  =================  ===============  ===============
slow    -7.4% to -5.8%    -8.6% to -8.2%     -2.2%            -2.0%
typ     -6.9% to -5.4%    -8.7% to -8.4%     -2.8%            -2.3%
fast    -6.7% to -5.8%    -8.8% to -8.5%     -3.5% to -3.4%   -2.8%
======  ================  =================  ===============  ===============

===============  =========  ============  ==============  ============  ==============
pad, slow        slew in    rise, table   rise, ngspice   fall, table   fall, ngspice
===============  =========  ============  ==============  ============  ==============
``dac_clk``      0.081      4.262         3.946           4.048         3.702
``dac_i[0]``     0.645      4.520         4.214           4.081         3.744
``dac_i[9]``     0.148      4.286         3.972           4.048         3.709
``spi_miso``     1.337      4.876         4.585           4.127         3.777
``scan_out[2]``  1.555      4.992         4.704           4.140         3.786
===============  =========  ============  ==============  ============  ==============

The tables reach 15 pF, so 10 pF is interpolated, and they hold there as
well as at 2.1 pF. They are 6% to 9% slower than the simulation at 10 pF,
the same share as at 2.1 pF.

Budgets at the pins
-------------------

One timing session per database, mode and corner reads both levels'
netlists and sign-off's parasitics, the mode's constraints with their
uncertainties and 5% derates, and reports the output ports first with the
tables and then with every pad's ``c2p`` to ``pad`` arc set to its
simulated delays (the derates apply to both). The ``dac_clk`` pad is set
too, so the forwarded clock at the pin moves with it. A budget must hold
with both sets of delays, and the check fails if either set leaves a timed
port without a slack. The tables give the lower setup slack at every pin,
and the simulated delays give the lower hold slack at ``spi_miso`` and the
scan outputs. Worst slack in ns:

=========  =====  ======  ============  ============  ==============  ============  ==============
database   mode   corner  ports         setup tables  setup ngspice   hold tables   hold ngspice
=========  =====  ======  ============  ============  ==============  ============  ==============
A0         func   slow    ``dac_i``     3.342         3.366           5.257         5.274
A0         func   slow    ``dac_q``     3.651         3.679           5.223         5.239
A0         func   slow    ``spi_miso``  10.315        10.620          32.639        32.310
A0         func   fast    ``dac_i``     4.011         4.020           5.564         5.571
A0         func   fast    ``dac_q``     4.094         4.105           5.547         5.554
A0         func   fast    ``spi_miso``  15.468        15.593          28.324        28.198
A0         shift  slow    ``scan_out``  19.867        20.170          7.756         7.422
A0         shift  fast    ``scan_out``  25.746        25.872          3.027         2.900
A1         func   slow    ``dac_i``     3.343         3.366           5.257         5.273
A1         func   slow    ``dac_q``     3.651         3.679           5.223         5.239
A1         func   slow    ``spi_miso``  10.311        10.617          32.642        32.313
A1         func   fast    ``dac_i``     4.011         4.021           5.564         5.571
A1         func   fast    ``dac_q``     4.093         4.105           5.547         5.554
A1         func   fast    ``spi_miso``  15.467        15.592          28.325        28.199
A1         shift  slow    ``scan_out``  19.866        20.169          7.756         7.422
A1         shift  fast    ``scan_out``  25.746        25.872          3.027         2.900
=========  =====  ======  ============  ============  ==============  ============  ==============

In shift the DAC and ``dac_clk`` pins are timed against the tester too,
and hold there with at least 2.475 ns (fast) with the simulated delays.
In A1 the FORMAT register (``spare_g16_sdfrbpq_1_0``) was also held at 0
and at 1, with the tables and with the simulated delays. Both give the
same slacks as FORMAT free, because the format acts ahead of the DAC
registers and not between them and the pads.

The DAC window gains 0.02 to 0.03 ns, since the clock and the data leave
through the same pad and the simulation shortens both. ``spi_miso`` gains
0.3 ns of setup at the slow corner. The scan outputs lose 0.33 ns of hold
at the slow corner and 0.13 ns at the fast one, with 7.4 ns and 2.9 ns
left. No budget fails with either set of delays. The table figures agree
with sign-off's own to 1 ps (``dac_i[0]`` setup 3.342 ns here and 3.341 ns
in sign-off's functional slow run).

The whole check took 2 minutes 37 seconds: 6 timing sessions for the
slews, 125 ngspice runs (4 at a time, 1 thread each) and 8 timing sessions
for the budgets.

Peak supply currents
--------------------

Every 10 pF run also measures the peak current drawn from IOVDD while the
output rises and the peak current sunk into IOVSS while it falls. The
supplies are ideal sources at the die. The peak is set by the driver and
the load and not by the input slew, so all 37 pads give the same figures
to 0.1 mA at each corner:

======  ==================  ===============  ==================  ===============
corner  10% to 90% rise     IOVDD peak       10% to 90% fall     IOVSS peak
======  ==================  ===============  ==================  ===============
slow    3.665 ns            8.7 mA           3.474 ns            9.0 mA
typ     2.378 ns            14.7 mA          2.212 ns            15.3 mA
fast    1.671 ns            22.8 mA          1.569 ns            23.3 mA
======  ==================  ===============  ==================  ===============

The sums below take every output of a side as switching the same way on
one edge. The 16 data outputs of each DAC load on the core edge at which
``dac_clk`` falls. ``dac_clk`` is counted in both sums of the bottom side,
although it falls on that edge, so its IOVDD sum is high by one pad. Each
output is grouped with the nearest IOVDD and IOVSS pair on its own side,
named by pad numbers (IOVDD/IOVSS) as in the integration notes. The check
takes the pad order from the chip's layout settings. The top
side has two pairs: the scan outputs (pads 45 to 47) sit next to pads 42
and 41, and ``spi_miso`` (pad 53) is nearer pads 58 and 57. The left side
has inputs only. The peaks of different pads are added as if they fell at
the same instant, so the sums are an upper bound. The figures are those of
A0, and A1 gives the same to 0.1 mA:

======  ==========  =====  =======  =================  ==================
side    pair        pads   corner   IOVDD rising (mA)  IOVSS falling (mA)
======  ==========  =====  =======  =================  ==================
bottom  10/12       17     slow     147.8              152.7
bottom  10/12       17     typ      249.6              260.0
bottom  10/12       17     fast     388.4              396.4
right   31/32       16     slow     139.1              143.7
right   31/32       16     typ      234.9              244.7
right   31/32       16     fast     365.6              373.0
top     42/41       3      slow     26.1               26.9
top     42/41       3      typ      44.0               45.9
top     42/41       3      fast     68.5               69.9
top     58/57       1      slow     8.7                9.0
top     58/57       1      typ      14.7               15.3
top     58/57       1      fast     22.8               23.3
top     both        4      slow     34.8               35.9
top     both        4      typ      58.7               61.2
top     both        4      fast     91.4               93.3
left    78/77       0      any      0                  0
======  ==========  =====  =======  =================  ==================

The fast corner is the worst, with up to 396 mA through the bottom pair.
These figures are given to the package and are not judged, but the check
fails if any simulation lacks one of its current measurements.

Bad inputs
----------

Each was run with ``PADS_OUT`` in a scratch folder and a scratch copy of
the deck or the constraints.

==================================  ======  =============================================
scratch input                       result  one failure printed
==================================  ======  =============================================
deck with ``mos_tt`` for both       FAIL    slow rise delay at 0.363 ns: 2.286 ns against
transistor libraries                        2.960 ns in the table (-22.8%, fall -29.5%,
                                            rise slew -16.0%)
deck including the pad netlist      FAIL    Could not find include file
under a wrong name                          .../sg13g2_io.spi.missing, 125 of 125
                                            simulations without all four measurements
shift constraints holding           FAIL    a0_shift_slow hold at ``scan_out[1]``:
``scan_out`` 7.6 ns after the edge          -0.178 ns with the simulated pad delays,
                                            0.156 ns with the tables
functional constraints with         FAIL    a0_func_slow all setup at spi_miso: -0.085 ns
``spi_miso`` output delay -max              with the Liberty tables, 0.220 ns with the
15.4 ns (5.0 ns)                            simulated pad delays (A1 -0.089 ns and
                                            0.217 ns, FORMAT free, 0 and 1)
deck without the                    FAIL    measurement fall_iovss_peak missing in
``fall_iovss_peak`` measurement             .../slow_10pF_0.345_0.295/ngspice.log,
                                            125 of 125 simulations without all 6
                                            measurements
==================================  ======  =============================================

The third row is the case that the simulation is for: the tables pass the
scan outputs' hold at the slow corner and the simulated delays do not.
The fourth is the opposite case. Judged by the simulated slack alone, as
the check did before, the same constraints pass (A0, functional mode,
slow corner, ``spi_miso``):

=====================  ============  =============  ==========
budget judged with     setup tables  setup ngspice  check-pads
=====================  ============  =============  ==========
simulated delays only  -0.085 ns     0.220 ns       PASS
both sets of delays    -0.085 ns     0.220 ns       FAIL
=====================  ============  =============  ==========

What was not checked
--------------------

- No package parasitics: the plan gives none. A bond wire and lead add
  inductance and capacitance that this load leaves out.
- Simultaneous switching noise is not simulated. The supplies are ideal
  at the die, so the ground bounce that the summed currents cause in the
  package inductance is left out, and the DAC window is judged at the die
  pads. The plan gives no package model.
- The wrong-corner deck gave typical transistors at all corners. At the
  slow corner it lands far outside the tolerance, but at the fast corner
  it lands within 3% of the tables, so the 15% tolerance does not catch a
  typical-for-fast swap there.
- The pad netlist has no layout parasitics, and the ``darea`` model runs
  without its soft breakdown (see Setup).
