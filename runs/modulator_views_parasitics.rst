Partition Liberty from sign-off's parasitics
============================================

The partition's Liberty in ``build/views`` was the flow's own timing view,
which the top's layout reads: one extraction with the kit's nominal rules,
written for every corner. Sign-off extracts with maximum RC at the slow
corner and minimum RC at the fast one, and the SPEF files in
``build/views`` are already sign-off's. The Liberty did not match them.

Fix
---

``make views`` now writes the partition's Liberty, and that of the ECO
partition, from the SPEF of the same corner in ``build/views``, one corner
in a session of its own, from constraints without their port drivers
(``flow/views/rules.mk``, ``flow/views/timing_model.tcl``). The chip's
timing models read these views. The flow's own views, which the top's
layout and, at that commit, its sign-off read, were left as they were, so
no layout changed.

Arcs that moved most, new view against the flow's view:

=============================  ======  =========  =========  ========
arc                            corner  flow view  new view   change
=============================  ======  =========  =========  ========
``scan_out[1]`` clock to out   slow    2.249 ns   2.424 ns   +0.175
``clk`` minimum period         slow    7.375 ns   7.509 ns   +0.135
``bw_data[12]`` hold           slow    -0.459 ns  -0.524 ns  -0.065
``bw_data[2]`` hold            fast    -0.126 ns  -0.053 ns  +0.073
``scan_in[0]`` setup           fast    0.232 ns   0.160 ns   -0.073
=============================  ======  =========  =========  ========

Check against flat timing
-------------------------

The routed top of the release build of commit d4ff77d was timed in the
functional mode with the top's sign-off parasitics and each partition
view in turn, and the worst hold slack at the partitions' input pins
compared with ``make check-flat`` of the same run:

======================  ===========  ===========
partition input hold    slow corner  fast corner
======================  ===========  ===========
flow's view             0.581 ns     0.174 ns
new view                0.531 ns     0.156 ns
flat timing             0.541 ns     0.156 ns
======================  ===========  ===========

Both ends are at ``u_mod3/ctx_valid``. The worst hold and setup of the
whole top stay 0.106 ns and 0.425 ns with either view, since they lie in
the top's own logic. The flow's view gave up to 50 ps more hold slack at
the partition inputs than the flat run, so the top's sign-off was
optimistic there by that much. It is still met, and the flat timing check
in ``make signoff`` covers it.

Chip sign-off with these models
-------------------------------

The top's sign-off (``signoff/harz_tsp.toml``) and that of the chip over
the changed partition (``signoff/harz_tsp_eco.toml``) now read these
models, so the chip is signed off with the partition's own sign-off
parasitics. ``make signoff`` writes them, at the slow, typical and fast
corners, after the partition's sign-off run and before the chip's
(``make views-partition-lib`` and ``views-partition-lib-eco``). The top's
layout flow still reads its own views, because writing those from
sign-off's parasitics would change the top's inputs and its layout after
the partition's sign-off.

Sign-off's ``parasitics``, ``slack`` and ``clocks`` checks, run alone on
the release build of commit a0fb343 with the new models, passed at both
chip configurations with the same figures as with the flow's views:

===================  ==================  ==================
chip sign-off        flow's views        hand-off Liberty
===================  ==================  ==================
``harz_tsp``         +0.425 / +0.106 ns  +0.425 / +0.106 ns
``harz_tsp_eco``     +0.425 / +0.106 ns  +0.425 / +0.106 ns
===================  ==================  ==================

The figures are worst setup and hold slack. Sign-off notes that it times
the partition by these models as given, not flat, which the flat timing
check in ``make signoff`` does.
