Modulator mutants: the two survivors
====================================

The partition's mutant check passed, but two mutants of its draw survived
all six bench runs. Both sit in a lane's context and ramp path, and each was
read against the RTL around it. One can be seen at the DAC pins after a
``bst_frame`` realignment and is now caught by a new case, ``ramp_cut``. The
other cannot be seen by any stimulus within the interface specification, and
its reason stands with the chip's three in the case list
(``tests/cases/README.rst``, "Mutants that no case can catch").

Survivors
---------

The sign-off report (``signoff run signoff/modulator.toml --only mutants``)
named them as follows::

   survivor 8 (all): rtl/modulator/ctx_regs.sv:36: g_lane[0].u_lane.u_ctx.power[3] inverted
      (Yosys's $aldff, pin Q, bit 3 of 8)
   survivor 111 (control): rtl/modulator/ramp_shaper.sv:47: g_lane[1].u_lane.u_cic.mark_first
      inverted as the condition of 'table_mod <= mod;', in the logic of g_lane[1].u_lane.u_ramp.table_mod

Survivor 111: table copied at the load
--------------------------------------

The ramp shaper copies the slot's modulation into ``table_mod`` when the new
slot's first sample marker (``mark_first``) reaches it, because the samples
of the old slot that are still in the pulse shaper and CIC at the load must
ramp with the old slot's table. The mutant copies ``mod`` in every other
cycle, so its table follows the new context one cycle after the load. The
two differ only for the samples that pass the ramp shaper between the load
and the new marker, which are the last nine samples of the old slot.

At a natural slot boundary these samples sit at ramp position 2499, where the
ramp is 0, so no case could show the mutant. A realignment cuts a
slot at any position, but the ``frame`` case cuts its slots at full power,
and every case stops checking a cut slot 22 samples before the cut, well
ahead of the nine.

``ramp_cut`` sends eight enabled bursts in FN 1 TN 0 and cuts them with a
``bst_frame`` pulse where ramp position 2388 would start. The last samples
of the slot then sit at position 2387, where RAMP_GMSK and RAMP_8PSK differ
by 63 of 256. The TN 0 entries are written again during that slot with the
other modulation, so every carrier changes modulation at the cut. The case
checks the cut slot up to A cycles after the pulse, six samples before the
cut as the model times it, and so covers three of the nine samples. In a trial
cut at position 2385, with the check taken to two samples before the cut,
the frozen RTL still matched the model, so this bench does not need the
six-sample allowance. It is kept for a ``bst_frame`` crossing faster than
the model's. The mutant run fails on those three samples::

   [112934] error: segment 0 sample 35686: dac_i 80ec dac_q 8140, expected 80f0 813f
   [112936] error: segment 0 sample 35687: dac_i 800b dac_q 81ab, expected 7fff 81b0
   [112938] error: segment 0 sample 35688: dac_i 7d84 dac_q 820b, expected 7d9f 8200
   3 errors
   BENCH FAIL

The generator's ``Case`` takes a per-case ``cut_margin`` for this (32 cycles,
as before, in every other case), and the other cases' files are unchanged
when all are written again.

Survivor 8: power bit 3
-----------------------

The mutant inverts the register's output, and the hold path reads that
output, so bit 3 of the active power toggles in every cycle after a load. It
is right at even distances from the load and wrong at odd ones. The ramp
shaper reads the power in one cycle of each slot (``power_load``), a fixed
delay after the load, and that delay is even. The reasons are in the case
list. To back them, a probe copy of the testbench (not kept) counted, in
every lane of all four partitions, the distance from the lane's last load to
each ``power_load``, over all seven cases on the frozen RTL. Every run still
passed.

=================  ================  ===============  ============  =======
case               power takes       odd distance     before any    with
                                                      load          en = 1
=================  ================  ===============  ============  =======
workload           56                0                0             36
hopping            112               0                0             104
frame              40                0                0             14
ramp_cut           24                0                0             16
spi_access         32                0                0             0
reset_traffic      56                0                0             9
reset_sweep        4,280             0                0             1
=================  ================  ===============  ============  =======

An odd distance is needed to expose the mutant. None of the 4,600 takes had
one. No case was aimed at it.

Results
-------

Both mutant runs draw the same 30 + 20 mutants from the same RTL.

===========================  ==================  ======================
figure                       before              after
===========================  ==================  ======================
all modules                  29 of 30 (96.7%)    29 of 30 (96.7%)
control logic                19 of 20 (95%)      20 of 20 (100%)
survivors                    8, 111              8
bench runs                   6                   7
RTL simulation, all runs     3.4 s               4.0 s (ramp_cut 0.5 s)
===========================  ==================  ======================

The bars are 26 of 30 and 14 of 20. The partition's bench check passes with
the seven runs (10 of 10 items, 9 s with its build), and so does the chip's
(12 of 12 items, 9 s). Both simulation times are the sums of the runs'
wall times in that bench check, the one before without ``ramp_cut``.

The ramp-table change was also checked against the new case. On a copy of
the sources with ``eco/01_tables_model.patch`` and ``eco/02_rtl.patch``
applied, the patched generator wrote ``ramp_cut`` again (the new slot then
ramps up with RAMP_CHANGE), and the patched RTL passed it.

The partition's gate-level check passes with ``ramp_cut`` on both netlists
(14 of 14 items, 111 s). The chip's own draw gives the same result as
before, 27 of 30 and 20 of 20, with survivors 2, 9 and 12.

Not checked
-----------

The ramp-table change was checked against ``ramp_cut`` by hand on a patched
copy, not through the make targets that build that copy.
