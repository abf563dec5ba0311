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

## Status: release 1.1

Release 1.1 recovers power with clock gates and a cheaper clock tree, with
the function, the floorplans and every target of release 1.0 kept. It holds
the chip and the ramp-table change, made again on the 1.1 partition
database in all four placements. The previous release, 1.0, is commit
0b9ee11 (figures from b3cb5e8). The figures below come from `make signoff`
on commit 2371938, run from a clean checkout with an empty build folder,
in which sign-off's `lock` check also passed; its excerpts are in
`runs/signoff/`, with the project checks in `runs/signoff/checks.txt`. Both
levels were synthesized and laid out again from the 1.1 RTL. The same
run on commit d3f26ca gave the same verdicts and figures, and the four GDS
files of both runs are equal by `strmcmp`.

| configuration | what it is | verdict |
|---|---|---|
| `signoff/modulator.toml` | the partition | SIGNOFF PASS |
| `signoff/harz_tsp.toml` | the chip top over it, timed with the partition's Liberty from its sign-off parasitics | SIGNOFF FAIL, `mutants` only (tool row) |
| `signoff/modulator_eco.toml` | the partition after the ramp-table change | SIGNOFF PASS |
| `signoff/harz_tsp_eco.toml` | the chip top, frozen, over the changed partition | SIGNOFF FAIL, `mutants` only (tool row) |

The two chip configurations fail one check, `mutants`, which is listed in
`signoff/pending` as a tool row: 25 of 30 mutants are caught against 26
needed. One survivor changes only the hold arm of a gated bank, which its
clock gate never clocks unless the gate's test pin rises. Sign-off's own
rule sets such a mutant aside, but its analysis did not finish at the
chip's size. `make mutant-equiv` proves that mutant equal to its unit with
`scan_en` at 0, and stands in for it. Every other check passes at all four
configurations, and every project check passes on both databases, but
`make signoff` ends with status 2 because of these two verdicts (68
minutes; 44 of 44 views written). A second run of the mutants on the 1.1
sources gave the same 25 of 30.

| target (specification) | measured | level | source |
|---|---|---|---|
| power on the workload at most 22.0 mW a partition, 175.0 mW the chip | 21.07 mW (change: 21.08 mW); 166.3 mW (1.0: 25.53 and 189.3 mW) | both | sign-off `power`, `goals` |
| core clock 130 MHz, slow corner with 5% OCV, 0.23 ns setup uncertainty | setup +0.204 ns (partition), +0.429 ns (top), +0.078 ns (changed partition) | both | sign-off `slack` |
| hold with 50 ps uncertainty, slow and fast | +0.086 ns (partition), +0.117 ns (top) | both | sign-off `slack` |
| setup and hold flat across both levels, func and shift, slow and fast | setup +0.288 ns, hold +0.086 ns; partition ports +0.441 ns setup, +0.210 ns hold | chip | `make check-flat` |
| clock insertion at most 6.0 ns from the pad, every gated sink counted | 3.31 ns (slow), 1.45 ns (fast) | chip | `make check-flat` |
| skew at most 0.7 ns across both levels, both modes | func 0.453 ns (slow), 0.246 ns (fast); shift 0.633 and 0.288 ns, over every flip-flop, gated or not | chip | `make check-flat` |
| clock pin slew at typical at most 150 ps | 89 ps (partition), 112 ps (top) | both | sign-off `clocks` |
| DAC data 3.0 ns before to 1.5 ns after `dac_clk`, 10 pF | met at the pins (slow and fast) | top | sign-off `slack`, `sdc` |
| output rate at least 65.0 MS/s | 65.0026 MS/s, every sample checked | chip | bench `test=workload` |
| utilization 62% (partition), 63% (top, plan's definition) | 62.4%, 63.6%, within the plan's one point | both | `make check-floorplan-routed` |
| die area at most 695,000 um2 (partition), 7,300,000 um2 (top) | 694,531 um2; 7,236,100 um2 (2690 x 2690 um) | both | sign-off `goals` |
| channels between partitions at most 50 um | 49.92 um; trunk channel 30.24 um | top | `make check-floorplan-routed` |
| IR drop 1.0% partition, 2.0% top | 0.024%; 0.57% | both | sign-off `ir` |
| DC current density within the technology LEF | 8% (partition), 46% (top) of the limit at worst | both | `make check-em` |
| antenna ratio, strict deck across the partition edge | no gate over 200 on the chip GDS | top | `make check-antenna-strict` (separate run) |
| TopMetal2 spacing (TM2.bR) | no violation | top | `make check-tm2` |
| DRC and LVS, no waiver | 0 counted markers, LVS clean | both | sign-off `drc`, `lvs` |
| partition layout in the chip GDS | the same as the signed-off partition GDS, chip and chip over the ECO | chip | `make check-gds-partition` |
| coverage 90% of lines and branches | 100% / 96.9% (partition), 99.7% / 94.4% (chip); the hold arms of the gated banks are reached only in scan shift | both | sign-off `coverage` |
| mutants caught (26 of 30 and 14 of 20 needed) | 26 of 30 and 19 of 20 (partition); 25 of 30 and 19 of 20 (chip, open as a tool row) | both | sign-off `mutants`, `make mutant-equiv` |
| each gated unit equal to its 1.0 source | 20 units proved, with the gate passing the clock and as a load enable | both | `make gate-equiv` |
| ECO: outline, pins and top netlist unchanged | unchanged; 0 start cells moved or resized, 58 cells and 25 buffers added, 44 spares taken, 130 nets rerouted | both | sign-off `frozen` |

Sizes: the partition is 937.44 x 740.88 um (core 927.84 x 725.76 um) with
two burst SRAMs; the die is 2690 x 2690 um (core 1924.80 x 1931.58 um,
spine 419.58 um, pad pitch 98.4 um). The partition holds 36 clock gates in
front of 932 of its 2,562 flip-flops, and the top 53 gates, with 15 copies,
in front of 2,094 of its 2,810. The gates, their banks and enable rates are
in the plan's section Dynamic power, and the power of both releases by
level, unit and group in `runs/power_release_1_1.rst`.

Closed in this release: the power goals at both levels, with the gates
proved against the 1.0 sources (`make gate-equiv`), their rates measured on
the workload (`make gate-rates`), the partition's tree built with smaller
leaf buffers, and the ramp-table change made again on the new database.
Each timing model is written in a session of one corner, and the flow
checks that every delay of each set grows from the fast corner to the slow
one (`views.py corners`, in `make views` and after each partition's
views), since a session with several corners can give the fast model the
slow corner's delays and hide hold misses at the chip.
What is open or rests on an assumption:

- The chip configurations miss the mutant bar by one (tool row above). The
  survivors and why no case can show them are in `tests/cases/README.rst`;
  the five that a clock gate hides are proved equal to their units by
  `make mutant-equiv`.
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
  layout). It ran once on the chip GDS of the 1.1 layout, which the release
  run rebuilt bit for bit, and found no gate over 200
  (`runs/harz_tsp_antenna_strict.rst`).
- `make signoff` runs sign-off's DRC without the kit's extra rules, as
  sign-off does for a release of over 10,000 cells. Run on their own on
  the 1.1 layouts (862 rules at the partition, 863 with density at the
  chip), they passed at all four configurations with no counted marker;
  sign-off leaves out 1,026 Pad.fR markers where the bond pads meet their
  I/O cells (`runs/drc_extra_rules.rst`).
- Registers of the top that reset to a value other than zero (45
  flip-flops) stay ungated, and pipelines that hold valid data in only some
  cycles have no enable from their valid bit, about 0.2 mW and 0.7 mW a
  partition left (`runs/power_release_1_1.rst`). Power was computed at the
  typical corner only.
- The bench does not read STATUS.BUSY within three cycles of a change or
  after a realignment. A reset left out of the `bst_frame` synchronizer's
  two flops would pass every case, and no case ends the run while the host
  is still busy (`runs/harz_tsp_bench_checks.rst`).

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
