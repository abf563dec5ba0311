Power of release 1.1 against release 1.0
========================================

Release 1.1 recovers power with clock gates and a cheaper clock tree, with
the function, the floorplans and every other target of release 1.0
unchanged. On the sign-off workload the partition comes down from 25.53 mW
to 21.07 mW (goal 22.0 mW) and the chip from 189.3 mW to 166.3 mW (goal
175.0 mW).

======================  ========  ========  ======
level                   1.0 (mW)  1.1 (mW)  goal
======================  ========  ========  ======
partition               25.53     21.07     22.0
top's own cells         23.49     17.35
pads                    63.69     64.69
chip                    189.32    166.33    175.0
======================  ========  ========  ======

Runs
----

Both columns come from sign-off's ``power`` check, at the typical corner in
mode ``func``, with every pin's activity from the gate-level run of
``test=workload``. Release 1.0's figures are those of its release build
(commit ``b3cb5e8``, ``runs/power_release_1_0.rst``). Release 1.1's figures
are those of the sign-off runs of ``make signoff`` on commit ``d3f26ca``
(``runs/signoff/``). The tables are written by ``flow/checks/power_breakdown.py`` from each run's
``power/instances.tsv``, with the same grouping and the same division of
the cells that synthesis and the flow named themselves (an estimate, as in
the 1.0 record).

Partition
---------

Each cell holds release 1.0's figure, then release 1.1's, for both lanes
together:

==============================  ==========  ===============  ===============  =============  ===============
unit                            flip-flops  flip-flops (mW)  clock tree (mW)  logic (mW)     total (mW)
==============================  ==========  ===============  ===============  =============  ===============
``u_lane.u_nco``                758         5.289 / 4.581    1.373 / 1.183    3.766 / 3.966  10.428 / 9.730
``u_lane.u_cic``                602         3.867 / 3.067    1.050 / 0.733    0.393 / 0.387  5.310 / 4.186
``u_lane.u_shaper``             372         2.182 / 1.678    0.651 / 0.481    0.275 / 0.272  3.108 / 2.431
``u_lane.u_ramp``               256         1.537 / 1.357    0.457 / 0.377    0.567 / 0.564  2.561 / 2.298
own registers                   89          0.446 / 0.441    0.155 / 0.151    0.002 / 0.003  0.603 / 0.596
``u_lane.u_ram``                140         0.699 / 0.411    0.266 / 0.178    0.002 / 0.002  0.968 / 0.591
``u_sum``                       55          0.354 / 0.250    0.099 / 0.077    0.149 / 0.151  0.602 / 0.477
``u_lane.u_reader``             66          0.304 / 0.303    0.115 / 0.108    0.000 / 0.000  0.418 / 0.411
``u_lane.u_mapper``             30          0.146 / 0.145    0.051 / 0.048    0.000 / 0.000  0.198 / 0.194
``u_lane``                      34          0.187 / 0.087    0.060 / 0.020    0.008 / 0.010  0.255 / 0.117
``u_lane.u_ctx``                168         0.779 / 0.011    0.303 / 0.022    0.000 / 0.000  1.082 / 0.034
``u_lane.u_gate_sample_index``  0           0.000 / 0.000    0.000 / 0.005    0.000 / 0.000  0.000 / 0.006
total                           2,570       15.791 / 12.331  4.580 / 3.384    5.161 / 5.355  25.533 / 21.071
==============================  ==========  ===============  ===============  =============  ===============

The gates remove about 3.5 mW of flip-flop power and the tree about
1.2 mW. The context registers (``u_ctx``), which load once a slot, fall from
1.08 to 0.03 mW. The mixer's and the carrier sum's gates are shut in half
the cycles, the CIC combs' in 14 of 15. Logic rises by 0.19 mW, from the
named enables, the gates' own logic and the longer scan enable tree.

Top
---

The top's own units, then the pads, in the same form. The row ``total`` is
the chip's, with the four partitions:

====================  ==========  ===============  ===============  ===============  =================
unit                  flip-flops  flip-flops (mW)  clock tree (mW)  logic (mW)       total (mW)
====================  ==========  ===============  ===============  ===============  =================
pads                  0           0.000 / 0.000    0.010 / 0.011    0.026 / 0.029    63.695 / 64.693
``u_inv_sinc_q``      301         1.966 / 1.376    0.651 / 0.460    0.977 / 1.044    3.595 / 2.880
``u_inv_sinc_i``      301         1.972 / 1.382    0.608 / 0.393    0.940 / 0.998    3.520 / 2.772
``u_output_stage_q``  211         1.354 / 0.987    0.493 / 0.548    0.949 / 1.073    2.796 / 2.608
``u_output_stage_i``  211         1.346 / 0.916    0.444 / 0.346    0.651 / 0.658    2.441 / 1.920
``u_wideband_sum_i``  167         1.063 / 0.881    0.330 / 0.383    0.201 / 0.233    1.593 / 1.496
``u_wideband_sum_q``  167         1.085 / 0.889    0.330 / 0.380    0.209 / 0.226    1.625 / 1.496
``u_time_base``       273         1.328 / 0.744    0.492 / 0.422    0.008 / 0.025    1.828 / 1.190
``u_ctx_ram``         64          0.332 / 0.332    0.125 / 0.190    0.004 / 0.007    0.462 / 0.529
``u_burst_rx``        299         0.398 / 0.129    0.182 / 0.198    0.003 / 0.004    0.583 / 0.330
``u_reg_file``        162         0.806 / 0.138    0.324 / 0.128    0.000 / 0.003    1.130 / 0.269
``u_hop_ram2``        32          0.155 / 0.155    0.072 / 0.111    0.000 / 0.000    0.227 / 0.267
``u_hop_ram0``        32          0.149 / 0.148    0.069 / 0.102    0.000 / 0.000    0.218 / 0.250
``u_hop_ram1``        32          0.144 / 0.145    0.072 / 0.103    0.000 / 0.000    0.216 / 0.249
``u_hop_ram3``        32          0.146 / 0.146    0.064 / 0.103    0.000 / 0.000    0.210 / 0.249
``u_hop_engine``      217         1.079 / 0.124    0.417 / 0.106    0.002 / 0.000    1.498 / 0.231
``u_ctx_broadcast``   66          0.315 / 0.088    0.125 / 0.084    0.000 / 0.000    0.440 / 0.172
partition feed        0           0.000 / 0.000    0.114 / 0.115    0.001 / 0.001    0.115 / 0.116
``u_burst_writer``    30          0.152 / 0.026    0.099 / 0.060    0.005 / 0.006    0.256 / 0.092
own registers         7           0.027 / 0.028    0.030 / 0.051    0.002 / 0.005    0.059 / 0.084
``u_spi_slave``       207         0.435 / 0.030    0.175 / 0.045    0.001 / 0.001    0.612 / 0.076
``u_clock_reset``     6           0.040 / 0.038    0.012 / 0.027    0.006 / 0.002    0.057 / 0.067
total                 13,097      77.455 / 58.024  23.558 / 17.903  24.641 / 25.744  189.317 / 166.329
====================  ==========  ===============  ===============  ===============  =================

The hop engine, register file, SPI and burst writer, which hardly ever
load, fall to a fifth of their 1.0 power or less. The I and Q summers,
filters and output stages, gated at half rate, save about a quarter. The
clock tree share of the SRAM wrappers rises a little, because their
read-data registers now sit on branches balanced against the gated ones.
The pads' power rises by 1.0 mW with the routed load of the DAC wires.

Gates
-----

The partition has 36 gates in front of 932 of its 2,562 flip-flops and the
top 53 gates, with 15 copies where a bank spreads over 300 um, in front of
2,094 of its 2,810. The plan's section ``Gated banks`` lists each gate with
its bank, its enable and that enable's rate on the workload, measured by
``make gate-rates``.

Tried and not kept
------------------

==============================================  ============================================
change                                          result
==============================================  ============================================
``sg13g2_buf_1`` at every leaf of the tree      1.38 mW less on the 1.0 partition, but leaf
                                                slew up to 0.33 ns at the slow corner, about
                                                twice sign-off's 150 ps at typical
power recovery in the partition's repair        21.07 mW before and after, hold slack
(``repair_timing -recover_power``)              0.086 to 0.075 ns, because nearly every
                                                logic cell is at its smallest size already
gate copies from a bank span of 150 um          19 copies, 0.16 mW more on the workload, and
                                                no less skew (0.104 against 0.109 ns)
the gated banks without their enable            2.2 points less utilization in the
multiplexers                                    partition and about 4 at the top after
                                                synthesis, below both bands
the top's tree built in one step                about 360 buffers of the gated branches
                                                sized up to ``sg13g2_buf_16``, top
                                                utilization 65.3%
==============================================  ============================================

Not done
--------

The registers of the top that reset to a value other than zero (``gain``,
``now_step_fn``, ``now_step_t2``, ``now_step_t3``, ``count_n``, 45
flip-flops, about 0.2 mW) stay ungated. The pipelines that load in every
cycle but hold valid data in only some of them (the pulse shaper's
coefficient and product registers and the CIC's ``c1`` and ``c2``, about
0.7 mW a partition) would need an enable from their valid bit and a
sequential proof of the unit's outputs. The partition's port registers
have no load enable. Power at the slow and fast corners was not computed.
