Chip top at 63%: sign-off
=========================

The re-floorplanned top (2690 um die, spine 419.58 um, SRAMs in the end
arrangement) was signed off with ``signoff run signoff/harz_tsp.toml`` on
the layout built from commit 61de6f1, first without and then with
``--record``.

First run
---------

The first run stopped at the export of the layout::

   ERROR rtl          0 of 1 items passed, 1 s
           error run: openroad exited with 1: ... ERROR (DEFPARS-6543): The defined BLOCKAGES PLACEMENT statement has either COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

The clock-tree stage makes the two pin-zone blockages soft, so that each
input pin's antenna diode can sit beside its pin, and they kept their 50%
density. DEF allows a placement blockage to be soft or partial, not both,
and OpenROAD's reader refuses the file. The stage now drops the density
when it makes a blockage soft.

Second run
----------

All checks passed but two: the goal on ``die_area_um2`` failed only because
its pending row was still listed, with nothing under it, and ``record``
failed because the figures had moved with the new floorplan::

   PASS  drc          3 of 3 items passed, 1422 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row harz_tsp:goals:die_area_um2: remove the row
   FAIL  record       13 of 19 items passed, 0 s
           fail die_area_um2: 7.2361e+06, recorded as 9.1204e+06 (within 1.82e+05)

The row was removed and the run repeated with ``--record``, which passed::

   SIGNOFF PASS harz_tsp: 30 passed; not applicable: frozen, rebuilt, faults, record

Results
-------

==============================  ===================  ===================
figure                          first floorplan      63% floorplan
==============================  ===================  ===================
die (um)                        3020 x 3020          2690 x 2690
die area (um2)                  9,120,400            7,236,100
core (um)                       2129.28 x 1882.44    1924.80 x 1931.58
utilization, plan's definition  48.4%                62.6%
top cells placed                21,000               20,811
top cell area (um2)             347,492              339,462
setup WNS, func, slow (ns)      +0.802               +0.619
hold WNS, fast (ns)             +0.092               +0.098
setup WNS, shift, slow (ns)     -                    +3.738
static IR drop                  0.81%                0.67% (8.1 mV)
power (mW)                      191.4                188.5
wire length (um)                1,317,480            1,224,986
DRC markers                     0                    0
LVS                             clean                clean
==============================  ===================  ===================

Flat timing across both levels (``make check-flat``) on this run's
netlists and extraction:

====================  =========  =========  ==========  ==========
figure                func slow  func fast  shift slow  shift fast
====================  =========  =========  ==========  ==========
setup WNS (ns)        +0.183     +2.102     +3.224      +4.762
hold WNS (ns)         +0.306     +0.078     +0.306      +0.078
insertion (ns)        2.446      1.111      2.446       1.111
skew, both levels     0.276      0.177      -           -
====================  =========  =========  ==========  ==========

The worst setup path of the chip lies inside the partition (its own
+0.184 ns at sign-off). The current-density check reads 63% of the limit
at worst (Metal1, inside a cell's supply pin), and the strict antenna deck
finds no ratio over 200 (``runs/harz_tsp_antenna_strict.rst``).

Not checked
-----------

Sign-off's ``clock_skew_ns`` figure (1.36 ns) is the timer's skew report,
which pairs the earliest and latest clock pins of any timed path, SRAM
clock pins included; it is not a limit of the specification, whose skew
limit the flat check measures over the flip-flops of both levels.

Chain ends and the final run
----------------------------

``make ci`` in a fresh clone then failed in the four-state run of the
routed netlists::

   xprop_tb: scan_out FAIL unknown at 23075 checks, first at 323.1 ns
   FAIL xprop_netlist_scan_out  unknown at 23075 checks, first at 323.1 ns

Chain 1 of the new placement ended on ``u_hop_ram2.rdata[8]``, the read
register of a ``hop_ram``, which takes the SRAM's output on every cycle. The
SRAM's model gives unknown data until a word is read, so ``scan_out[1]``,
which shows the last flop in functional mode, stayed unknown after reset.
The first fix moved the nearest flop that no SRAM feeds to the end, a hop
engine register, which went unknown later in the run once the engine read
unwritten hop-list words. The stitch now ends each chain on the nearest
flop of the output path or the time base, whose values follow from reset,
the host's writes and the samples. Chain 1 ends on
``u_wideband_sum_q.input_sample[1][11]``; chains 0 and 2 already did.

The placement after that change moved the worst setup path of the top to
the output gain product (``u_reg_file.gain[6]`` to
``u_output_stage_q.saved_sum[29]``), +0.425 ns against +0.619 ns before,
which is outside the 2% of the period that ``record`` allows. The top's
and the ECO chip's recorded slack were renewed with ``--only slack
--record`` on that layout.

``make signoff`` from a clean checkout of commit 0c5c282 then gave SIGNOFF
PASS for ``modulator``, ``harz_tsp``, ``modulator_eco`` and
``harz_tsp_eco`` with the release bars, and every project check passed but
the flat hold in shift at the fast corner::

   FAIL flat_timing_hold_shift_fast  whole chip -0.059 ns; partition ports -0.059 ns at u_mod3/scan_en
   FAIL flat_timing_hold_shift_fast  whole chip -0.063 ns; partition ports -0.063 ns at u_mod3/scan_en   (over the changed partition)

The path runs from the ``scan_en`` pad through the top's hold buffers to
``u_mod3/scan_en`` (0.842 ns) and through 0.19 ns of the partition's own
buffers to a scan flop's enable, whose clock arrives at 1.142 ns. The top's
shift hold repair judged the pin against the partition's timing view, which
holds the input looser than the flat path does. The earlier layout of this
floorplan met it with +0.078 ns; the placement after the chain-end change
did not. The miss stands in ``signoff/pending``.

The fix put one delay cell (``sg13g2_dlygate4sd3_1``) in front of each
partition's ``scan_en`` in the top's shift repair. ``make signoff`` from a
clean checkout of commit 1e83f97 then gave SIGNOFF PASS for all four
configurations with the release bars, and every project check passed
(58 minutes on this machine):

====================================  ==========  ==========
flat hold, shift, fast corner (ns)    0c5c282     1e83f97
====================================  ==========  ==========
over the signed-off partition         -0.059      +0.078
over the changed partition            -0.063      +0.078
====================================  ==========  ==========
