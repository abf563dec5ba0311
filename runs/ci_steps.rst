CI run time
===========

``.ci/run`` installs what is missing and runs ``make ci``, which runs every
check of ``CI_CHECKS`` in the Makefile. Up to release 1.3 the checks ran one
after the other. A fresh clone with an empty HOME took 27 min 45 s on an idle
machine and 29 min 35 s beside other runs, against an aim of 24 minutes.

Where the time went
-------------------

The times below are from a fresh clone of b21407e (release 1.3) with an empty
HOME, run as ``env -i HOME= PATH=$PATH CI=true bash .ci/run``, with every
output line timestamped. Other runs shared the machine: its one-minute load
averaged 8.6 over the run, 11.4 during ``bench`` and 8.4 during
``bench-eco``, and other processes kept 2 to 7 cores busy.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Threads
     - What it runs
   * - validate
     - 1 s
     - 1
     - sign-off configuration check of both levels
   * - bench
     - 554 s
     - 15 (sign-off default)
     - sign-off design, bench, coverage and mutants of the partition, then of
       the chip
   * - place
     - 37 s
     - 4, routing 8
     - synthesis and layout of the partition to its routed database and
       timing views, synthesis and placement of the top
   * - early
     - 36 s
     - 15 (sign-off default)
     - early sign-off of both placed layouts
   * - route-modulator
     - 1 s
     -
     - nothing left, since ``place`` routed the partition
   * - route-harz_tsp
     - 24 s
     - 4, routing and repair 8
     - clock tree, routing, repair and final stage of the top
   * - gate-modulator-routed, gate-harz_tsp-routed
     - 4 s, 8 s
     - 4
     - flow gate, four timing sessions of each level
   * - equiv
     - 11 s
     - 4
     - equivalence of both routed netlists with the RTL
   * - pictures, check-floorplan
     - 4 s, 3 s
     - 1
     - placed pictures, floorplan and scan targets
   * - check-scan, check-xprop
     - 22 s, 21 s
     - 4
     - scan shift and four-state runs in the simulator
   * - eco-model
     - 10 s
     - 1
     - model checks of the patched copy
   * - bench-eco
     - 582 s
     - 4
     - sign-off bench, coverage and mutants of the changed partition
   * - eco-modulator
     - 79 s
     - 4, fill 8
     - synthesis, patch, routing, GDS and fill of the changed partition
   * - equiv-modulator-eco
     - 7 s
     - 4
     - equivalence of the changed netlist
   * - check-scan-eco, check-xprop-eco
     - 26 s, 22 s
     - 4
     - scan shift and four-state runs over the changed partition
   * - a1-model, bench-a1
     - 9 s, 47 s
     - 1, 4
     - model checks, sign-off bench and coverage of revision A1
   * - gate-equiv
     - 248 s
     - 1
     - clock gate proofs against release 1.0, one unit after another
   * - gate-rates, mutant-equiv
     - 17 s, 3 s
     - 4
     - enable rates on the workload, gated-bank mutant proofs

The three sign-off benches and the clock gate proofs took 1431 s of the
1776 s. The layout of both levels with its checks took about 5 minutes and
used 4 to 8 cores, and the benches in between left most of the machine idle
(106 CPU minutes in 29.6 wall minutes).

Work done twice was looked for as well. The partition's bench runs the chip
testbench, as the chip's own bench does, and the flow gate extracts each
corner once for every mode. Both belong to a check that must stay as it is,
and the gate's extractions take seconds. The partition is synthesized and
routed once, by ``place``, and the changed sources are patched once.

Lanes
-----

``make ci`` now patches the sources of both changes first and then runs the
checks in three lanes side by side (``CI_LANES``). A lane runs its checks one
after the other. Each lane has a fixed thread count (``CI_THREADS_*``), so a
tool never takes more or fewer threads because of the machine's load, and the
lanes together use at most 15 cores.

.. list-table::
   :header-rows: 1

   * - Lane
     - Threads
     - Checks
   * - flow
     - the flow's own (4, routing and fill 8), ``bench-eco`` 8
     - place to check-xprop-eco as before, then gate-rates, mutant-equiv,
       eco-model and bench-eco
   * - levels
     - 6
     - validate, bench
   * - proofs
     - 1
     - gate-equiv, a1-model, bench-a1

The lanes take the patched sources as they are (``make -o`` on both source
stamps), because two lanes that each checked the same stamp could patch a copy
again while the other reads it. Each check's output goes to
``build/ci/CHECK.log`` and is printed whole when the check ends, followed by
its verdict and time. A failed check does not stop its lane, and ``make ci``
fails at the end if any check failed, with a closing line such as
``ci: 25 passed, 0 failed``. The two sign-off runs that had no thread count
(``bench`` and ``early``) now get ``-j $(THREADS)``.

You can try another split by setting ``CI_LANES``, ``CI_LANE_*`` and
``CI_THREADS_*`` on the make command line. Make stops at once if the lanes do
not hold every check of ``CI_CHECKS`` exactly once.

Before and after
----------------

Both runs started from a fresh clone with an empty HOME. The second is
b21407e with this change to the Makefile and ``.ci/run`` (committed in the
clone as 00a6caf). Its machine was close to idle: other processes used 0.9
cores on average, up to 4 in its second half.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - CPU time
     - Other load
     - Result
   * - b21407e, one check after another
     - 29 min 35 s
     - 106 min
     - 2 to 7 cores busy
     - 24 checks passed
   * - b21407e with lanes
     - 16 min 9 s
     - 99 min
     - 0.9 cores on average
     - 25 of 25 passed (24 checks and the source patching)
   * - 3180da0 (release 1.4 checks added to make signoff, not to CI),
       under ``nice -n 10`` beside the release's ``make signoff``
     - 14 min 46 s (``.ci/run`` whole)
     - not measured
     - load 9.9 at the start, the release run's
     - 25 of 25 passed
   * - 28c735d (release 1.4 with its records), fresh clone, empty HOME
     - 14 min 49 s (``.ci/run`` whole)
     - not measured
     - none: load 0.2 at the start, the machine otherwise idle
     - 25 of 25 passed
   * - f574d04 (release 1.5 sources, ``check-sram-reset-synth`` added to
       the flow lane), fresh clone, empty HOME, under ``nice -n 10`` beside
       a development ``make signoff``
     - 14 min 37 s (``make ci``)
     - not measured
     - load 16 to 18, the development run's
     - 26 of 26 passed
   * - 63d344c (release 1.5 with its flow changes for the change and A1,
       the fill check's pending misses and the records), fresh clone, empty
       HOME, under ``nice -n 19`` beside the release run
     - 15 min 21 s (``make ci``)
     - not measured
     - load 8 to 15, the release run's
     - 26 of 26 passed
   * - 461d57f (release 1.6 sources and records), fresh clone, empty HOME,
       beside the release run and the development build's checks
     - 18 min 24 s (``make ci``)
     - not measured
     - load 16 to 18 at the end
     - 26 of 26 passed

The lanes in the second run, with each check's end in seconds from the
start:

.. list-table::
   :header-rows: 1

   * - Lane
     - Checks (wall time)
     - Lane ends
   * - flow
     - place 52, early 40, route-harz_tsp 33, gates 14, equiv 11,
       pictures and check-floorplan 7, check-scan 29,
       check-xprop 21, eco-modulator 87, ECO checks 55,
       gate-rates 51, mutant-equiv 5, eco-model 6, bench-eco 547
     - 969 s
   * - levels
     - validate 2, bench 827
     - 839 s
   * - proofs
     - gate-equiv 259, a1-model 8, bench-a1 163
     - 440 s

In the release 1.6 run ``bench`` (993 s) ended the levels lane and the
run, ``bench-eco`` (522 s) the flow lane and ``bench-a1`` (219 s) the
proofs lane, after ``gate-equiv`` (720 s on one thread beside the other
runs).

In the release 1.5 run the lanes ended with ``bench-eco`` (560 s) in the
flow lane, ``bench`` (868 s) in the levels lane and ``bench-a1`` (254 s)
after ``gate-equiv`` (328 s) in the proofs lane. The bench now runs
``slot_stretch`` as well, and the clock gate proofs apply the 1.5 fixes to
the 1.0 copies first.

Both runs gave the same verdict in every check. The routed partition, the
routed top and the changed partition came out byte for byte the same, and so
did the gate rate table. In the three mutant tables every mutant has the same
verdict. Only the column that names the run which caught a mutant first can
differ, because sign-off tries the runs in the order of their measured times.

Open points
-----------

The changed partition's mutants are limited by their longest runs, not by
cores. They took 547 s on 8 threads against 582 s on 4, and starting them
after the layout put them on the critical path. A lane of their own from the
start, with 2 to 4 threads, should bring the run to about the length of
``bench``, which is still to be measured. The run on 28c735d had the
machine to itself. No run with a failing check went through the full CI. A failure in one lane was seen to fail ``make ci`` on a reduced set of
checks in a scratch copy whose mutant cases had been removed: the other
lane's check still ran and passed, and the run ended with
``ci: 3 passed, 1 failed``.
