=================
Integration notes
=================

This page tells you what the Harz-TSP implementation hands over, where each
view comes from, and what you must keep when you place the chip in a package
or a larger assembly. The design itself is specified in ``doc/plan.rst`` and
its pins in ``doc/interface.rst``.


Hand-off views
==============

Every view is rebuilt from the repository with ``make``. None of them is kept
in the repository, because each follows from the RTL, the constraints and the
scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - file under ``build/``
     - made by
   * - chip GDS with seal ring and fill
     - ``harz_tsp/final.gds``
     - ``make gds-harz_tsp``, which merges the partition's GDS
   * - partition GDS
     - ``modulator/final.gds``
     - ``make gds-modulator``
   * - partition LEF
     - ``modulator/views/modulator.lef``
     - ``make views-modulator``
   * - partition Liberty, slow, typical and fast
     - ``modulator/views/modulator_{slow,typ,fast}.lib``
     - ``make views-modulator``, one corner per session
   * - routed netlists
     - ``modulator/final.v``, ``harz_tsp/final.v``
     - ``make route-modulator route-harz_tsp``
   * - parasitics
     - ``signoff/<level>/`` (extracted by sign-off at every corner)
     - ``make signoff``
   * - constraints
     - ``constraints/<level>_{func,shift}.sdc`` in the repository
     - written by hand

Each Liberty view of the partition is written with its port drivers taken
out of the constraints, because a timing model counts the driving cell into
every arc. Write a new view only in a session that holds one corner, since a
session with several corners gives the fast view the slow corner's
clock-to-output and hides hold misses at the top.


Partition budgets
=================

The partition ``modulator`` registers every input at its pin and drives every
output from a flip-flop. Its constraints give each port 70% of the clock
period outside the partition (5.38 ns of 7.692 ns) and keep 30% inside. Of
the outside share, 3.08 ns is for the route between the partition pin and the
top's register, and the rest for that register's own side. The budget holds
for all four placements, because the placements mirror each other about the
spine's centre, where the top registers that face the partition pins are
placed.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - ports
     - direction
     - budget outside the partition
   * - ``bw_*``, ``ctx_*``
     - in
     - arrival at most 5.38 ns after the clock at the partition's registers
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - out
     - required at most 5.38 ns before the next clock edge
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - as the data inputs, and at 50 ns in the ``shift`` mode
   * - ``clk``
     - in
     - the top balances its own registers to the partition's clock latency
       (0.92 ns at the slow corner in the current view)

The partition's supply pins are on TopMetal1. The top joins them from its
TopMetal2 straps through TopVia2.


Pads and package
================

The 80 pads, 20 a side, and their order are listed in ``doc/interface.rst``.
The clock enters at the lower-left corner of the bottom side, the DAC's Q
data and forwarded clock sit in the middle of the bottom side, the I data in
the middle of the right side, the burst port on the left side and the SPI and
test pins on the top side, as on the previous part. The chip takes six core
supply pairs and five I/O supply pairs.

The DAC outputs are specified into 10 pF, with data valid 3.0 ns before to
1.5 ns after the rising edge of ``dac_clk`` at the pins. The data changes
when ``dac_clk`` falls.


Clocks
======

Only ``core_clk`` (130 MHz) clocks the core. ``dac_clk`` is divided from it
by two in a flip-flop and forwarded. ``bst_clk`` (26 MHz) and ``spi_sclk``
(20 MHz) are asynchronous to it. In the ``shift`` mode (``test_mode`` and
``scan_en`` high) every register runs on ``core_clk`` at up to 20 MHz, and
three scan chains run from ``scan_in[k]`` through a top segment and chain k
of each partition to ``scan_out[k]``.
