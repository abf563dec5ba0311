Ramp-table change on the signed-off partition
=============================================

The ramp-table change was made on the signed-off partition database
(``build/modulator/final.odb``) by ``make eco-modulator``, proved with
``make equiv-modulator-eco`` and signed off with
``signoff run signoff/modulator_eco.toml``. Three databases were built. All
three signed off, and the third, which adds 69 cells where the first added
222, is the one that stands.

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

From ``build/eco/modulator/reports/eco_touched.txt``, which compares the
routed database with the signed-off one.

====================================  ========  ========  ========
item                                  lane 0    lane 1    total
====================================  ========  ========  ========
spares taken (of 30)                  21        21        42
  of which flops (of 4)               2         2         4
  of which multiplexers (of 4)        4         4         8
cells added by the patch              34        35        69
buffers added by repair               6         24        30
cells removed                         0         0         0
cells resized or moved                0         0         0
start cells reconnected               28        56        84
nets added                            67        74        141
nets rerouted                         65        73        138
====================================  ========  ========  ========

Sign-off's ``frozen`` check gives the figures below. It counts each taken
spare flop as removed and added, because it takes its register's name, and
each new net as rerouted. Pins, ports, pin order, outline and the place of
every other start cell are unchanged.

=================  =========  ==========
figure             value      goal
=================  =========  ==========
cells_added        103        200 at most
cells_removed      4          8 at most
cells_resized      0          0
cells_moved        0          0
nets_rerouted      279        500 at most
=================  =========  ==========

Results
-------

Timing is sign-off's, with its own extraction and 5% derates. The worst
paths are those of the signed-off partition: setup from ``phase`` into the
NCO of lane 1, and hold into the burst SRAM's data input at the fast
corner. The changed paths have room: in the flow's extraction at the slow
corner the worst setup slack into ``ramp_q`` is 3.74 ns and the worst hold
slack into the new registers 0.386 ns.

================================  ===========  ===========  ===========  ===========
figure                            signed off   first ECO    second ECO   third ECO
================================  ===========  ===========  ===========  ===========
verdict                           PASS         PASS         PASS         PASS
setup WNS, func, slow (ns)        +0.184       +0.185       +0.185       +0.185
hold WNS, func, fast (ns)         +0.078       +0.077       +0.078       +0.078
placed cells                      19,481       19,761       19,655       19,580
cell area (um2)                   323,821      326,227      325,251      324,779
wire length (um)                  639,503      663,998      661,904      652,547
power, workload (mW)              25.53        25.55        25.55        25.54
static IR drop                    0.025%       0.025%       0.025%       0.025%
router violations                 0            0            0            0
cells added / removed             \-           284 / 4      274 / 100    103 / 4
nets rerouted                     \-           579          674          279
================================  ===========  ===========  ===========  ===========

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
ECO partition's GDS under the current top (2690 um die), and
``signoff run signoff/harz_tsp_eco.toml --record`` gave ``SIGNOFF PASS
harz_tsp_eco``. Its ``frozen`` check compares the top with the database
that the top's own sign-off read and finds no change in ports, netlist,
placement, pins, pin order or outline. Its ``levels`` check takes the ECO
partition's run above.

``make check-flat-eco`` timed both levels flat, with the ECO partition's
netlist and parasitics in all four places, and passed in every mode and
corner.

====================================  ===========  ===========
flat timing, both levels              slow         fast
====================================  ===========  ===========
setup WNS, func (ns)                  +0.184       +2.102
hold WNS, func (ns)                   +0.306       +0.078
setup WNS, shift (ns)                 +3.224       +4.762
worst partition port hold, func (ns)  +0.602       +0.163
clock insertion, func (ns)            2.449        1.112
skew over both levels, func (ns)      0.279        0.179
====================================  ===========  ===========

The chip sign-off's slack equals that of the same top over the frozen
partition (setup +0.619 ns, hold +0.098 ns), and its power is 188.48 mW
against 188.47 mW.

Not checked here
----------------

The chip over the ECO partition was signed off with ``--record`` only, so
its ``record`` check has not yet been compared against a later run. The
top's own run on this layout ended in ``SIGNOFF FAIL`` on its pending list
and its record, which the new floorplan moved, not on a layout check. If the
top changes before it signs off, ``make signoff-eco check-flat-eco`` must
run again on it.
