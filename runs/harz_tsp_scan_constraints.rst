Chip top placement: scan paths in functional mode
=================================================

The first placements of the top missed setup by up to 2.8 ns, and none of the
misses lay in the core's register paths. Two came from scan logic that the
functional constraints timed.

Cause
-----

The scan outputs were timed in functional mode against 40% of the core
period, although they only show the last register of each chain there. Each
path runs from ``u_mod3``'s scan output through an output pad into the
board's 10 pF::

   scan_out[0..2]       -2.79 ns

The stitching ordered the chains by clock branch name, so one chain passed
straight from the SPI branch to the burst branch through a lockup latch. No
constraint bounds that crossing, since the two domains share no functional
path::

   u_burst_rx.valid_q   -0.50 ns, from lockup latch scan_lockup_2_9

Fix
---

The functional constraints keep the scan outputs' delays and add a false path
to them, with its reason; the shift mode still times them at the test clock.
The stitching now cuts the largest clock branch into pieces and puts each
other branch between two of them, so that a chain only ever passes between
the core clock's branch and one other, which the constraints bound.

Results
-------

Both are placements at the slow corner with ideal clocks and placement
parasitics. The second starts from a clean build, with the RTL of that time,
so the netlists differ a little too.

=======================  =================  =================
figure                   before             after
=======================  =================  =================
WNS / TNS (ns)           -2.77 / -24.67     -0.57 / -16.79
worst hold (ns)          -0.28              -0.45
lockup latches           13                 16
=======================  =================  =================

The remaining misses are the DAC data outputs, all at about -0.55 ns::

   dac_q[15] (output)                     12.154   12.727   -0.573 (VIOLATED)

Before the clock tree the forwarded ``dac_clk`` is ideal, so the capture edge
at the ``dac_clk`` pin leaves out the divider register and the output pad that
the data path counts. Propagated clocks add both to the capture side. Every
path between registers meets setup, by at least 0.84 ns.

The placed top and partition netlists are equivalent to the RTL with the scan
enable held low, and the early sign-off run passes on both levels. Hold,
routing and the clock tree are not checked yet.
