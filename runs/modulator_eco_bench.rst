Ramp-table change: bench cases
==============================

The ramp-table change is checked at the DAC pins by a new chip bench case,
``ramp_change``, and by the three old cases whose bursts change modulation
between adjacent slots. ``eco/03_bench.patch`` adds the case to
``tests/gen_cases.py``, its run to both design files, a ``+cases=DIR``
argument to the testbench and a row to the case list. The patch holds no
stimulus or expected file. After the three patches are applied, the patched
generator writes every case in the copy (``python3 tests/gen_cases.py``,
under 2 s), which gives the same files on every run. The expected file of
``ramp_change`` alone is about 2.3 MB.

The case
--------

All eight carriers run the plan below, so both lanes of every partition
take each decision. A short slot of power-0 bursts comes first and is ended
by a realignment, and seven full slots follow. A time base load written in
FN 2 TN 2 makes FN 2 TN 3 and FN 40001 TN 5 adjacent, and ``rst_n`` is
asserted 3,000 cycles into the last full slot. The sample stream from the
first full slot to the reset is one segment, so every ramp-down before a
change is compared. Each column of the table is one slot, named FN/TN.
``*`` marks a ramp-up with the change table, ``0`` a burst at power 0 with
en = 1, and ``off`` an idle slot.

=======  =====  ====  ====  ====  ====  =======  =======  =======  =======
carrier  1/0    2/0   2/1   2/2   2/3   40001/5  40001/6  40001/7  1/0 after
         short                                                     the reset
=======  =====  ====  ====  ====  ====  =======  =======  =======  =======
0        P0     G*    off   P     P     G*       G        P*       G
1        off    P     P     G*    G     P*       off      G        P
2        off    G     G     off   P     G*       P*       P        G
3        G0     P*    off   G     G     P*       P        G*       P
4        G0     P*    P     off   G     P*       G*       G        P
5        off    G     G     P*    P     G*       off      P        G
6        off    P     P     G*    G     P*       off      G        P
7        P0     G*    off   P     P     G*       G        P*       G
=======  =====  ====  ====  ====  ====  =======  =======  =======  =======

The run takes 495,058 cycles and compares 227,725 DAC samples and seven
register reads, among them TB_NOW before and after the load.

Each decision is seen at the pins. Flipping one lane's ramp-up table in
the model, for each of the 56 bursts with power, changed the expected file
every time (at least 300 lines).

Results
-------

The simulator was built as the sign-off builds it. The rows with the
regenerated files use the expected files of the patched model.

====================================  ==========================  ===========
run                                   frozen RTL                  patched RTL
====================================  ==========================  ===========
``ramp_change``                       FAIL, sample 0              PASS
``workload``, regenerated             FAIL, sample 74,994         PASS
``frame``, regenerated                FAIL, sample 37,504         PASS
``ramp_cut``, regenerated             FAIL, second segment,       PASS
                                      sample 1
``workload``, ``frame``,              PASS                        FAIL
``ramp_cut``, frozen files
``hopping``, ``spi_access``,          PASS                        PASS
``reset_traffic``, ``reset_sweep``
====================================  ==========================  ===========

The frozen RTL fails ``ramp_change`` at its first nonzero sample, where
carriers 0, 3, 4 and 7 ramp up with their own table after the power-0
bursts. Only ``workload``, ``frame`` and ``ramp_cut`` contain adjacent
bursts of the two modulations, so only their expected files change (1,351,
641 and 302 sample lines). The stimulus files of the seven old cases do not
change. The patched
RTL also passes ``ramp_change`` in the four-state simulator.

The sign-off's bench, coverage and mutant checks ran on the patched copy
with the eight runs (``--only design,bench,coverage,mutants``):

==================================  ============================  ================
check                               default draw                  second draw
                                                                  (``--seed 2``)
==================================  ============================  ================
bench, 8 runs                       PASS, runs 5.9 s together     not run
line and branch coverage            100% (974 and 607 points)     not run
mutants, all logic                  29 of 30 (96.7%)              27 of 30 (90%)
mutants, control logic              20 of 20 (100%)               17 of 20 (85%)
mutants in the ramp shaper          6 drawn, 5 caught, 1          5 drawn, 5 caught
and its tables                      proved equivalent
of them in the changed logic        3 drawn, 3 caught             1 drawn, 1 caught
==================================  ============================  ================

No mutant in the changed logic survived. The survivors lie in frozen logic:
``u_ctx.power[3]`` inverted in the default draw (it also survives the frozen
sign-off), and in the second draw four lost resets
(``sample_index``, ``u_cic.y``, ``smp_valid``, ``phase``), a saturation
constant in ``nco_mixer`` and ``wr_valid`` stuck at 1 in ``burst_ram``.

Because a random draw reaches the change only a few times, its logic was
also mutated by hand in a copy, and all eight runs were made on each
mutant:

=========================================================  ==================================
mutant                                                     caught by
=========================================================  ==================================
change decision stuck at 0, or prev_burst stuck at 0       ``ramp_change``, ``workload``,
                                                           ``frame``, ``ramp_cut``
change decision stuck at 1                                 every run but ``spi_access``
prev_burst stuck at 1, left out of the decision, or        ``ramp_change``, ``workload``,
taken in every cycle                                       ``frame``, ``ramp_cut``,
                                                           ``hopping``, ``reset_traffic``
modulation test inverted                                   ``ramp_change``, ``workload``,
                                                           ``frame``, ``ramp_cut``,
                                                           ``hopping``
modulation test left out                                   ``ramp_change``, ``workload``,
                                                           ``hopping``
change table also in the hold and ramp-down                ``ramp_change``, ``workload``,
                                                           ``frame``, ``ramp_cut``
change table also in the ramp-down                         ``ramp_change``, ``workload``
prev_burst taken from power instead of en                  ``ramp_change`` alone
en left out of the decision                                none, equivalent
change table read at the ramp-down address                 none, equivalent
reset of prev_burst or of the decision lost, or            none, equivalent
prev_burst reset to 1
=========================================================  ==================================

The last three rows cannot change an output. A lane with en = 0 sends 0
whatever its ramp, the ramp-down address equals the position in the first
32 positions, and the first slot after every reset is disabled, which
clears both registers before any burst.

Not checked
-----------

- The bench on the netlist of the change (gate simulation), which belongs
  to the change's own sign-off configuration.
- Mutants of the chip-level configuration.
