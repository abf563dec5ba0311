Chip top spare cells (revision A0)
==================================

Release 1.2's top had no spare cells, so a late fix in its logic needed new
base masks. Revision A0 adds spare groups on a 280 um grid over the top's
row regions (``flow/harz_tsp/spares.tcl``, rule in ``doc/plan.rst``, section
Spare cells) and lays the top out again. The RTL, the partition and the
floorplan are unchanged. All figures below are from the top's layout stages
and ``make check-floorplan-routed`` in the development build of commit
7c95e66, unless a row names another run.

First placement
---------------

The first rule counted only full placement blockages as obstacles. It gave
26 groups, six of them in the vertical channel and three on the pin zones
at the spine's edges. Legalization treats the partial blockages there as
full ones, so those groups left their points: one moved into the trunk
channel, two into the spine, and three were split in halves 300 to 350 um
apart, with tie nets across a pin zone. The vertical channel holds no top
cell at all, spares or others. Every non-soft blockage is now an obstacle,
which gives 23 groups (7 in the trunk channel, 16 in the spine), and the
placement stage fails if a group spreads over more than 60 um::

   spares: 182 free row pieces, 23 groups at a pitch of 280.0 um
   spares: 23 groups, 437 cells with their ties

The widest group spans 55 x 11 um. With the limit set to 5 um in a scratch
copy of the stage, it failed on every group, as it should.

Clock tree
----------

As plain sinks of ``clock_registers``, the spare flip-flops far from other
registers were clustered with distant ones. One leaf reached 849 um and
carried ``ctx_load[1]`` and two partition input registers, which sat on a
52 um leaf before. Two ways out were tried on the 23-group placement; the
first row is from the 26-group placement of the first rule:

==========================================  =========  =========  ========  ===========
tree                                        setup ns   hold ns    skew ns   insertion
==========================================  =========  =========  ========  ===========
spares as plain sinks                       +0.800     +0.126     0.318     2.74 ns
spares hung on the nearest leaf with room   +0.117     +0.125     0.450     3.07 ns
  after the tree
clusters of at most 120 um                  +1.063     +0.127     0.379     2.82 ns
==========================================  =========  =========  ========  ===========

Setup and hold are the routed stage's worst slacks at the slow and the fast
corner in mode func; skew and insertion are the stage's figures across both
levels at the slow corner. Hanging the spares after the tree put wires of up
to 356 um on existing leaves and slowed every register on them. The
cluster limit keeps every leaf compact, with the spares on leaves of their
own where no register is near, and is kept. Release 1.2's top had a leaf of
1,540 um among its test clock multiplexer inputs. The longest leaf is now
692 um.

Cost
----

===========================================  ============  ============
figure (routed top)                          release 1.2   A0
===========================================  ============  ============
top cells                                    21,187        21,718
top cell area (um2)                          345,641       352,206
utilization, plan point 63%, 62 to 64%       63.2%         63.9%
spare and tie cells                          0             437
spare and tie cell area (um2)                0             5,550
spare leakage, typical / slow (uW)           0             0.08 / 0.32
hold buffers                                 298           370
===========================================  ============  ============

The leakage is summed from the kit's Liberty. Sign-off reads 165.16 mW for
the chip on its workload (1.2: 164.83 mW), against the goal of 175 mW.

Hold buffers
------------

The flow repairs hold with the slow and fast corners loaded at once and a
margin of 0.08 ns. With both loaded, the divided clock takes the slow
latency at the fast corner, which makes misses that no single corner has.
``make hold-need-harz_tsp`` times the routed top one corner and mode at a
time, as sign-off does, groups the hold buffers into chains and counts, for
each chain, how many of its buffers the worst hold slack through it leaves
needed::

   hold need: func mode, fast corner alone: 370 hold buffers in 170 chains, 48 of them needed
   hold need: shift mode, fast corner alone: 370 hold buffers in 170 chains, 113 of them needed
   hold need: 113 of 370 hold buffers are needed at some corner alone (29 chains untimed in some mode)

About 113 of the 370 are needed by this estimate. It takes each buffer's
delay as the chain's average and ignores the wire that a removed buffer
leaves, so it is not a count of buffers that could be removed. The hold
repair itself is unchanged in this release.

Not checked
-----------

The spare cells are not exercised by any simulation: their outputs are open,
and the flip-flops are held in reset.
