Flat timing: pad nets, partition scan pins and the shift reset
==============================================================

The flat check (``make check-flat``) links the routed top with four copies of
the routed partition netlist and reads sign-off's extracted SPEF of each
level, the partition's under each instance path. It then times both modes at
the slow and fast corners. This run used copies of the signed-off databases of
the 3020 um floorplan, taken before the top was floorplanned again. Six rows
were open, and the flow gate named four unconstrained endpoints in shift.

Nets without parasitics
-----------------------

Every mode and corner failed on the same nets::

   FAIL flat_timing_parasitics_func_slow  79 loaded nets without parasitics,
        such as the one driven by bst_clk

The 79 drivers belong to the 58 nets between the chip's ports and their pad
cells. The 21 input nets count twice, because the pad's ``pad`` pin is
bidirectional. In the DEF each of these nets is a special net with three
connections and no wiring::

   - bst_clk ( PIN bst_clk ) ( u_pad_left_bst_clk.u_cell pad ) ( IO_BOND_u_pad_left_bst_clk.u_cell pad ) + USE SIGNAL ;

The port is drawn on TopMetal1 over the whole 70 x 70 um bond pad, and the
bond pad abuts the 70 x 3 um ``pad`` pin strip at the outer edge of the pad
cell. Extraction finds no wire on such a net, so the top's SPEF has none of
them.

The new script ``flow/checks/pad_nets.tcl`` reads the top's routed DEF and
checks every port net. A net with wires is left to the top's SPEF. A net
without wires must hold exactly the port, one pad cell pin and one bond pad,
the port must lie on the bond pad, and the bond pad must touch the pad's pin
on a layer that both have. Such a net is written to ``pad_nets.spef`` with
the port joined to each pin through one square of the port layer's sheet
resistance (0.021 ohm on TopMetal1) and no capacitance. Any other net without
wires fails the script, and the flat check then counts it as unannotated.
``make check-flat`` runs the script once before the timing sessions::

   pad nets: 58 port nets abut their pads with no wire, 0 have wires and are extracted with the top
   PASS flat_timing_parasitics_func_slow  every loaded net has parasitics, 58 port nets by abutment

Untimed partition scan pins
---------------------------

In shift the check named nine partition pins without a timed path::

   FAIL flat_timing_untimed_shift_slow  9 partition pins without a timed path, such as u_mod0/scan_out[2]

These were ``scan_out[0..2]`` of ``u_mod0`` to ``u_mod2``. The chain order and
the exceptions are not the cause. Each of these pins drives only the next
partition's ``scan_in``, and the net between them holds one leaf cell at the
top, the antenna diode put at every partition pin::

   u_mod0/scan_out[2] net _00116_ pins: antenna_214/A u_mod0/scan_out[2] u_mod1/scan_in[2]

The check looked for slack only at the leaf pins of the top's net, and a diode
has no timing arcs. The path itself was timed all along::

   Startpoint: u_mod0/u_sum.smp_valid$_DFF_PN0_
   Endpoint: u_mod1/g_lane[1].u_lane.u_shaper.x[4]$_DFF_PN0_
             47.251   slack (MET)    max, slow corner
              1.832   slack (MET)    min, slow corner

``u_mod3``'s scan outputs passed, because their nets reach the top's buffers
and lockup latch. The check now follows a net that joins two partitions into
the input of the next one, and passes over cells without timing arcs. In
shift it also times every lockup latch on both sides, into its ``D`` pin and
from its ``Q`` pin to the flops that it feeds, and fails on a latch pin
without a timed path.

Unconstrained reset pins in shift
---------------------------------

The flow gate's ``check_setup`` named the partitions' reset pins in shift::

   gate: unconstrained endpoint u_mod0/rst_n
   gate: OPEN gate_harz_tsp_constrained_shift check_setup warnings and unconstrained endpoints: 4

The partition's timing view checks ``rst_n`` against ``clk`` with setup and
hold arcs. In shift, test mode passes the pad reset past the synchronizers,
so the only path to these pins starts at the ``rst_n`` port. The shift
constraints bounded that port with ``set_max_delay`` but gave it no clock, so
its arrival carried none, and the timer counts a setup endpoint as
constrained only when a clocked arrival reaches it. The registers' own reset
pins have recovery arcs, which this test leaves out, so only the four
partition pins showed. Sign-off's timer lists the same four pins in its audit
(``unconstrained endpoints u_mod0/rst_n``), but sign-off accepts an endpoint
that another mode times, and functional mode times these pins from the
synchronizers. The gate judges each mode alone.

``constraints/harz_tsp_shift.sdc`` now gives ``rst_n`` an input delay of 0 on
``core_clk``, the test clock that drives it. The bound and the hold cut stay
as they were, so every slack is unchanged. A trial that timed ``rst_n`` like
the other test inputs (0 to 40% of the period, with hold) was dropped. It
missed removal at the reset synchronizers by 2.18 ns at the slow corner and
1.01 ns at the fast one, and the router's hold repair found no room to mend
it.

Results
-------

Both columns are on the same databases.

===========================================  ==============  ==============
figure                                       before          after
===========================================  ==============  ==============
loaded nets without parasitics (drivers)     79              0
partition pins untimed in shift              9               0
lockup latches timed on both sides in shift  not checked     7 of 7
gate unconstrained endpoints, shift          4               0
===========================================  ==============  ==============

The timing figures did not move, because the pad nets add no capacitance and
0.021 ohm.

==============  ===========  ==========  =====================  ====================
mode, corner    setup (ns)   hold (ns)   scan pins, partition   lockup latches
                                         to partition (ns)      (ns)
==============  ===========  ==========  =====================  ====================
func, slow      0.183        0.306
func, fast      2.160        0.078
shift, slow     3.230        0.306       45.667 / 1.809         22.306 / 0.972
shift, fast     4.339        0.078       48.340 / 0.564         23.314 / 0.298
==============  ===========  ==========  =====================  ====================

The scan and latch columns give the worst setup and hold slack through any
partition's ``scan_out`` into the next partition, and into or out of any
lockup latch. The flow gate passes in both modes at both corners on the same
database.

Each part was seen to fail once on a bad input. A DEF with one bond pad moved
10 um away from its pad cell fails the pad script and leaves 2 drivers
unannotated::

   pad nets: FAIL bst_clk has no wire, and its port on the bond pad 1, bond pad abutting the pad pin 0
   FAIL flat_timing_parasitics_func_slow  2 loaded nets without parasitics, such as the one driven by bst_clk

Shift constraints with a false path through ``u_mod0/scan_out[2]`` and one to
``scan_lockup_1_7/D`` fail the untimed test on three pins::

   flat: 7 lockup latches, 1 of their pins without a timed path
   FAIL flat_timing_untimed_shift_slow  3 partition or lockup latch pins without a timed path, such as u_mod0/scan_out[2]

New floorplan
-------------

The top's new layout (2690 um die) reached its final stage during this work,
before its sign-off run. It was timed flat in the same way, with the top's
SPEF extracted here from its final database with the same rules. The
capacitance was scaled by 1.12 at the slow corner and 0.88 at the fast one,
as sign-off's own SPEF files scale it. The pad script again finds 58 port nets
abutting their pads, and every row of the check passes.

==============  ===========  ==========  =====================  ====================
mode, corner    setup (ns)   hold (ns)   scan pins, partition   lockup latches
                                         to partition (ns)      (ns)
==============  ===========  ==========  =====================  ====================
func, slow      0.183        0.306
func, fast      2.115        0.078
shift, slow     3.212        0.306       45.837 / 1.808         21.957 / 0.880
shift, fast     4.693        0.078       48.403 / 0.564         23.269 / 0.295
==============  ===========  ==========  =====================  ====================

The core clock's insertion is 2.399 ns and its skew 0.267 ns at the slow
corner (1.054 ns and 0.183 ns at the fast one). The flow gate passes in both
modes at both corners on this database, and with the old shift constraints
it still names the four ``rst_n`` pins.

Not checked
-----------

The figures of the new layout rest on this run's own extraction, not on
sign-off's. ``make check-flat`` must run again after the new sign-off run,
and the six rows close on its figures. The bond pad's own plate is not
annotated. From the technology LEF's Metal2 area and edge capacitance it comes
to about 0.1 pF, about 1% of the board's 10 pF on each output. Sign-off was
not run on the changed shift constraints. Its timing audit was run on them at
the slow corner on the old layout, and ``rst_n`` then has an input delay, is
still timed as ``bounded`` and leaves no unconstrained endpoint. Removal of
``rst_n`` in shift stays cut, as it was before, so the test program must
change ``rst_n`` away from the capturing edge of the test clock.

Release
-------

``make check-flat`` in the release run (``make signoff`` on commit
a0fb343, layout of commit 1e83f97) read sign-off's own netlists and
parasitics of both levels and passed every row at both corners in both
modes (``runs/signoff/checks.txt``):

==============  ===========  ==========  ==================  ================
mode, corner    setup (ns)   hold (ns)   insertion (ns)      skew (ns)
==============  ===========  ==========  ==================  ================
func, slow      0.183        0.306       2.439               0.268
func, fast      2.017        0.078       1.107               0.157
shift, slow     3.403        0.306       2.439
shift, fast     4.660        0.078       1.107
==============  ===========  ==========  ==================  ================

Skew is judged in the functional mode only. Every partition port of each
mode, and in shift every lockup latch, has a timed path, and 58 port nets
are annotated by abutment. The shift constraints of this run hold the
removal of ``rst_n`` cut, and the scan shift bench asserts the test rule
that this relies on (``rst_n`` changes at least 15 ns from a rising edge).

The top was then laid out again with nothing over the partitions
(``runs/harz_tsp_overblock.rst``). In the release run on commit b3cb5e8
the check passed again, with the same setup and hold at the whole chip and
these figures:

==============  ===========  ==========  ==================  ================
mode, corner    setup (ns)   hold (ns)   insertion (ns)      skew (ns)
==============  ===========  ==========  ==================  ================
func, slow      0.183        0.306       2.500               0.273
func, fast      2.056        0.078       1.122               0.142
shift, slow     3.380        0.306       2.500
shift, fast     4.381        0.078       1.122
==============  ===========  ==========  ==================  ================

The partition ports give 0.811 ns setup at ``u_mod0/scan_in[2]`` (func,
slow) and 0.174 ns hold at ``u_mod3/ctx_valid`` (fast).

