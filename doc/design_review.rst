=============
Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it and who worked concrete cases through it.
Each row gives the failing case that they showed, its severity, the fix now in
``doc/plan.rst`` and the test or run that covers it. Bench runs are runs of
``tb/harz_tsp_tb.sv`` with the named ``test``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The stage budget had no room for clock to output, local skew or SRAM
       access. A 512x16 read takes about 6.3 ns at the slow corner and
       6.65 ns derated, so a bit select after the macro missed by about
       0.5 ns in every lane.
     - high
     - Logic is planned at 5.5 ns a stage. Every SRAM wrapper registers read
       data at the macro's pins with no logic in front, and the SRAM's clock
       arrives no later than that register's.
     - slow-corner timing of every SRAM read path at both levels after
       routing (``runs/modulator_first_route.rst``: worst read +0.76 ns, the
       SRAM clocked 0.26 ns ahead of its read-data flops;
       ``runs/harz_tsp_clock_tree.rst`` for the top's five SRAMs)
     - closed
   * - 2
     - The partitions did not know which slot they were sending. Counting
       ``ctx_load`` pulses breaks after a time base load. After a load of
       FN 101, TN 6, carrier 3's TN 7 burst was written at {1, 7, w} and the
       lane read {0, 0, w}.
     - high
     - New partition input ``ctx_slot`` (frame parity and timeslot), taken
       with ``ctx_load``. The lane's symbol counter restarts at ``ctx_load``.
     - ``test=workload`` (FN 2,715,647 TN 6, then carrier 3's TN 7 burst at
       {1, 7, w}, every sample checked)
     - closed
   * - 3
     - The SPI reset could not be released without SCLK. With a synchronized
       release the first two SCLK edges of a transfer were lost, so a write
       to 0x04 landed at 0x10 to 0x13 and every later frame was misaligned.
     - high
     - ``spi_cs_n`` high or ``rst_n`` low holds the SPI shift register, bit
       counter and MISO register in reset, released when ``spi_cs_n`` falls.
       The plan gives the wait after ``rst_n`` and the ``bst_clk`` edges
       before the first burst byte.
     - ``test=spi_access`` (SPI write and read in the first allowed cycle
       after ``rst_n``), ``test=reset_traffic`` (``rst_n`` and ``spi_cs_n``
       during a transfer), ``test=reset_sweep`` (a reset started in every
       cycle of an SPI transfer and a burst word)
     - closed
   * - 4
     - A time base load or ``bst_frame`` realignment let ``ctx_load`` copy
       stale or half-written shadows. With HSN 0, N 7 and MAIO 0 the shadows
       held MAI 2 for FN 100, and a load to FN 5001 twenty cycles before the
       boundary sent the slot on MAI 2 where 3 was due.
     - high
     - A register load is taken at a strobe and sets the slot after it, so
       ``ctx_load`` is never held back. A ``bst_frame`` places the next strobe
       A = 1024 or 1025 cycles later, more than K (at most 900), and restarts
       the hop engine.
     - ``test=workload`` (loads K+1, K-1 and 50 cycles before a boundary),
       ``test=frame`` and ``test=hopping`` (realignments, also while the
       engine runs)
     - closed
   * - 5
     - The top SRAMs covered the partitions' pin zones. The 873 um
       ``hop_ram`` group reached 123 um into the zones of ``u_mod0`` and
       ``u_mod2``, and ``ctx_ram`` covered part of ``u_mod1``'s, so macros
       that block Metal1 to Metal4 faced the sample and context pins.
     - medium
     - Partition pins within 110 um of the inner end, on Metal2 and Metal4.
       No top SRAM or halo within 150 um of the spine's centre. The revised
       floorplan dropped the 150 um rule and keeps the SRAMs clear of the
       pin zones instead (rows 10 to 16).
     - ``make check-floorplan``, and the 63% top's global and detailed
       route with no overflow at the pin zones
       (``runs/harz_tsp_sram_arrangement.rst``)
     - closed
   * - 6
     - No cell area met both utilization targets. At 17 um2 a cell the top
       came to 53%. The scan flop (63.5 um2) and 15 to 20% of tree and repair
       put a routed cell near 23 um2, which set the partition at 79%, and a
       2.8 mm die left 30 um for the core ring.
     - medium
     - First sizes from 23 um2 a routed cell (partition 1150 x 900 um, spine
       2350 x 410 um, die 3.1 mm). Outlines set from the first synthesis for
       62% and 63% after routing.
     - ``make check-floorplan`` (utilization by the plan's definition) on the
       routed layouts; ``runs/modulator_outline_62.rst``
     - closed: partition 61.5%, top 62.7% (``make check-floorplan-routed``
       in the release run)
   * - 7
     - The sizing rule could pick one carrier for no reason. At 33,000 cells
       with two carriers and 17,200 with one, one carrier comes nearer
       116,000 cells in all, although 33,000 is within the limits and only
       two carriers give 13 SRAMs.
     - medium
     - Logic cells are counted for both values. ``CARRIERS`` = 2 stands
       unless it passes a level's ceiling or what sign-off can run, and a
       count off the estimate corrects the plan.
     - ``runs/first_synthesis.rst``, with both counts
     - closed
   * - 8
     - The throughput figure had no stated window. Counted from reset release,
       two slots of 150,000 cycles with 1,300 cycles of pipeline fill gave
       64.44 MS/s against a minimum of 65.0.
     - medium
     - ``output_msps`` counts the matched samples less one over the time from
       the first checked sample to the last (65.0026 when every sample
       counts).
     - ``test=workload`` (65.0026) and the ``goals`` check of sign-off
     - closed
   * - 9
     - The limits gave shift mode no clock uncertainty, so scan hold was held
       to 0 ps and not to the 50 ps of the core clock.
     - medium
     - ``uncertainty_ns = [0.05, 0.23]`` in the shift entries of both limits
       files.
     - sign-off's ``sdc`` check in mode ``shift`` at both levels
     - closed

A finding is closed once its test or run has passed on the design as it
stands. The bench runs named here pass in both simulators.

A second review of the revised plan raised three more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - case
     - failing case
     - severity
     - status
     - covered by
   * - a
     - A time base load that arrives after the shadows for the next boundary
       are written would either send mixed contexts or have to hold back
       ``ctx_load``.
     - medium
     - Handled by design. A load sets the slot after the next strobe, and
       the hop engine is never restarted by a register load.
     - ``test=workload`` (a load 50 cycles before a boundary)
   * - b
     - A slot restart off the 30-cycle grid, after a ``bst_frame``
       realignment, would leave the CIC corrupted until reset.
     - medium
     - Handled by design. Every ``ctx_load`` clears the combs, integrators,
       pulse-shaper history and sample phase, and the new slot starts at ramp
       gain 0.
     - ``test=frame`` (a realignment 14 cycles off the 30-cycle grid, then
       later slots checked sample by sample)
   * - c
     - Scan capture between the former clock domains is timed in no mode.
     - medium
     - Handled in the constraints. The shift constraints set
       ``test_mode`` to 1 and leave ``scan_en`` free, so shift and capture
       paths are both timed under ``core_clk`` with no asynchronous
       exceptions between the former domains.
     - sign-off timing in mode ``shift`` at both levels (setup and hold
       met at the slow and fast corners)

The top floorplan was then revised for 63% utilization: the core is two
partition widths and one channel wide, the spine height follows from the
top's area, and the die and pad pitch follow from the core. A review of that
revision raised rows 10 to 12, and one reviewer with only the requirements
and the revised plan reviewed the chosen SRAM arrangement, which raised rows
13 to 17.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - status
     - covered by
   * - 10
     - With ``ctx_ram`` centred across the spine, the spine's centre lies
       inside the macro, so no clock buffer can sit where the trunk lands and
       the upper branch crosses 104 um of macro and halo unbuffered.
     - medium
     - Avoided. The chosen arrangement keeps the centre free of SRAMs. The
       clock flow still moves the root to the lower halo edge, with a tap
       for each partition pair, wherever an SRAM covers the centre.
     - ``make check-flat`` in the release run: insertion 2.439 ns (slow)
       and 1.107 ns (fast), skew 0.268 ns and 0.157 ns
   * - 11
     - All ``ctx_ram`` pins lie on one edge, so the upper partitions are
       farther from ``ctx_broadcast`` than the lower ones.
     - low
     - Handled in the RTL. Each partition has its own last ``ctx_load``
       register, fed from one flip-flop, and placed by its pins.
     - the bench's ``ctx_load`` assertion, and ``make check-flat`` in the
       release run: ``ctx_load`` setup at least 5.708 ns and hold at least
       0.161 ns over the four placements (port table in
       ``doc/integration.rst``)
   * - 12
     - At about 100 um pitch most ``dac_i`` and burst pads lie beside the
       partitions, and their wires run in the gap between core and pads.
     - low
     - Handled in the floorplan. The 55 um between core and pads is kept
       free of cells for those wires.
     - sign-off's ``slack`` and ``sdc`` checks of ``harz_tsp`` in the
       release run (DAC and burst port budgets met at both corners)
   * - 13
     - Hold across the partition boundary had no budget, with a 0.7 ns skew
       allowance between the levels and only a flip-flop and wire on each
       port path.
     - medium
     - Stated in the plan. The partition holds its inputs with 0 ns from
       outside, and the top repairs hold on its side against the
       partitions' views at both corners.
     - ``make check-flat`` in the release run: partition port hold at
       least 0.156 ns (fast, func and shift); sign-off hold at both levels
   * - 14
     - The SRAM address, control and write-data paths were not budgeted,
       and the far ``hop_ram`` lies about 850 um from the spine's centre.
     - low
     - Checked in the layout. The routed top reports these paths apart
       (``SRAM inputs`` in the timing summary), with margin at the slow
       corner. No RTL change.
     - sign-off's ``slack`` check of ``harz_tsp`` in the release run
       (setup +0.731 ns over every path at the slow corner)
   * - 15
     - The plan did not say how the top's grid reaches the SRAMs' Metal4
       supply pins, including VDDARRAY!.
     - medium
     - Stated in the plan: a Metal5 grid at 10 um pitch over each SRAM,
       joined to Metal4 and TopMetal1, VDDARRAY! on VDD.
     - sign-off's ``grid``, ``ir`` and ``lvs`` checks of ``harz_tsp`` in
       the release run
   * - 16
     - The 63% counts the channels, so the spine itself is denser, and the
       halo width was not stated.
     - low
     - Stated in the plan: halos of 20 um on the pin edge and 5 um
       elsewhere, and the spine's own density (about 64%). The target stays
       63% by the plan's definition, which the die-area goal follows.
     - ``make check-floorplan-routed`` (62.7%) and sign-off's ``routing``
       check of ``harz_tsp`` in the release run
   * - 17
     - Several figures were stale (gaps between SRAMs, trunk length, the
       gap between core ring and pads).
     - low
     - Corrected in the plan from the routed layout.
     - ``make check-floorplan-routed`` in the release run (channels
       49.92 um, trunk channel 30.24 um)

Power recovery (release 1.1)
============================

Release 1.1 adds clock gates to a finished design. Before that change, its
plan was reviewed for the budgets (rows 18 to 20): the flip-flops were
counted by load rate and the gate cell's Liberty was read. Load cycles,
reset, scan shift and capture, time base loads, gate setup and hold,
insertion, skew and the DAC held there. The revised plan's section `Dynamic
power` was then reviewed again, by one reviewer with only the requirements
and the plan, who worked cases through each gated bank, the gate timing, the
tree, scan, the power arithmetic and the other sections (rows 21 to 28). The
status of each row is that of the release run on commit d3f26ca, which the
run on commit 2371938 repeated with the same verdicts and figures.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 18
     - Gating alone cannot reach 19.0 mW a partition. I and Q share the CIC
       integrators and the mixer on alternate cycles, so about 1,660 of
       about 2,640 flip-flops load in every cycle, and gating the rest
       removes about 794 clock edges a cycle, at most about 4.0 mW.
     - high
     - The goals are 22.0 mW a partition and 175.0 mW for the chip. The
       plan counts every bank's flip-flops and rate, and the recovery also
       takes in the tree's leaf buffers and cell sizes.
     - sign-off's ``power`` check on the workload at both levels, and the
       plan's gate tables from ``make gate-rates``
     - closed
   * - 19
     - Gating ``position`` and ``slot_power`` in ``ramp_shaper`` changes the
       lines that the ramp-table patch uses as context. The patches apply
       with no fuzz, so the scripted change stops before its netlist.
     - medium
     - The patches are rebased on the 1.1 sources, and the change is made
       again on the 1.1 partition database.
     - ``make eco-modulator`` and sign-off of ``modulator_eco`` and
       ``harz_tsp_eco`` in the release run
     - closed
   * - 20
     - ``mem_din`` of the burst SRAM wrapper (16 flip-flops) loads in 479
       cycles of 480. A gate costs about 3.6 uW and would save 0.1 uW, and
       would add lockup latches to its chain.
     - low
     - A bank is gated only where its enable's rate on the workload is at
       most one half. ``mem_din`` stays ungated.
     - the plan's gate tables with rates (``make gate-rates``), and the
       power figures of 1.0 and 1.1 (``runs/power_release_1_1.rst``)
     - closed
   * - 21
     - Release 1.1 resynthesizes both levels, so the ramp-table change
       would rest on a database that nothing rebuilds.
     - high
     - The frozen design is that of the current release. The patches apply
       to the 1.1 sources and the change is made on the 1.1 partition
       database, with its own report of touched instances.
     - ``make signoff`` from a clean checkout (the change's ``frozen``
       check on the 1.1 database)
     - closed
   * - 22
     - The gate table named one event for banks that the slot's load or a
       time base load also changes, so a ``bst_frame`` realignment off the
       30-cycle grid could leave a bank holding the old slot's values.
     - medium
     - Each gate's enable is the bank's complete load condition. Proved
       for every changed unit against its 1.0 source, both with the gate
       passing the clock and with the gate as a load enable, which covers
       realignments at every offset.
     - ``make gate-equiv`` (20 units), and ``test=frame`` and
       ``test=hopping``
     - closed
   * - 23
     - The leaf buffer result quoted 0.33 ns of slew against its own rule
       of 0.30 ns, and the gate's output slew was not bounded.
     - medium
     - The leaves are ``sg13g2_buf_2`` under a slew aim of 0.15 ns at the
       slow corner, within sign-off's 150 ps at typical, where
       ``sg13g2_buf_1`` would not be. The gates' outputs are checked like
       any tree cell.
     - sign-off's ``clocks`` and ``electrical`` checks at both levels
     - closed
   * - 24
     - No area account was kept against the utilization band, with
       0.5 point of margin in the partition.
     - medium
     - The plan's area account: gates add about 0.2 point, the
       multiplexers stay, and the partition's core keeps its release size.
     - ``make check-floorplan-routed`` on both 1.1 layouts
     - closed
   * - 25
     - The skew rule was unclear about the gates' own clock pins, which
       arrive early on purpose, and about shift mode.
     - medium
     - The skew is judged over the flip-flops, gated or not, in both modes.
       The gates' clock pins are reported apart, like the SRAMs'.
     - ``make check-flat`` at both corners and in both modes
     - closed
   * - 26
     - The reset term of the test enable adds paths from ``rst_n`` and the
       SPI reset to the gates.
     - low
     - Stated in the plan. In the partition the term comes from the
       ``rst_n`` port within its budget. At the ``spi_sclk`` gates it is
       the SPI reset, which the top's bound on ``spi_cs_n`` covers with its
       written reason.
     - sign-off's ``slack`` and ``constrained`` checks at both levels
     - closed
   * - 27
     - The top's saving counted the ``bst_clk`` and ``spi_sclk`` banks as
       core clock edges, and the top had no budget of its own.
     - low
     - Corrected: about 1,130 core clock edges a cycle, about 7.5 mW, and a
       bound of 23.3 mW on the top's own cells with every partition at its
       goal.
     - sign-off's ``power`` check of ``harz_tsp``
     - closed
   * - 28
     - Two statements did not match the tables (the gates that ``phase``
       reaches, and the source of a lane's ``ctx_valid``).
     - low
     - Corrected in the plan.
     - reading of the plan
     - closed
   * - 29
     - The placement rule keeps the vertical channels' 30% blockages open,
       but detailed placement takes a partial blockage for a hard one. In an
       A0 build of this flow (26 groups, 21,647 top cells) all six channel
       groups left the channels when they were legalized. ``spare_g10``,
       set at (1353.5, 525.4) um, ended in the trunk channel at y = 394 um,
       ``spare_g12`` and ``spare_g14`` moved into the spine, and
       ``spare_g11``, ``spare_g15`` and ``spare_g16`` were split into two
       halves on either side of a pin zone, 300 to 350 um apart, with tie
       nets of up to 354 um across the zone. The channels hold no spare
       and no other top cell, and the trunk buffer set in the lower channel
       was moved out in the same way.
     - high
     - Every non-soft placement blockage counts as an obstacle, so the
       grid gives 23 groups, 7 in the trunk channel and 16 in the spine,
       and none in the vertical channel. The placement stage fails if a
       group spreads over more than 60 um; the widest spans 55 um. The
       plan says that the vertical channel holds no top cell.
     - the placement stage's group check, seen failing at a 5 um limit in
       a scratch copy (``runs/harz_tsp_spares.rst``), and ``make
       check-floorplan-routed``
     - closed
   * - 30
     - The spare flip-flops are sinks of ``clock_registers`` when the tree
       is built, so they shape its clusters. In the A0 build one leaf,
       driven by an ``sg13g2_buf_16`` in the trunk channel, carries
       ``spare_g17`` there and ``spare_g11`` at the spine's lower edge,
       together with ``u_ctx_broadcast.ctx_load[1]`` and two input
       registers of ``u_mod1``'s Q sample bus, 849 um from the buffer.
       Without spares those three registers sat on a leaf of 52 um. The
       leaf of ``dac_q[11]``, ``[12]`` and ``[14]`` grew from 29 to 299 um.
       These are the port and DAC registers that the skew and port budgets
       protect, and the plan gives no judged skew for A0.
     - medium
     - The register tree's sink clusters span at most 120 um, so a far
       spare flip-flop gets a leaf of its own. Hanging the spares on
       leaves after the tree, as proposed, was tried and left skew at 0.45
       ns and setup at +0.117 ns, so it was not kept
       (``runs/harz_tsp_spares.rst``).
     - ``make check-flat`` on A0 and ``make check-flat-a1`` in both modes
       at both corners (insertion, skew, partition ports), and the clock
       tree stage's figures
     - closed
   * - 31
     - The scan shift check lets a register stay off the chains only if its
       name matches ``spare_lane<N>_``. The top's idle flops are named
       ``spare_gNN_sdfrbpq_1_0``, so the check counts 26 registers off the
       chains and fails on A0. Widened by name alone, it would pass an A1
       netlist whose FORMAT flop, which keeps its spare name, was left off
       its chain with SCE still on a tie net.
     - high
     - ``flow/checks/scan_shift.py`` accepts a register off the chains
       only while it is a spare whose SCE (or D, for a flop without scan)
       is driven by a tie cell, and prints how many such spares it found.
       ``flow/check_floorplan.py`` counts idle spares the same way.
     - ``make check-scan`` and ``make check-scan-a1``; the check failed on
       a scratch copy of the A0 netlist with one spare's SCE untied
     - closed
   * - 32
     - The plan puts each XOR between "the inverted saturated MSB" and the
       load select, but the netlist has no such net. ``dac_code[15]`` resets
       to 1, so synthesis keeps it in an ``sg13g2_sdfrbpq_2`` that stores
       the complement, with an ``sg13g2_inv_4`` between its Q and the pad.
       The select is an ``a21o`` and ``nor2b`` pair, with ``saturated[15]``
       on pin A1 in ``u_output_stage_i`` and on pin B_N in
       ``u_output_stage_q``. ``saturated[15]`` also feeds its own bank's
       hold logic and the scan chain. An XOR on that whole net changes
       those too, and one on the Q side lies in the pin path and flips the
       held code at once.
     - medium
     - Each XOR replaces ``saturated[15]`` at the select pin of the DAC
       register alone (pin A1 of an ``a21o`` in ``u_output_stage_i``, pin
       B_N of a ``nor2b`` in ``u_output_stage_q``), found by function. The
       other loads keep the net, and the register keeps its inverted
       storage. The plan says so.
     - sign-off's ``equiv`` and ``rtl`` checks of A1, the DAC port slack
       of A1 at both corners, and ``test=dac_format`` on the A1 netlists
       (sign-off's ``gatesim``)
     - closed
   * - 33
     - FORMAT is cleared by ``rst_n`` and the DAC registers reset to 0x8000,
       which a DAC set for two's complement converts as negative full scale.
       ``dac_clk`` is low in reset, so the DAC holds its last code, and from
       the first rising edge after reset it converts 0x8000 until the
       host's OUTFMT write lands, at least 32 core cycles and one 56-bit
       transfer (about 3 us) after every reset. A write still in the SPI
       crossing when ``rst_n`` falls is lost. The plan names RESET_B's
       source only as "the core reset", and the pad's ``rst_n`` or the SPI
       reset would release FORMAT without the synchronizer.
     - medium
     - ``doc/interface.rst`` gives FORMAT's reset, says that ``spi_cs_n``
       does not clear it, and tells you to write OUTFMT after every
       ``rst_n`` before a two's-complement DAC converts. RESET_B of the
       FORMAT flop takes the register file's reset, behind the core reset
       synchronizer.
     - ``test=dac_format`` (``rst_n`` in mid-traffic at FORMAT 1, 0x8000
       during the reset, OUTFMT 0 after it, an access in the first allowed
       cycle) and sign-off's ``crossings`` check of A1
     - closed
   * - 34
     - The first DAC load that ends a cycle after H takes the new format, so
       the first new code reaches the pins at the start of cycle H + 2 or
       H + 3. I and Q load on one edge from one register and never differ in
       format, but the pins place H only to within one cycle, so one pair
       can come out in either format. The bench compares every pair with
       the model, which then fails on that pair if it fixes the cycle, and
       misses a split pair if it allows I and Q apart.
     - medium
     - ``doc/interface.rst`` gives the first sample in the new format and
       a row under Requests that meet. The A1 model marks each change with
       an ``F`` line, and the bench accepts the boundary pair in either
       format only as a whole pair, so I and Q always share one format.
     - ``test=dac_format`` at A1, and the bad inputs of
       ``runs/harz_tsp_bench_checks.rst`` (I and Q flipping in different
       samples, the MSB one sample late)
     - closed
   * - 35
     - The plan decodes the read-back term from index 0x08 and joins it to
       ``access_register_value[0]`` after the region select. A read of
       0x0108 or 0x4008, which must return 0, would then return FORMAT in
       bit 0. The write decode must keep the region and the request as
       well. Six of the nine locked cases (``workload``, ``frame``,
       ``ramp_cut``, ``overflow``, ``reset_traffic`` and ``reset_sweep``)
       write 0x2008 with bit 0 set, such as 0x94645009, which would set
       FORMAT and flip every later DAC MSB.
     - medium
     - The write decode and the read-back use the register region strobes
       and the whole index 0x08, found by function in the netlist.
     - sign-off's ``equiv`` and ``rtl`` checks of A1, ``make equiv-a1``,
       and the nine locked cases on the A1 netlists, which write 0x2008
     - closed
   * - 36
     - Joining FORMAT's flop to a chain needs SCE from the scan enable tree
       and RESET_B from the reset tree. In the release 1.2 layout 223 of 467
       scan enable nets and 239 of 458 reset nets already drive 8 pins, the
       fanout limit. A new hop from a flop on another leaf must hold in
       shift at the fast corner against up to 0.29 ns of shift skew. The
       group's ``sg13g2_buf_1`` gives 36 to 80 ps at that corner and the
       mix has no ``sg13g2_dlygate4sd3_1`` (about 0.24 ns), the cell that
       the flow's own hold repair uses. The chain report that the scan
       shift check compares must also follow the new order.
     - medium
     - An ``sg13g2_dlygate4sd3_1`` joined each group while A0 still took
       every layer. The FORMAT flop is spliced just ahead of the nearest
       chained flop on its own clock leaf, so no chain end moves, and A1
       writes its own chain list. Sign-off's fanout and shift hold checks
       judge the new connections.
     - sign-off's ``slack`` (shift, fast corner) and ``electrical`` checks
       of A1, and ``make check-scan-a1`` with A1's chain list
     - closed
   * - 37
     - The nearest group to ``u_reg_file`` is ``spare_g19`` at
       (1642, 1400) um. From there FORMAT runs about 1.8 mm to
       ``u_output_stage_q.dac_code[15]`` at (859, 397) um, not about 1 mm,
       down the lower vertical channel beside the clock trunk and along the
       trunk channel past the ``dac_q`` registers, the ``dac_clk`` divider
       and their pad wires. With the channel groups gone (row 29), the
       0.8 mm in the channel has no spare buffer. A detailed route after an
       edit also reroutes neighbouring nets, so the ``dac_q`` and
       ``dac_clk`` wires, and t_data - t_clock at the pins, can change.
     - medium
     - The plan gives the route lengths (about 0.8 mm to
       ``u_output_stage_i``, 1.8 mm to ``u_output_stage_q``) and the spare
       ``sg13g2_buf_4`` on each branch. ``doc/integration.rst`` lists
       every net routed again, neighbours included.
     - sign-off's ``slack`` and ``electrical`` checks of A1 in both modes
       at both corners, the ``nets_rerouted`` figure, and the port budgets
       of ``make check-flat-a1``
     - closed
   * - 38
     - The top's edit procedures for routed layouts (``eco_begin`` and
       ``eco_end``) remove the fill cells, legalize and fill again, and the
       partition's edit repairs timing with new and resized cells. Reused
       for A1, either changes base layers, since fill and decap cells carry
       Activ and GatPoly. ``signoff/harz_tsp_eco.toml`` keeps ``netlist``,
       which A1 must change, and not ``base_layers``. The spares are
       dont_touch, and the database refuses to reconnect a pin of a
       dont_touch cell.
     - high
     - ``flow/a1`` runs an incremental global route and a detailed route
       of the changed nets, takes no fill cell out, adds or sizes no cell,
       and clears dont_touch only on the spares that it takes.
       ``signoff/harz_tsp_a1.toml`` keeps ports, clock tree, base layers,
       pins, pin order and outline, holds TopVia2 and TopMetal2, and has
       goals of 0 cells added, removed, moved and resized. The GDS keeps
       A0's device fill.
     - sign-off's ``frozen`` and ``goals`` checks of A1 against the
       database that ``harz_tsp_eco`` read, and the XOR of the 20 base
       layers against A0's GDS in ``make eco-a1``
     - closed
   * - 39
     - The flow repairs antennas on the global routes with
       ``sg13g2_antennanp`` diodes, and a detailed route repairs none.
       FORMAT's new gates are small (0.4433 um2 at an ``sg13g2_xor2_1``
       input, 0.3146 um2 at an ``sg13g2_buf_4`` input), so under the kit's
       cumulative ratio of 200 a stub of 89 or 63 um2 of metal that reaches
       the gate before the driver joins breaks the rule, 300 to 450 um of
       minimum-width wire. The kit's deck passes most such stubs
       (``runs/harz_tsp_antenna_strict.rst``), and a rerouted net at a
       partition pin keeps only the diode that stands there.
     - medium
     - The A1 stage repairs antennas with jumpers alone (``repair_antennas
       -jumper_only``) and checks them before the detailed route.
     - ``check_antennas`` in the A1 stage, sign-off's ``antenna`` check,
       and ``make check-antenna-strict`` on A1's GDS
     - closed
   * - 40
     - The plan expects one or two groups to cover a top fix. FORMAT alone
       needs the flop, its load multiplexer, a write decode of nine address
       and request terms, the read term and two XORs, about 12 spares, of
       which 6 to 8 are NAND, NOR or AND-OR gates where a group holds 6. The
       groups nearest ``u_reg_file`` are ``spare_g19`` at 180 um and
       ``spare_g15``, which legalization split (row 29), so the change
       takes three or four groups up to about 300 um apart, unless existing
       decode nets serve.
     - low
     - The change takes 15 spares from four groups, the farthest 208 um
       from its target, with the existing decode nets reused. The mix
       keeps two NAND2 and two NOR2 a group, since a third pair would push
       the routed top's utilization, at 63.9%, against its 64% limit.
     - ``doc/integration.rst`` (spares taken by name and place)
     - closed

Fill, pads and power (release 1.4)
==================================

Release 1.4 changes no layout. It adds the plan's section Metal fill and
three checks, on the fill in the timing, the output pads at 10 pF and the
power at every corner. One reviewer with only the requirements, the new
plan section, the integration notes and the checks' scripts and records
worked cases through them (rows 41 to 50). The status of each row is that
of the release run.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 41
     - The fill check bounded the launching and capturing clocks together.
       At ``modulator_eco`` the recovery of
       ``g_lane[1].u_lane.u_ramp.table_change`` from ``rst_n`` had a port
       reference that the fill delayed by 125 ps and a capture delayed by
       117 ps. With the reference at the grounded end and the capture bare,
       the slack was -0.109 ns, while both timed cases gave 8 and 17 ps.
     - medium
     - The partition's ports keep the reference latency of their budget
       without the fill, which sign-off's slacks confirm. For every
       endpoint within 0.5 ns of failing, the check also moves the
       launching register's clock alone by its delay from the fill, counted
       whole, and the least slack counts.
     - ``check-fill-timing`` (budget reference and mixed bound verdicts)
     - closed
   * - 42
     - The DAC window is given at the pins, but 17 outputs of the bottom
       side (``dac_q`` and ``dac_clk``) switch on one edge through one I/O
       supply pair, with about 23 mA each at the fast corner. Only the mean
       supply current was given, and no ground bounce is simulated.
     - medium
     - ``check-pads`` measures each pad's peak IOVDD and IOVSS current and
       sums them per side and supply pair (388 and 396 mA at the bottom,
       fast corner). The integration notes give the table and ask for the
       bounce to be checked with the package model, which the plan does not
       give.
     - ``check-pads`` (peak current measurements)
     - open: no package model
   * - 43
     - ``check-pads`` failed a budget only on the simulated delays, which
       are 5% to 12% faster than the tables. With ``spi_miso``'s output
       delay at 15.4 ns the tables gave -0.085 ns and the check passed.
     - low
     - A budget fails with either set of delays.
     - ``check-pads``, bad input in ``runs/harz_tsp_pads_spice.rst``
     - closed
   * - 44
     - The extractor does not keep the grounded fill's bound net by net:
       37 partition nets and 53 top nets lose up to 0.038 fF with the fill,
       from its rounding of small couplings.
     - low
     - The check counts the nets that lose capacitance and fails above the
       extractor's coupling threshold of 0.1 fF.
     - ``check-fill-timing`` (net capacitance verdicts)
     - closed
   * - 45
     - The partition's extraction sees neither the top's TopMetal2 supply
       straps over it nor the top's fill just outside its edge, in
       sign-off's run and in the fill check. The TopMetal2 fill over a
       placement adds 27 to 33 fF (0.03%).
     - low
     - Named in the fill record. Left as is, since the straps are at
       least as far from the partition's signal wires as that fill.
     - ``runs/harz_tsp_fill_timing.rst``
     - open
   * - 46
     - Hold was timed with fill on the data nets in every case, which helps
       hold, so the table showed a gain of 15 ps. Fill on the clock nets
       with the data nets bare was not timed.
     - low
     - The check times the fill on the clock nets alone, and moves the
       launching clock alone for hold too.
     - ``check-fill-timing``
     - closed
   * - 47
     - Insertion, skew, slew and capacitance limits are not judged with
       the fill. The worst func path's launch clock rises from 2.885 to
       3.094 ns.
     - low
     - The check reports the largest clock arrival shift from the fill
       (0.240 ns at the chip, slow corner), against 3.2 ns of room to the
       insertion limit. Skew, slew and capacitance are not remeasured.
     - ``runs/harz_tsp_fill_timing.rst``
     - open
   * - 48
     - The clock nets taken bare had to number only 95% of all, which
       would pass with 150 of the chip's clock nets still filled.
     - low
     - Every clock net with parasitics must be taken. The six without are
       named (four pad port nets and two leaf nets that drive nothing).
     - ``check-fill-timing`` (clock nets verdicts)
     - closed
   * - 49
     - The power section did not say that the partitions count with their
       own workload run, and left out the A0 top over the changed
       partition.
     - low
     - Both are stated, and ``harz_tsp_eco`` is a level of
       ``make power-corners``.
     - ``power-corners``
     - closed
   * - 50
     - Three statements did not follow from the runs: the pads' 10 pF delay
       range, the tables taken as extrapolated at 10 pF (they reach
       15 pF), and fill reports written from an uncommitted tree.
     - low
     - Corrected, and the fill reports are those of the release run.
     - reading of the documents
     - closed
