Chip top: clock trunk and tree
==============================

The top's clock is built in ``10_cts``. A trunk of eight ``sg13g2_buf_16``,
286 um apart, runs from the ``core_clk`` pad at the lower-left corner along
the trunk channel at the core's bottom edge and up the lower vertical channel
to the spine's centre. There two taps split it: one drives the four partition
clock pins, the other is the root of the tree that the tree builder makes for
the top's registers. The trees behind the two test clock muxes are built in
the same call. The SRAMs are hung on the tree once it is built, and a delay
before the early tap balances the top's flops against the partitions'
registers, whose own latency comes from the partition's timing view
(``max_clock_tree_path`` and ``min_clock_tree_path`` at the slew of the clock
pin). The routed stage measures the branches again on extracted wires and
adds delay where they drift.

Cause
-----

The first sign-off run of the routed top failed port skew in scan shift.
The MISO register launches on the falling edge and sits behind the SPI test
clock mux, whose ``A1`` input the tree builder had put on a leaf of the
register tree, so its whole tree came one register tree late::

   fail port_skew/shift/slow_1p08V_125C/core_clk: 1.9828 ns (at most 1.5),
        u_spi_slave.spi_miso$_DFF_NN0_/CLK at 4.179, mean 2.196; 1 of 2810 port registers over

The same run failed power and IR drop, because the trunk's nets and buffers
had the same names (``clock_trunk_0``), which the netlist reader refused.

Fix
---

Both test clock muxes now take the core clock from the root of the register
tree, so the burst and SPI trees in test mode end with the rest. The trunk
buffers are named ``clock_trunk_buffer_N`` and the balance nets
``clock_balance_net``.

Results
-------

Arrivals are from the ``core_clk`` port at the slow corner with late derates,
and at the fast corner with early ones, on extracted wires of the routed top.
The partitions' registers count from their clock pins plus their views' own
latency.

======================================  ===============  ===============
figure                                  before           after
======================================  ===============  ===============
port skew, shift, slow (ns)             1.983 (fails)    1.233
top flops, slow (ns)                                     2.36 to 2.50
partition registers, slow (ns)                           2.24 to 2.51
insertion, slow / fast (ns)                              2.51 / 1.04
skew across levels, slow / fast (ns)                     0.27 / 0.13
clock pin slew, typical (ps)                             73
======================================  ===============  ===============

Balance took three ``sg13g2_buf_8`` before the partitions' tap, since the
partitions' own latency (1.6 ns at the slow corner) is shorter than the top's
tree behind its tap; after routing the branches stayed within 0.05 ns. The five SRAMs sit one level above the leaves of
their read-data flops, so their clock comes ahead of those flops.

Not checked
-----------

Insertion and skew across both levels are this flow's estimate from the
partition's views. The flat timing of both levels is not run here.
