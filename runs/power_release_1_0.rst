Power of release 1.0 by unit and group
======================================

Release 1.0 has no clock gate. Every flip-flop of the chip is clocked in
every cycle, and a register that holds takes its load enable's multiplexer.
On the sign-off workload the chip takes 189.3 mW, of which 102.1 mW is in the
four partitions (25.53 mW each), 63.7 mW in the pads and 23.5 mW in the
top's own cells. This record breaks those figures down by unit and by group,
so that release 1.1 can be compared against them.

Run
---

The figures come from the sign-off runs of the 1.0 release build of commit
``b3cb5e8`` (``build/signoff/modulator`` and ``build/signoff/harz_tsp``, both
with verdict PASS). Power is computed on the routed netlist with its extracted
parasitics at the typical corner (``typ_1p20V_25C``) in mode ``func``, with
the activity of every pin from the gate-level run of the workload
(``test=workload``, 3,180,687 ns at 7.692 ns). The power check's own lines::

    modulator  total  25.53 mW on the run test=workload, mode func, corner typ_1p20V_25C
    harz_tsp   total  189.3 mW on the run test=workload, mode func, corner typ_1p20V_25C

You can repeat the tables with::

    python3 flow/checks/power_breakdown.py build/signoff/modulator --csv modulator.csv --rst modulator.rst
    python3 flow/checks/power_breakdown.py build/signoff/harz_tsp --partition build/signoff/modulator \
        --csv harz_tsp.csv --rst harz_tsp.rst

Method
------

Each instance of ``power/instances.tsv`` is put into one group. Pad cells,
pad fillers and bond pads are pads, and the kit's SRAMs are SRAMs. Of the
remaining cells, the timer's own grouping in ``power/clocks.log`` decides:
a cell whose output carries a clock belongs to the clock tree (the tree
builder's ``clkbuf_*`` buffers, the SRAM clock buffers ``sram_clock*``, and
at the top also the trunk buffers, clock taps, clock multiplexers and the
driver of the DAC clock, ``dac_clk_gate``), a register is a flip-flop, and
the rest is logic. The
script fails unless every group adds up to the figure in ``report.json``
within 2 uW, which it does at both levels.

A cell is given to a unit by its instance name (``g_lane[k].u_lane.u_<unit>``
in the partition, with both lanes added, and ``u_<unit>`` at the top).
Registers at a level's root are that level's own registers. The cells that
synthesis and the flow named themselves carry no unit (9.74 mW in the
partition and 9.22 mW at the top). They are divided over the netlist
``layout/final.v``: a logic cell goes to the units of the registers, SRAMs
and pads that its outputs reach, split by fanout, and a clock buffer goes to
the units of its sinks, split by sink count. Where the outputs reach nothing,
the inputs' sources decide. That share is an estimate, and the named
registers' own figures are not. At the top each partition is counted with
its own report, and the top's buffers and clock taps that feed the
partitions form the row ``partition feed``.

Partition
---------

Per partition, both lanes together (``build/signoff/modulator``):

====================  ==========  ==========  ==========  ==========  ==========
unit                  flip-flops  flip-flops  clock tree  logic       total
                                  (mW)        (mW)        (mW)        (mW)
====================  ==========  ==========  ==========  ==========  ==========
``u_lane.u_nco``      758         5.289       1.373       3.766       10.428
``u_lane.u_cic``      602         3.867       1.050       0.393       5.310
``u_lane.u_shaper``   372         2.182       0.651       0.275       3.108
``u_lane.u_ramp``     256         1.537       0.457       0.567       2.561
``u_lane.u_ctx``      168         0.779       0.303       0.000       1.082
``u_lane.u_ram``      140         0.699       0.266       0.002       0.968
own registers         89          0.446       0.155       0.002       0.603
``u_sum``             55          0.354       0.099       0.149       0.602
``u_lane.u_reader``   66          0.304       0.115       0.000       0.418
``u_lane``            34          0.187       0.060       0.008       0.255
``u_lane.u_mapper``   30          0.146       0.051       0.000       0.198
total                 2,570       15.791      4.580       5.161       25.533
====================  ==========  ==========  ==========  ==========  ==========

The two burst SRAMs take 0.8 uW together (in the total only).

Note that a register takes most of its power whether it loads or holds.
The 168 flip-flops of ``u_ctx``, which load once a slot, take 4.6 uW each
and 1.8 uW each of the tree, against 6.1 uW and 1.8 uW on the partition's
average. That clock pin and tree share is what a gate can remove, on the
banks whose load rate allows it.

Top and chip
------------

The top's own units (``build/signoff/harz_tsp``), then the partitions and
pads:

======================  ==========  ==========  ==========  ==========  ==========
unit                    flip-flops  flip-flops  clock tree  logic       total
                                    (mW)        (mW)        (mW)        (mW)
======================  ==========  ==========  ==========  ==========  ==========
``u_inv_sinc_q``        301         1.966       0.651       0.977       3.595
``u_inv_sinc_i``        301         1.972       0.608       0.940       3.520
``u_output_stage_q``    211         1.354       0.493       0.949       2.796
``u_output_stage_i``    211         1.346       0.444       0.651       2.441
``u_time_base``         273         1.328       0.492       0.008       1.828
``u_wideband_sum_q``    167         1.085       0.330       0.209       1.625
``u_wideband_sum_i``    167         1.063       0.330       0.201       1.593
``u_hop_engine``        217         1.079       0.417       0.002       1.498
``u_reg_file``          162         0.806       0.324       0.000       1.130
``u_spi_slave``         207         0.435       0.175       0.001       0.612
``u_burst_rx``          299         0.398       0.182       0.003       0.583
``u_ctx_ram``           64          0.332       0.125       0.004       0.462
``u_ctx_broadcast``     66          0.315       0.125       0.000       0.440
``u_burst_writer``      30          0.152       0.099       0.005       0.256
``u_hop_ram0`` to 3     128         0.594       0.277       0.000       0.872
partition feed          0           0.000       0.114       0.001       0.115
own registers           7           0.027       0.030       0.002       0.059
``u_clock_reset``       6           0.040       0.012       0.006       0.057
unattributed            0           0.000       0.000       0.011       0.011
top's own cells         2,817       14.293      5.228       3.969       23.491
``u_mod0`` to 3         10,280      63.163      18.320      20.645      102.131
pads                    0           0.000       0.010       0.026       63.695
chip                    13,097      77.455      23.558      24.641      189.317
======================  ==========  ==========  ==========  ==========  ==========

The top's own cells include 1.5 uW of SRAMs. The pads row holds the
63.659 mW of the pad cells and 36 uW of the buffers and clock drivers that
the connection share gives to the pads.

By group, the chip's 189.3 mW is 77.5 mW in flip-flops, 23.6 mW in clock
trees, 24.6 mW in logic, 63.7 mW in pads and 5 uW in SRAMs.

Load rates of the interleaved banks
-----------------------------------

The banks that carry I and Q on alternate cycles were measured on the
workload with the clock gate monitor (``flow/checks/gate_rates.sv``), on a
copy of the 1.0 sources in which each bank had a probe: a ``clock_gate``
whose enable is the bank's load condition and whose output drives nothing,
and one whose enable is high where the bank's value changed. The bench
passed with the probes in. Rates are over the 413,480 cycles from reset
release to the end of the run, as the lowest and highest over the eight
lanes or the four partitions.

===============================================  ==========  ==================
bank                                             load rate   change rate
===============================================  ==========  ==================
``u_cic`` integrators (``i1`` to ``i3``)         1.000       0.542 to 0.915
``u_cic`` output ``y``                           1.000       0.553 to 0.915
``u_nco`` ``phase_low``, ``phase_high``          0.500       0.278 to 0.460
``u_nco`` ``mag_a``                              1.000       0.980 to 1.000
``u_nco`` ``part_a_low``, ``prod_a``             1.000       0.531 to 0.879
``u_nco`` ``high_a``, ``o``                      1.000       0.532 to 0.905
``u_sum`` ``total_i``, ``smp_i``                 0.500       0.266 to 0.439
``u_wideband_sum_i/q`` ``saved_sum``, ``sum``    0.500       0.439
``u_inv_sinc_i/q`` ``taps[0]``, ``out``          0.500       0.439
===============================================  ==========  ==================

The integrators and the mixer's multiplier pipeline load in every cycle,
and their values change in at least 53% of the cycles on every lane. An
enable must be high wherever the value changes, so none can bring these
banks to one half. The phase accumulators and the summers load on
alternate cycles.

What was not checked
--------------------

The SRAM figures rest on the kit's typical Liberty, which gives the burst
SRAM 0.42 uW on this workload; take them as estimates. The share of unnamed
cells by connection is an estimate as well. It was not compared with a
hierarchical power run, because the routed netlists are flat.

The script was seen to fail on a bad input, once with a line of
``instances.tsv`` cut to five fields and once with ``clocks.log`` missing::

    FAIL power_breakdown: .../power/instances.tsv:30000: unparsed line: _18788_  sg13g2_o21ai_1  7.868e-08  5.312e-07  1.439e-10
    FAIL power_breakdown: missing file .../power/clocks.log
