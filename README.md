# Harz-TSP

Harz-TSP is an eight-carrier GSM/EDGE downlink burst modulator chip in IHP
SG13G2. It feeds a dual 16-bit DAC at 65 MS/s in multicarrier base stations.
The whole core runs on one 130 MHz clock. The chip top, `harz_tsp`, holds an
80-pad ring, the time base, the TS 45.002 hopping engine, five SRAMs and the
wideband output path, and four placements (`u_mod0` to `u_mod3`, at R0, MY,
MX and R180) of one hardened partition, `modulator`. Each partition modulates
two carriers (GMSK in Laurent form and 8PSK), each from its own 512x16 burst
SRAM, and sends their sum to the top.

![Routed chip top](doc/images/harz_tsp_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the pads, ports and
registers are in [doc/interface.rst](doc/interface.rst), and the reviews of
the plan are in [doc/design_review.rst](doc/design_review.rst).
[doc/integration.rst](doc/integration.rst) tells chip integration what is
handed over. The routed partition is pictured in
[doc/images/modulator_final.png](doc/images/modulator_final.png).

## Status: release 1.2

Release 1.2 tests the burst port's overflow protection and closes the bench
gaps that release 1.1 listed. A new case stops `core_clk` while the host
keeps sending burst words. On the 1.1 RTL it showed that an even number of
dropped words never set STATUS.OVERFLOW, so the burst receiver now carries
one overflow report at a time with an acknowledge from the core, and the
top was synthesized and laid out again. The partition, its ramp-table
change and the floorplans are those of 1.1 (the partition and change GDS
files are equal to 1.1's by `strmcmp`). The figures below come from `make
signoff` on commit 33192df, run from a clean checkout with an empty build
folder, in which sign-off's `lock` check also passed. Its excerpts are in
`runs/signoff/`, with the project checks in `runs/signoff/checks.txt`. The
earlier releases are 1.1 (commit 8749a24, figures from 2371938) and 1.0
(commit 0b9ee11, figures from b3cb5e8).

| configuration | what it is | verdict |
|---|---|---|
| `signoff/modulator.toml` | the partition | SIGNOFF PASS |
| `signoff/harz_tsp.toml` | the chip top over it, timed with the partition's Liberty from its sign-off parasitics | SIGNOFF PASS |
| `signoff/modulator_eco.toml` | the partition after the ramp-table change | SIGNOFF PASS |
| `signoff/harz_tsp_eco.toml` | the chip top, frozen, over the changed partition | SIGNOFF PASS |

All four configurations pass with the release bars, every project check
passes on both databases, and `make signoff` ends with status 0 (65
minutes; 44 of 44 views written). `signoff/pending` lists no open item.

What changed:

- `doc/interface.rst` (Burst port, Overflow) specifies a stopped or slow
  `core_clk`: the FIFO keeps the first eight words and drops the rest, the
  kept words reach the burst SRAM from cycle R + 5 + k after the restart,
  STATUS.OVERFLOW reads 1 from R + 3, a drop while a report is crossing
  joins it, and a write of 1 that ends during the stop meets the report in
  R + 2, where the set wins.
- The chip bench reads `K` lines (a `core_clk` stop, optionally with an
  `rst_n` pulse inside it) and `Q` lines (burst words sent back to back
  during the stop). The model follows both, and two cases use them:
  `overflow` (two stops of ten words each, the dropped and kept addresses
  sent at the DAC pins, carrier 2's drained words meeting a fetch, and the
  clear meeting the overflow) and `stop_reset` (`rst_n` inside a stop,
  STATUS.BUSY read after a realignment, and a run that ends in the data
  bits of its last read).
- `overflow` failed on the 1.1 RTL at its STATUS read, and `burst_rx.sv`
  was fixed at the cause. It also catches the two 1.1 survivors that needed
  a full FIFO, so the chip's main draw catches 27 of 30 and the tool row is
  gone. Each new check failed once on a bad input in a scratch copy
  (`runs/harz_tsp_bench_checks.rst`).

| target (specification) | measured | level | source |
|---|---|---|---|
| power on the workload at most 22.0 mW a partition, 175.0 mW the chip | 21.07 mW (change: 21.08 mW); 164.8 mW (1.1: 166.3 mW; 1.0: 25.53 and 189.3 mW) | both | sign-off `power`, `goals` |
| core clock 130 MHz, slow corner with 5% OCV, 0.23 ns setup uncertainty | setup +0.204 ns (partition), +0.651 ns (top), +0.078 ns (changed partition) | both | sign-off `slack` |
| hold with 50 ps uncertainty, slow and fast | +0.086 ns (partition), +0.055 ns (top) | both | sign-off `slack` |
| setup and hold flat across both levels, func and shift, slow and fast | setup +0.288 ns, hold +0.055 ns; partition ports +0.674 ns setup, +0.213 ns hold | chip | `make check-flat` |
| clock insertion at most 6.0 ns from the pad, every gated sink counted | 2.78 ns (slow), 1.22 ns (fast) | chip | `make check-flat` |
| skew at most 0.7 ns across both levels, both modes | func 0.275 ns (slow), 0.118 ns (fast); shift 0.376 and 0.142 ns, over every flip-flop, gated or not | chip | `make check-flat` |
| clock pin slew at typical at most 150 ps | 89 ps (partition), 80 ps (top) | both | sign-off `clocks` |
| DAC data 3.0 ns before to 1.5 ns after `dac_clk`, 10 pF | met at the pins (slow and fast) | top | sign-off `slack`, `sdc` |
| output rate at least 65.0 MS/s | 65.0026 MS/s, every sample checked | chip | bench `test=workload` |
| utilization 62% (partition), 63% (top, plan's definition) | 62.4%, 63.2%, within the plan's one point | both | `make check-floorplan-routed` |
| die area at most 695,000 um2 (partition), 7,300,000 um2 (top) | 694,531 um2; 7,236,100 um2 (2690 x 2690 um) | both | sign-off `goals` |
| channels between partitions at most 50 um | 49.92 um; trunk channel 30.24 um | top | `make check-floorplan-routed` |
| IR drop 1.0% partition, 2.0% top | 0.024%; 0.56% | both | sign-off `ir` |
| DC current density within the technology LEF | 8% (partition), 44% (top) of the limit at worst | both | `make check-em` |
| antenna ratio, strict deck across the partition edge | no gate over 200 on the 1.2 chip GDS | top | `make check-antenna-strict` (separate run) |
| TopMetal2 spacing (TM2.bR) | no violation | top | `make check-tm2` |
| DRC and LVS, no waiver | 0 counted markers, LVS clean | both | sign-off `drc`, `lvs` |
| partition layout in the chip GDS | the same as the signed-off partition GDS, chip and chip over the ECO | chip | `make check-gds-partition` |
| coverage 90% of lines and branches | 100% / 96.9% (partition), 99.9% / 94.6% (chip); the hold arms of the gated banks are reached only in scan shift | both | sign-off `coverage` |
| mutants caught (26 of 30 and 14 of 20 needed) | 26 of 30 and 19 of 20 (partition); 27 of 30 and 19 of 20 (chip) | both | sign-off `mutants`, `make mutant-equiv` |
| each gated unit equal to its 1.0 source | 20 units proved, with the gate passing the clock and as a load enable; `burst_rx`'s 1.0 copy carries the 1.2 overflow acknowledge | both | `make gate-equiv` |
| ECO: outline, pins and top netlist unchanged | unchanged; 0 start cells moved or resized, 58 cells and 25 buffers added, 44 spares taken, 130 nets rerouted | both | sign-off `frozen` |

Sizes: the partition is 937.44 x 740.88 um (core 927.84 x 725.76 um) with
two burst SRAMs; the die is 2690 x 2690 um (core 1924.80 x 1931.58 um,
spine 419.58 um, pad pitch 98.4 um). The partition holds 36 clock gates in
front of 932 of its 2,562 flip-flops, and the top 53 gates, with 14 copies,
in front of 2,094 of its 2,812. The gates, their banks and enable rates are
in the plan's section Dynamic power, and the power of both releases by
level, unit and group in `runs/power_release_1_1.rst`.

Closed in this release: the burst port's overflow protection, specified
and tested at the pins with a stopped `core_clk`, and fixed where the new
case showed a fault; the mutant bar at both chip configurations; and the
bench gaps that release 1.1 listed, where a stimulus within the
specification can show them (STATUS.BUSY after a realignment, a run that
ends in an SPI read). Release 1.1 closed the power goals with clock gates
proved against the 1.0 sources (`make gate-equiv`) and made each timing
model in a session of one corner, with a check that every delay grows from
the fast corner to the slow one (`views.py corners`).

What is open or rests on an assumption:

- Four chip mutants and five of the partition's survive every case. Why
  no case can show them is in `tests/cases/README.rst`, and the five that a
  clock gate hides are proved equal to their units by `make mutant-equiv`.
- The test program must mask `spi_miso` during shift, compare `scan_out`
  only in shift and change `rst_n` at least 15 ns from a rising test clock
  edge; the constraints rely on all three (`doc/integration.rst`, section
  Test), and the scan shift bench asserts the last one.
- The SRAM timing rests on the kit's Liberty views, which are not
  characterized by this project, and the output pads drive the board's
  10 pF, beyond the 2.1 pF up to which the kit's Liberty characterizes
  them (`doc/integration.rst`, section Pads and package).
- The top was laid out and repaired against the flow's own partition
  views, from one nominal extraction. The chip's sign-off and the flat
  timing read sign-off's parasitics of both levels and pass.
- Neither level's extraction counts the floating metal fill.
- The strict antenna deck is not part of `make signoff` (about 30 minutes a
  layout). It ran once on the chip GDS of the 1.2 layout, which the release
  run rebuilt with the same geometry, and found no gate over 200
  (`runs/harz_tsp_antenna_strict.rst`).
- `make signoff` runs sign-off's DRC without the kit's extra rules, as
  sign-off does for a release of over 10,000 cells. Run on their own (862
  rules at the partition on its 1.1 layouts, which 1.2 keeps, and 863 with
  density on the 1.2 chip layouts), they passed at all four configurations
  with no counted marker. Sign-off leaves out 1,026 Pad.fR markers where
  the bond pads meet their I/O cells (`runs/drc_extra_rules.rst`).
- Registers of the top that reset to a value other than zero (45
  flip-flops) stay ungated, and pipelines that hold valid data in only some
  cycles have no enable from their valid bit, about 0.2 mW and 0.7 mW a
  partition left (`runs/power_release_1_1.rst`). Power was computed at the
  typical corner only.
- The bench does not read STATUS.BUSY within three cycles of a change. A
  reset left out of the `bst_frame` synchronizer's two flops would pass
  every case, because the core's reset synchronizer holds the pulse logic
  through the two edges that reload them, also after a reset inside a
  `core_clk` stop. No case sets STATUS.OVERFLOW with a slow running
  `core_clk`, and no run ends in a burst word or a `bst_frame` pulse
  (`runs/harz_tsp_bench_checks.rst`).

Figures name the run that made them. Every layout run is a row of
`runs/runs.csv`, with a record beside it where the run decided something.

## Building

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
files in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, ImageMagick, Python 3
with numpy, and the sign-off command `signoff`, which judges every result.
The synthesis, place-and-route, simulation and equivalence tools that the
flow calls, and their versions, are listed in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, both levels through detailed routing, the flow gate, equivalence, early sign-off, floorplan, scan and four-state checks, the ECO's model, bench, database, equivalence, scan and four-state checks, and the clock gate proofs and rates |
| `make place` | synthesis and placement of both levels |
| `make route-modulator route-harz_tsp` | clock trees, routing and fill |
| `make gds-modulator gds-harz_tsp` | GDS, the top's with seal ring and fill |
| `make eco-modulator` | the ramp-table change on the signed-off partition database |
| `make signoff` | the whole sign-off of both levels and of the ECO, with the release bars, the project's own checks on both databases, and the hand-off views |
| `make checks` | scan shift, four-state, flat timing, port budget and current density checks, and the three clock gate checks below |
| `make gate-equiv` | proves every unit that the clock gates changed equal to its release 1.0 source in `tests/cases/release_1_0/` |
| `make gate-rates` | runs the workload with a monitor on every clock gate and writes each gate's enable rate |
| `make mutant-equiv` | proves the sign-off mutants that a clock gate hides (`tests/cases/mutants/`) equal to their units with `scan_en` at 0 |
| `python3 flow/checks/power_breakdown.py DIR` | breaks a sign-off run's power down by unit and group |
| `make check-gds-partition` | compares the partition cell in the chip GDS with the partition's own GDS (`check-gds-partition-eco` for the chip over the ECO) |
| `signoff run signoff/LEVEL.toml --only drc --out DIR` | sign-off's DRC alone, with the kit's extra rules, after `make signoff` |
| `make check-antenna-strict` | the strict antenna deck on the chip GDS (`ANTENNA_GDS=build/eco/harz_tsp/final.gds` for the chip over the ECO) |
| `make views` | the hand-off views of every level into `build/views/` |
| `python3 model/test_model.py` | checks of the reference model |
| `python3 tests/gen_cases.py` | rewrites the bench's stimulus and expected files |
| `python3 flow/excerpt.py LOG --commit C` | writes the excerpts in `runs/signoff/` from a `make signoff` log |

`build/` holds every result and is not kept in the repository. A stage is
rebuilt when the content of its inputs changes. `.ci/run` installs what is
missing and runs `make ci`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `modulator/` the partition, `top/` the chip top, `common/` the wrappers of kit cells |
| `model/` | the bit-exact reference model and the generator of the ROM tables |
| `tb/`, `tests/` | the chip testbench, its cases and their generator |
| `eco/` | the ramp-table change as patches to the frozen sources |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | the layout scripts, one per stage, the ECO (`flow/eco/`), the views (`flow/views/`) and the project's own checks (`flow/checks/`) |
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, and sign-off excerpts |
| `tools/` | everything that names the tools |
