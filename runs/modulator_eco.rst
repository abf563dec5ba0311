Ramp-table change on the signed-off partition
=============================================

The ramp-table change was made on the signed-off partition database
(``build/modulator/final.odb``) by ``make eco-modulator``, proved with
``make equiv-modulator-eco`` and signed off with
``signoff run signoff/modulator_eco.toml``. Four databases were built and
all four signed off. The third added 69 cells where the first added 222.
The fourth, which stands, is the third with the two new registers of each
lane put on the scan chains (section Scan below).

Patch
-----

The patched RTL was synthesized with the frozen partition's script and
settings. The registers of both netlists were paired by name and their
inputs compared, over every combination of their sources where they read
20 or fewer and on 4,096 random patterns otherwise. Per lane,
``ramp_q[8:0]`` changed and ``table_change`` and ``prev_burst`` are new.
No other register, output or SRAM input changed.

Each new register input was built from signed-off nets of the same
function and, where none exists, from copies of the new synthesis' cells.
Each ``ramp_q`` input keeps its signed-off logic behind a multiplexer. The
select is a net of the new synthesis (slot start and ``table_change``),
copied in the same way. Where the select is high, the new input reads only
``position[4:0]``, so the data is a table over those five bits. The nine
tables of each lane were written as RTL (``build/eco/modulator/tables.v``),
synthesized alone (66 cells for both lanes) and copied in. ``ramp_q[8]`` of
both lanes and ``ramp_q[6]`` of lane 1 found their data in the new
synthesis instead. Spares of the same function were taken before any cell was added,
and the spare flops became the new registers under their names::

    patch: lane 0: 55 cells in the patch, 21 of them spares
    patch: lane 1: 56 cells in the patch, 21 of them spares
    eco: 69 cells added, 42 spares taken, 18 cells reconnected, 0 gates without a load removed

Repair then buffered the nets whose fanout the new loads raised over the
limit of 8, with every start cell held at its size and place. Incremental
global routing, detailed routing of the touched nets, fill and the GDS
followed as in the frozen flow. Detailed routing ended with no violation and
no antenna fault, and the equivalence check proved the routed netlist equal
to the patched RTL.

Instances touched
-----------------

From ``build/eco/modulator/reports/eco_touched.txt`` of the fourth
database, which compares the routed database with the signed-off one.

====================================  ========  ========  ========
item                                  lane 0    lane 1    total
====================================  ========  ========  ========
spares taken (of 30)                  21        21        42
  of which flops (of 4)               2         2         4
  of which multiplexers (of 4)        4         4         8
cells added by the patch              34        35        69
scan multiplexers added               2         2         4
buffers added by repair               6         25        31
cells removed                         0         0         0
cells resized or moved                0         0         0
start cells reconnected               29        63        92
nets added                            69        77        146
nets rerouted                         68        77        145
====================================  ========  ========  ========

Sign-off's ``frozen`` check gives the figures below. It counts each taken
spare flop as removed and added, because it takes its register's name, and
each new net as rerouted. Pins, ports, pin order, outline and the place of
every other start cell are unchanged.

=================  =========  ==========
figure             value      goal
=================  =========  ==========
cells_added        108        200 at most
cells_removed      4          8 at most
cells_resized      0          0
cells_moved        0          0
nets_rerouted      291        500 at most
=================  =========  ==========

Results
-------

Timing is sign-off's, with its own extraction and 5% derates. The worst
paths are those of the signed-off partition: setup from ``phase`` into the
NCO of lane 1, and hold into the burst SRAM's data input at the fast
corner. The changed paths have room: in the flow's extraction at the slow
corner the worst setup slack into ``ramp_q`` is 3.74 ns and the worst hold
slack into the new registers 0.386 ns.

================================  ==========  ==========  ==========  ==========  ==========
figure                            signed off  first ECO   second ECO  third ECO   fourth ECO
================================  ==========  ==========  ==========  ==========  ==========
verdict                           PASS        PASS        PASS        PASS        PASS
setup WNS, func, slow (ns)        +0.184      +0.185      +0.185      +0.185      +0.185
hold WNS, func, fast (ns)         +0.078      +0.077      +0.078      +0.078      +0.078
placed cells                      19,481      19,761      19,655      19,580      19,585
cell area (um2)                   323,821     326,227     325,251     324,779     324,861
wire length (um)                  639,503     663,998     661,904     652,547     652,633
power, workload (mW)              25.53       25.55       25.55       25.54       25.54
static IR drop                    0.025%      0.025%      0.025%      0.025%      0.025%
router violations                 0           0           0           0           0
cells added / removed             \-          284 / 4     274 / 100   103 / 4     108 / 4
nets rerouted                     \-          579         674         279         291
================================  ==========  ==========  ==========  ==========  ==========

Scan
----

The third database left the two new registers of each lane off the scan
chains, because the spares hold plain flops only. That is 4 registers a
partition and 16 on the chip, and with them the change's table and its
select could not be tested. The scan check counted only scan flops, so it
passed. It now counts every register that no chain passes through and
fails on any but a spare, and on the third database it gives::

    FAIL scan_shift_registers  32 registers off the chains, 16 of them spares: u_mod0/g_lane[0].u_lane.u_ramp.prev_burst$_DFFE_PN0P_ ...

The fourth database keeps the spare flops as the new registers and adds a
``sg13g2_mux2_1`` in front of each one's D pin, selected by ``scan_en``.
``flow/eco/scan.tcl`` splices the pair into the chain just ahead of the
nearest ramp-shaper scan flop of its lane and writes the chain list that
the scan check compares::

    eco: lane 0, 2 registers put on the chain ahead of g_lane\[0\].u_lane.u_ramp.gain\[12\]$_DFF_PN0_
    eco: lane 1, 2 registers put on the chain ahead of g_lane\[1\].u_lane.u_ramp.gain_high\[5\]$_DFF_PN0_
    eco: 73 cells added, 42 spares taken, 20 cells reconnected, 0 gates without a load removed

The check follows a multiplexer whose output feeds only a plain flop's D
pin. Its shift simulation is what shows the pair to be a scan cell: with
the multiplexer's inputs swapped in a copy of the netlist, the trace stops
at the multiplexer and 195 of 400 bits come out wrong::

    FAIL scan_shift_chain0_trace  modulator chain 0: net g_lane[0].u_lane.u_ramp.gain_high[9] after 465 elements reaches no scan pin
    FAIL scan_shift_chain0  195 of 400 bits wrong and 0 unknown, first at cycle 4366 (length 4365)

On the fourth database (``make check-scan-eco``) the chip's chains are
4,365, 4,357 and 4,351 cycles long against 4,357, 4,349 and 4,351 for the
signed-off one, and only the 16 unused spare flops stay off the chains.
The equivalence check proves the routed netlist equal to the patched RTL
with ``scan_en`` at 0.

Problems on the way
-------------------

* The first edit ran the router's timing repair, which resized 96 cells on
  paths that met and moved one of them (``fail placement: 1 changes:
  _19395_``). Repair now holds every start cell and only buffers, and timing
  repair runs only below the partition flow's margins, which the change
  never reached.
* Comparing registers on random patterns missed ``ramp_q[8]`` of lane 1,
  which differs in 1 of 16,384 states, and a comparison of sources alone
  took ``u_nco.neg_b`` of lane 0 for changed, because its old logic reads
  one source that does not matter. Registers are now compared over every
  combination of their sources.
* The first database copied the whole new ramp-table cone, because the new
  synthesis folds the three tables into one logic, and left 96 old table
  gates without a load. Structure passed, but the gates served nothing. The
  second database removed them, at the cost of 100 removed start cells. The
  third keeps the old logic behind the multiplexers, so nothing is left
  without a load and placement is held by ``[frozen]`` again.
* The first whole run failed ``record`` for want of a row and was run again
  with ``--record``. The third database passed ``record`` against that row
  and was then recorded itself, in a last whole run that also passed.

The chip over it
----------------

The chip top was not laid out again. ``make gds-harz_tsp-eco`` merged the
ECO partition's GDS under the signed-off top (2690 um die), and
``signoff run signoff/harz_tsp_eco.toml`` gave ``SIGNOFF PASS
harz_tsp_eco``. Its ``frozen`` check compares the top with the database
that the top's own sign-off read and finds no change in ports, netlist,
clock tree, placement, pins, pin order, outline or the wires of any layer.
Its ``levels`` check takes the ECO partition's run above.

``make check-flat-eco`` timed both levels flat, with the ECO partition's
netlist and parasitics in all four places, and passed in every mode and
corner. The figures are those of the release run (``make signoff`` on
commit a0fb343), with the fourth database under the top of commit 1e83f97,
whose layout the later commits do not change.

====================================  ===========  ===========
flat timing, both levels              slow         fast
====================================  ===========  ===========
setup WNS, func (ns)                  +0.184       +2.017
hold WNS, func (ns)                   +0.306       +0.078
setup WNS, shift (ns)                 +3.403       +4.660
worst partition port hold, func (ns)  +0.540       +0.156
clock insertion, func (ns)            2.442        1.108
skew over both levels, func (ns)      0.270        0.158
====================================  ===========  ===========

The chip sign-off's slack equals that of the same top over the frozen
partition (setup +0.425 ns, hold +0.106 ns), and its power is 189.35 mW,
as over the frozen partition.

After the top was laid out again with nothing over the partitions, the
release run on commit b3cb5e8 gave, with the ECO partition in all four
places: setup +0.184 ns and hold +0.078 ns flat, partition ports 0.813 ns
setup and 0.173 ns hold, insertion 2.500 ns and 1.123 ns and skew 0.273 ns
and 0.143 ns (slow and fast), and the chip's sign-off over it +0.731 ns
setup and +0.100 ns hold, 189.3 mW. The change itself and sign-off's
``frozen`` figures are as above.

``make check-scan-eco``, ``check-xprop-eco``, ``check-em-eco`` and
``check-floorplan-routed-eco`` run the scan shift, four-state, current
density and routed floorplan checks on the chip over the ECO partition,
and ``make signoff`` runs them after the flat check.

Not checked here
----------------

The strict antenna deck of ``make check-antenna-strict`` is not part of
``make signoff``. Its runs on the chip over the ECO partition are recorded
in ``runs/harz_tsp_antenna_strict.rst``.
