Release 1.6: timing with the metal fill and the burst SRAM's reset sampling
===========================================================================

Release 1.5 left the timing with the metal fill open at three places, which
``signoff/pending`` listed, and sampled the reset for the burst SRAM's
enables on two registers written in place in the SRAM wrapper. Both change
the laid-out databases, so the partition and the top were laid out again
once, from synthesis, and the ramp-table change and revision A1 were made
again over the new layouts by their own scripts. Figures marked "release"
come from the ``make signoff`` run that the README names, the others from
the development build of commit af61155, whose layouts the release run
repeats.

The misses of release 1.5
-------------------------

``make check-fill-timing`` on the 1.5 layouts (commit 7b75bf0) missed at:

- the partition's ``scan_out[0]`` port in func, -0.124 ns with the fill
  (+0.196 ns without), and -0.131 ns at the changed partition. A 1x buffer
  drove the wire from the chain's last register to the port, and the fill's
  capacitance on that wire cost it 0.32 ns;
- the chip's flat bound in func, -0.013 ns at a ramp shaper's product
  register (``prod_high[23]``), -0.017 ns over the change and -0.016 ns at
  A1. The bound moves the launching clock alone by its fill delay, up to
  0.27 ns at the chip, and the partition's paths had only the 0.05 ns of
  setup margin that its repair aimed for;
- the top's extraction with grounded fill, which lowered 51 nets by up to
  1.3 fF (``net2119``, 21.2 to 18.8 fF) and A1's 53 nets by up to 1.8 fF,
  against the check's 0.1 fF, so the bound was not proven for them.

Attempts
--------

Attempt 1 (release 1.5, commit 6f1b97d, taken back in 314462c). A 4x
scan-out buffer and a setup repair margin of 0.25 ns in the partition flow
met both setup misses (partition +0.205 ns with the fill, chip bound
+0.211 ns), but the repair, which ran with the scan enable free, rebuffered
the enable's tree for its functional port budget. The faster tree left the
chip's flat hold in shift at -0.267 ns at the fast corner, which the
partition's own views do not show.

Attempt 2 (this release, commits 042b960 and af61155). The partition flow
keeps the 4x scan-out buffer and the 0.25 ns setup margin, but repairs setup
with the scan enable held at 0, as the functional constraints hold it, and
hold with it free, so the enable's tree keeps the buffers that
``repair_design`` gives it and the hold repair sees the shift paths. The
ramp-table change's edit script judges and repairs setup the same way, to
the same margin. For the extraction, the Metal5 fill keeps 0.8 um from the
layer's own shapes, up from 0.45 um. The cause was found on ``net2119``,
whose 35 um Metal5 wire had a row of fill squares 0.45 um beside it. With
that row alone added, the wire's capacitance fell from 21.2 to 18.7 fF. With
the row moved away, the extraction gave:

=========================  ==============
fill row's spacing (um)    ``net2119`` fF
=========================  ==============
none                       21.2
0.45                       18.7
0.55                       18.5
0.75                       21.9
1.0                        21.7
1.5                        21.5
=========================  ==============

So the extraction rules give a Metal5 wire less capacitance with a grounded
neighbour 0.45 to 0.55 um away than with none, and more from 0.75 um on, as
grounded fill must. The other layers' fill showed no such loss at 0.45 um.

The first development run of the ramp-table change still judged setup with
the scan enable free. Its edit script then saw the enable's functional path
at -1.69 ns and added 309 buffers to the enable's tree, which is why the
script now holds the enable low for setup too. With it held low the changed
partition showed +0.415 ns on the global routes and needed no setup repair.

Figures
-------

The check passes at all five configurations with no pending row. Least
slack with the fill (the bound that counts) and without it, in ns:

======================  ==========================  ==========================  ==========
configuration           func setup with fill,       hold with fill,             without
                        1.5 / 1.6                   1.5 / 1.6                   fill, 1.6
======================  ==========================  ==========================  ==========
``modulator``           -0.124 / +0.195             +0.041 / +0.054             +0.408
``modulator_eco``       -0.131 / +0.197             +0.040 / +0.055             +0.306
``harz_tsp``            -0.013 / +0.170             +0.030 / +0.007             +0.452
``harz_tsp_eco``        -0.017 / +0.173             +0.029 / +0.007             +0.453
``harz_tsp_a1``         -0.016 / +0.173             +0.029 / +0.007             +0.453
======================  ==========================  ==========================  ==========

The least setup bound is now at an NCO product register
(``g_lane[1].u_lane.u_nco.part_a_low[23]``) at every configuration. The
most that a net loses in the extraction with grounded fill is 0.019 fF at
the top (1.3 fF in 1.5, 1.8 fF at A1) and 0.036 fF at the partition, within
the check's 0.1 fF.

Each configuration's report is in ``runs/fill_timing/``. What the changes
cost elsewhere:

====================================  ==============  ==============
figure                                release 1.5     release 1.6
====================================  ==============  ==============
partition setup, sign-off (ns)        +0.196          +0.408
partition hold, sign-off (ns)         +0.084          +0.083
top setup, sign-off (ns)              +0.947          +0.772
top hold, sign-off (ns)               +0.120          +0.100
chip flat hold in shift, fast (ns)    +0.084          +0.045
SPI MOSI setup / hold (ns)            +3.52 / +11.49  +3.57 / +10.95
partition cell area (um2)             329,548         329,223
partition power on the workload (mW)  21.11           21.02
chip power on the workload (mW)       165.9           165.4
Metal5 density, partition / top       43.1% / 52.4%   38.1% / 49.7%
ramp-table change: spares taken       45              46
A1: spares taken, nets routed again   16, 40          16, 39
====================================  ==============  ==============

The chip's least flat hold in shift is now at a scan enable pin inside
``u_mod1``: it keeps 0.045 ns without the fill and 7 ps with it. The
partition's scan enable tree is now the one that ``repair_design`` builds,
with a buffer and two inverters from the port to that pin (0.236 ns at the
fast corner). In release 1.5 the setup repair had rebuilt it with six
stages (0.362 ns), so the enable now reaches the pin 0.13 ns sooner. The
top's delay cell in front of each partition's ``scan_en`` and its hold
repair keep the flat path positive.

The burst SRAM's reset sampling
-------------------------------

``burst_ram`` sampled ``rst_n`` for the macro's enables on two registers
written in place. They now sit in ``rtl/common/sync_2ff_noreset.sv``, a
two-register synchronizer without a reset (``sync_2ff`` cannot serve,
because its own asynchronous reset would clear the enables between clock
edges again), with the reason in a comment where it is instantiated. The
``rst_n`` crossing's waiver in the three chip configurations names it.
The function is unchanged. ``make gate-equiv`` matches registers by name,
so with the release 1.0 reference left as it was the clock model of
``burst_ram`` failed, with ``mem_enable``, ``write_enable`` and
``read_enable`` unproven. The reference patch, now
``tests/cases/release_1_0/fixes_1_6.patch``, puts the same wrapper into the
1.0 copy, and ``burst_ram`` proves again (92 equivalences with the clock
model, 97 with the enable model, 20 units in all). Sign-off's ``crossings``
check passes at every configuration, and the mutant draws are unchanged
but for the line numbers of the two ``burst_ram`` mutants, which
``tests/cases/README.rst`` now cites.

Sign-off
--------

The slacks of the new layouts were recorded in ``runs/signoff.csv`` from the
development build before the release run (commit 461d57f). ``make signoff``
on that commit, from a clean checkout beside the lock with an empty build
folder, took 148 minutes and gave SIGNOFF PASS at all five configurations
with the release bars, every project check passing and 52 of 52 views.
The excerpts are in ``runs/signoff/``.

What was not checked
--------------------

- The release run wrote the five GDS files again, and KLayout's
  ``strmcmp`` finds each equal to the development build's, on which the
  kit's extra DRC rules (in sign-off runs without the release bars) and
  the strict antenna deck ran. Neither is part of ``make signoff``. Both
  passed: no counted DRC marker at any configuration, and no gate over 200
  on the A0 and A1 chip GDS.
- The reset fix of release 1.5 is still checked at the SRAM pin registers
  alone (``make check-sram-reset``). The wrapper changes no function, which
  ``make gate-equiv`` proves at ``burst_ram`` against the release 1.0 source
  with the fixes applied, so no bench case was added for it.
