Power at every corner
=====================

Sign-off measures the workload's power at the typical corner only, as one
figure for each level. The package and board teams need it at the slow and
fast corners as well, and split between the core supply (VDD) and the pads'
I/O supply (IOVDD). ``make power-corners`` computes it for the partition,
the chip at revision A0 and the chip at revision A1, from the sign-off
runs, and writes the tables below into ``build/checks/power_corners/``.
The tables are from the development build of release 1.3's layouts, and
the release 1.4 run (commit e97e1dd) gave the same. The figures describe the layouts as they
are. They are not goals.

Results
-------

The chip draws 135.7 mW at the slow corner, 165.2 mW at the typical one and
200.7 mW at the fast one. Revision A1 differs from A0 by less than 0.01 mW
at every corner. About a third of the chip's power is the board's 10 pF on
each output pad, switched at the I/O supply.

=============  ===============  ========  ==========  ==========  ================  ==================
level          corner           VDD (mW)  IOVDD (mW)  total (mW)  VDD leakage (uW)  IOVDD leakage (uW)
=============  ===============  ========  ==========  ==========  ================  ==================
modulator      slow_1p08V_125C  17.300    0.000       17.300      19.24             0.000
modulator      typ_1p20V_25C    21.071    0.000       21.071      4.26              0.000
modulator      fast_1p32V_m40C  25.835    0.000       25.835      9.55              0.000
harz_tsp       slow_1p08V_125C  83.404    52.299      135.703     101.97            0.204
harz_tsp       typ_1p20V_25C    101.546   63.614      165.160     31.65             0.031
harz_tsp       fast_1p32V_m40C  124.344   76.338      200.682     85.26             0.055
modulator_eco  slow_1p08V_125C  17.309    0.000       17.309      19.30             0.000
modulator_eco  typ_1p20V_25C    21.080    0.000       21.080      4.27              0.000
modulator_eco  fast_1p32V_m40C  25.846    0.000       25.846      9.58              0.000
harz_tsp_eco   slow_1p08V_125C  83.436    52.270      135.706     102.22            0.204
harz_tsp_eco   typ_1p20V_25C    101.580   63.579      165.159     31.70             0.031
harz_tsp_eco   fast_1p32V_m40C  124.386   76.296      200.681     85.37             0.055
harz_tsp_a1    slow_1p08V_125C  83.441    52.270      135.711     102.22            0.204
harz_tsp_a1    typ_1p20V_25C    101.584   63.579      165.163     31.70             0.031
harz_tsp_a1    fast_1p32V_m40C  124.390   76.296      200.686     85.37             0.055
=============  ===============  ========  ==========  ==========  ================  ==================

``harz_tsp`` is the chip at A0 over the partition ``modulator``, and
``harz_tsp_eco`` the A0 top over the changed partition.
``harz_tsp_a1`` is the chip at A1 over the changed partition
``modulator_eco``, whose own figures are listed because A1 counts them. The
leakage is part of each total. At the slow corner (125 C) the chip leaks
0.10 mW from VDD, of which the four partitions take 0.077 mW, and 0.2 uW
from IOVDD. The power falls from the typical to the slow corner and rises
to the fast one roughly with the square of the supply voltage. Leakage at the
fast corner exceeds the typical one, because the kit's fast cells leak more
at -40 C than its typical cells at 25 C.

The pads' share of the chip:

=============  ===============  ================  =========================  =========================
level          corner           pads on VDD (mW)  pad drivers on IOVDD (mW)  10 pF loads on IOVDD (mW)
=============  ===============  ================  =========================  =========================
harz_tsp       slow_1p08V_125C  0.033             5.986                      46.313
harz_tsp       typ_1p20V_25C    0.041             7.576                      56.038
harz_tsp       fast_1p32V_m40C  0.054             9.648                      66.690
harz_tsp_eco   slow_1p08V_125C  0.033             5.983                      46.287
harz_tsp_eco   typ_1p20V_25C    0.041             7.572                      56.007
harz_tsp_eco   fast_1p32V_m40C  0.054             9.642                      66.653
harz_tsp_a1    slow_1p08V_125C  0.033             5.983                      46.287
harz_tsp_a1    typ_1p20V_25C    0.041             7.572                      56.007
harz_tsp_a1    fast_1p32V_m40C  0.054             9.642                      66.653
=============  ===============  ================  =========================  =========================

At the typical corner the 32 DAC data pads toggle at 26.7 million edges a
second on average and take 46.5 mW together in their 10 pF, and
``dac_clk`` takes 7.08 mW. ``scan_out[0]`` and ``scan_out[2]`` take another
2.5 mW, because in functional operation they show the last register of
their scan chains, which toggles with the workload's data. Sign-off puts
10 pF on them too. A board that leaves them open saves most of that.

Method
------

Every figure comes from the same inputs as sign-off's ``power`` check of
the level, with only the corner changed.

* Activity. The toggle rate and duty of every pin come from sign-off's own
  activity file of the level (``activity/activity.tcl``), made from the
  gate-level run of the workload case (``test=workload``) on the routed
  netlist. That run has no cell delays, so glitch power is left out. The
  workload runs at the signed-off period of 7.692 ns, so the same activity
  holds at every corner. The run reports every pin as annotated.
* Layout and parasitics. The routed database of sign-off's run
  (``layout/final.odb``) with the parasitics of sign-off's timing at the
  same corner (``parasitics/<corner>.spef``: maximum RC at slow, minimum RC
  at fast).
* Ports. The loads and input transitions of sign-off's power run
  (``power/ports.sdc``). At the chip they put the board's 10 pF on every
  output pad.
* Models. The kit's cell, pad and SRAM Liberty of the corner, and the
  partition's timing model of the corner that the chip's sign-off names.
  As in sign-off's power run, the clocked arcs of every macro model are made
  combinational, without which the timer takes no activity behind a
  macro's outputs. At the typical corner the script holds its macro models
  to sign-off's own copies, byte for byte, and its cell and pad models to
  the ones that sign-off read.
* Timer. The timer of sign-off's power check, with one thread, reports
  each instance's internal, switching and leakage power.
* Partitions. The partition's timing model carries no power, so the timer
  gives each placement nothing. Sign-off counts every placement with the
  partition's own figure at the typical corner. The script does the same at
  each corner, with the partition's own figure at that corner: ``modulator``
  in A0 and ``modulator_eco`` in A1. Each of these comes from the
  partition's own workload run, as in sign-off.

At the typical corner the script must reproduce sign-off's ``power_mw``
within 0.1%, or it fails. All four levels agree to 0.0001%:

.. code-block:: text

   power_corners: PASS modulator at typ_1p20V_25C: 21.071 mW against sign-off's 21.071 mW (-0.0000%, at most 0.1%)
   power_corners: PASS harz_tsp at typ_1p20V_25C: 165.160 mW against sign-off's 165.160 mW (+0.0000%, at most 0.1%)
   power_corners: PASS modulator_eco at typ_1p20V_25C: 21.080 mW against sign-off's 21.080 mW (-0.0000%, at most 0.1%)
   power_corners: PASS harz_tsp_a1 at typ_1p20V_25C: 165.163 mW against sign-off's 165.163 mW (+0.0000%, at most 0.1%)

Split by supply
---------------

The timer gives a pad one figure. It adds the internal power groups of
both supplies (``related_pg_pin`` iovdd and vdd), each weighted by the
toggle rate of its own related pin, and adds the leakage of both supplies.
For switching power it takes the ``voltage_map`` value of the pin's
``related_power_pin``. The pad side of an output pad is related to iovdd,
so the 10 pF switch at 3.0, 3.3 and 3.6 V at the three corners, which is
correct. The pad's core side (``p2c`` of an input pad) is related to vdd.
The timer's report cannot split the pad's figure between the supplies, so
the script does that from the pad Liberty of the corner:

* Internal power of each group is the average of its rise and fall table,
  read at the timer's slew of the related input for that edge and at the
  timer's load of the output net (10 pF on a pad output), times the
  output's toggle rate. It is booked to the group's ``related_pg_pin``. The
  tables are read linearly, and linearly beyond their last point, as the
  timer reads them.
* Switching power of each output is the toggle rate times the load times
  the square of its ``related_power_pin`` voltage, divided by two. It is
  booked to that supply.
* Leakage of each group is booked to its ``related_pg_pin``, weighted by
  the probability of its ``when`` condition from the pins' duties, taken as
  independent, as the timer takes them. Unconditional groups count only
  where a cell has no conditional one.

Every standard cell, SRAM and partition is on VDD. The script holds each
pad's two supplies together to the timer's own figure for that pad, within
0.5%, or fails. All 80 pads agree within 0.012% at every corner, a
difference that comes from the activity, which the timer prints to six
digits. The script fails
as well on a missing input, on a timer warning other than the pad cells'
missing layout masters, on a Liberty table that it cannot read, and on a
pad pin without activity from the workload.

Bad inputs
----------

Each case was made in a scratch copy of the chip's sign-off run, outside
the repository, and run with ``POWER_LEVELS`` set to the partition and
that copy:

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - input
     - make exit
     - message
   * - slow corner SPEF of the chip removed
     - 2
     - ``FAIL power_corners: missing file .../parasitics/slow_1p08V_125C.spef``
   * - activity lines of ``u_pad_bottom_dac_q0`` removed
     - 2
     - ``FAIL power_corners: u_pad_bottom_dac_q0.u_cell/c2p: the pad pin has no
       activity from the workload (propagated)``
   * - sign-off's ``power_mw`` raised by 1%
     - 2
     - ``power_corners: FAIL harz_tsp at typ_1p20V_25C: 165.160 mW against
       sign-off's 166.812 mW (-0.9901%, at most 0.1%)``
   * - one row of a pad ``rise_power`` table cut to two values in the slow
       pad Liberty
     - 2
     - ``FAIL power_corners: the timer warned at ...: [WARNING STA-1259] ...
       line 2688, rise_power row has 2 columns but axis has 6.``

The script's own table reader was given the same cut Liberty directly and
stopped at ``sg13g2_IOPadOut16mA/pad/iovdd/rise_power: table size does not
match its indices``.

Not covered
-----------

* Glitch power, because the activity comes from a run without delays.
* The chip's own activity inside the partitions. Each partition counts
  with its own workload run, as in sign-off.
* Peak currents. The currents that follow from these figures are averages
  over the workload.
* The board's power into the input pads. The board's drivers switch the
  pad input capacitance, so that power is not drawn from the chip's
  supplies.
* The kit's fast SRAM models are characterized at -55 C, not -40 C. The
  SRAMs draw only a few microwatts on the workload in their models, at
  every corner.
* The pads' power at 10 pF rests on the kit's tables beyond the pad's
  stated load limit, as their timing does.

Twelve timer runs, four at a time, take about 40 seconds.
