Chip top: routing and repair on extracted wires
===============================================

After the tree, the top is routed globally (``11_global_route``), in detail
on 8 threads (``12_route``), and then repaired twice on its extracted wires:
once with the functional constraints at the slow and fast corners
(``13_repair_func``, which also balances the clock branches again) and once
with the scan shift constraints (``14_repair_shift``). Each repair reroutes
only the nets whose pins changed or moved.

Global route
------------

With the layer adjustments of the placement estimate (Metal2 0.65, Metal3
0.5), the first route of the top overflowed, most of it in the lower vertical
channel and at ``u_mod0``'s clock pin, where the clock trunk, the partitions'
pins and the wires to the DAC pads meet::

   [INFO GRT-9010] 209 gcell edges exceed the adjusted capacity by 401 tracks; all have free tracks.
   route: 16 full routing cells at the partitions' pin zones, 184 elsewhere

The pin zones and channels need the lower tracks, so the adjustments are now
0.3 on Metal2 and 0.4 on Metal3. The detailed route of the top took 4 s and
left no violation.

=====================================  ====================  =========
global route                           Metal2 0.65, Metal3   0.3, 0.4
                                       0.5
=====================================  ====================  =========
overflow, first floorplan (tracks)     401                   0
overflow, final floorplan (tracks)     4                     0
full routing cells at the pin zones    3                     0
router violations, detailed route                            0
=====================================  ====================  =========

Scan shift
----------

The functional repair left scan shift with large hold misses. In shift the
tester drives the burst, SPI, scan enable and scan inputs at the clock's edge
at the pin, 2.4 ns ahead of the clock at the registers, and the scan chains
are not timed in the functional mode::

   timing: routed, slow setup WNS 3.202 TNS 0.000, hold WNS -2.203 TNS -514.322
   timing: routed, fast setup WNS 4.180 TNS 0.000, hold WNS -1.036 TNS -244.425

A second repair with the shift constraints mends them. The MISO
output failed setup in shift by 6.0 ns: its register launches on the falling
edge, half a period before the tester's strobe, and the pad takes 5.1 ns into
10 pF::

   Endpoint: spi_miso (output port clocked by core_clk)
     2   11.620    4.546    5.109   35.748 ^ u_pad_top_spi_miso.u_cell/pad (sg13g2_IOPadOut16mA)
                                    -5.979   slack (VIOLATED)

The shift constraints now exclude MISO, which the tester masks in shift. The
figures below are from the build with that exclusion.

Results
-------

Each corner and mode is timed in a session of its own on extracted wires
(``make timing-harz_tsp``), with 5% derates. The DAC outputs are judged there
against the forwarded ``dac_clk`` with one corner loaded. The figures before
repair are the repair stages' own, with both corners loaded.

==========================  ============  ============  ============  ============
figure (ns)                 func slow     func fast     shift slow    shift fast
==========================  ============  ============  ============  ============
setup WNS, before repair    1.198         2.159         3.202         4.180
hold WNS, before repair     -0.415        -0.205        -2.203        -1.036
setup WNS                   0.871         2.159         3.336         4.241
hold WNS                    0.364         0.134         0.364         0.134
DAC outputs, setup / hold   3.82 / 5.29   4.18 / 5.54
==========================  ============  ============  ============  ============

The functional repair added 92 hold buffers, the shift repair 167. The worst
functional setup path is now ``scan_in[1]`` to ``u_mod0``, which the shift
repair delayed for hold and which keeps 0.87 ns. The signal wire is 1.32 m
long, with no wire on TopMetal2.

Not checked
-----------

The flow's extraction uses the kit's nominal rules at both corners. The
typical corner is timed only by sign-off.
