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

## Status: release 1.0

Release 1.0 holds the chip and one ECO, the ramp-table change, made on the
signed-off partition database in all four placements. The figures below
come from `make signoff` on commit b3cb5e8, run from a clean checkout with
an empty build folder, in which sign-off's `lock` check also passed; its
sign-off excerpts are in `runs/signoff/`, with the project checks in
`runs/signoff/checks.txt`. That run gives SIGNOFF PASS for all four
configurations with the release bars (`signoff run --release`), every
project check passes on the signed-off and on the changed databases, and
it writes the hand-off views, so the chip and its ECO are signed off. The
partition's routed database is that of commit 1e83f97; its GDS now carries
its own fill. The top was laid out again at commit 650fa5e with nothing
over the partitions but TopMetal2 (`runs/harz_tsp_overblock.rst`,
`runs/harz_tsp_gds_fill.rst`). `signoff/pending` is empty. The RTL of the
signed-off design is frozen at commit 1fbc968; the ECO's source changes
are patches in `eco/`.

| configuration | what it is | verdict |
|---|---|---|
| `signoff/modulator.toml` | the partition | SIGNOFF PASS |
| `signoff/harz_tsp.toml` | the chip top over it, timed with the partition's Liberty from its sign-off parasitics | SIGNOFF PASS |
| `signoff/modulator_eco.toml` | the partition after the ramp-table change | SIGNOFF PASS |
| `signoff/harz_tsp_eco.toml` | the chip top, frozen, over the changed partition | SIGNOFF PASS |

| target (specification) | measured | level | source |
|---|---|---|---|
| core clock 130 MHz, slow corner with 5% OCV, 0.23 ns setup uncertainty | setup +0.184 ns (partition), +0.731 ns (top) | both | sign-off `slack` |
| hold with 50 ps uncertainty, slow and fast | +0.078 ns (partition), +0.100 ns (top) | both | sign-off `slack` |
| setup and hold flat across both levels, func and shift, slow and fast | setup +0.183 ns, hold +0.078 ns; partition ports +0.811 ns setup, +0.174 ns hold | chip | `make check-flat` |
| clock insertion at most 6.0 ns from the pad | 2.50 ns (slow), 1.12 ns (fast) | chip | `make check-flat` |
| skew at most 0.7 ns across both levels | 0.27 ns (slow), 0.14 ns (fast) over the flip-flops in func; 0.41 and 0.20 ns with the SRAM clock pins; 0.45 and 0.22 ns in shift | chip | `make check-flat` |
| DAC data 3.0 ns before to 1.5 ns after `dac_clk`, 10 pF | met at the pins (slow and fast) | top | sign-off `slack`, `sdc` |
| output rate at least 65.0 MS/s | 65.0026 MS/s, every sample checked | chip | bench `test=workload` |
| utilization 62% (partition), 63% (top, plan's definition) | 61.5%, 62.7%, within the plan's one point | both | `make check-floorplan-routed` |
| die area at most 695,000 um2 (partition), 7,300,000 um2 (top) | 694,531 um2; 7,236,100 um2 (2690 x 2690 um) | both | sign-off `goals` |
| channels between partitions at most 50 um | 49.92 um; trunk channel 30.24 um | top | `make check-floorplan-routed` |
| IR drop 1.0% partition, 2.0% top | 0.025%; 0.72% | both | sign-off `ir` |
| DC current density within the technology LEF | 11% (partition), 64% (top) of the limit at worst | both | `make check-em` |
| antenna ratio, strict deck across the partition edge | no gate over 200, chip and chip over the ECO | top | `make check-antenna-strict` (separate runs, see below) |
| TopMetal2 spacing (TM2.bR) | no violation | top | `make check-tm2` |
| DRC and LVS, no waiver | 0 counted markers, LVS clean (1,026 uncounted Pad.fR markers at the chip's bond pads) | both | sign-off `drc`, `lvs` |
| DRC with the kit's extra rules | 0 counted markers at all four configurations | both | sign-off `drc` run alone (separate runs, see below) |
| partition layout in the chip GDS | the same as the signed-off partition GDS, chip and chip over the ECO | chip | `make check-gds-partition` |
| coverage 90% of lines and branches | 100% / 100% (partition), 99.7% / 99.4% (chip) | both | sign-off `coverage` |
| mutants caught (26 of 30 and 14 of 20 needed) | 29 of 30 and 20 of 20 (partition); 27 of 30 and 20 of 20 (chip) | both | sign-off `mutants` |
| ECO: outline, pins and top netlist unchanged | unchanged; 0 start cells moved or resized, 108 cells added, 291 nets rerouted | both | sign-off `frozen` |

Sizes: the partition is 937.44 x 740.88 um (core 927.84 x 725.76 um) with
two burst SRAMs; the die is 2690 x 2690 um (core 1924.80 x 1931.58 um,
spine 419.58 um, pad pitch 98.4 um). The chip holds 84,045 logic cells over
both levels and 13 SRAMs. The ECO adds 69 cells, 4 scan multiplexers and
31 buffers to the partition and takes 42 of its 60 spares, and its new
registers are on the scan chains (`runs/modulator_eco.rst`).

Closed in this release: the top's utilization and die area (new floorplan,
`runs/harz_tsp_sram_arrangement.rst`, `runs/harz_tsp_area_and_density.rst`),
the current density at the supply pads (`runs/harz_tsp_current_density.rst`),
parasitics of every pad net and timing of every scan path across the
partition edge (`runs/harz_tsp_flat_timing.rst`), the `rst_n` pins in shift,
the strict antenna deck (`runs/harz_tsp_antenna_strict.rst`), the
ramp-table change (`runs/modulator_eco.rst`, `runs/modulator_eco_bench.rst`),
the bench checks at the DAC pins up to every reset and to the end of every
run, of STATUS.BUSY and of transfers cut by `spi_cs_n`
(`runs/harz_tsp_bench_checks.rst`), the kit's extra DRC rules
(`runs/drc_extra_rules.rst`), the chip's sign-off with the partition's
Liberty from its own sign-off parasitics (`runs/modulator_views_parasitics.rst`),
fill of each partition in its own GDS, and the top's wires over the
partitions, which no extraction saw (`runs/harz_tsp_gds_fill.rst`,
`runs/harz_tsp_overblock.rst`). What is open or rests on an assumption:

- Four mutants survive, each with a written reason why no stimulus under
  the specification can show it at the pins (`tests/cases/README.rst`).
- The test program must mask `spi_miso` during shift, compare `scan_out`
  only in shift and change `rst_n` at least 15 ns from a rising test clock
  edge; the constraints rely on all three (`doc/integration.rst`, section
  Test), and the scan shift bench asserts the last one.
- The SRAM timing rests on the kit's Liberty views, which are not
  characterized by this project, and the output pads drive the board's
  10 pF, beyond the 2.1 pF up to which the kit's Liberty characterizes
  them (`doc/integration.rst`, section Pads and package).
- The top was laid out and repaired against the flow's own partition
  views, from one nominal extraction, which give the partition's clock to
  output up to 0.175 ns short at slow and its input hold up to 0.073 ns
  loose at fast. The chip's sign-off and the flat timing read sign-off's
  parasitics of both levels and pass.
- Neither level's extraction counts the floating metal fill.
- The strict antenna deck is not part of `make signoff` (about 30 minutes a
  layout). It ran on the chip GDS and on the chip over the ECO of commit
  650fa5e, whose layouts the release keeps, and found no gate over 200 in
  either (`runs/harz_tsp_antenna_strict.rst`).
- `make signoff` runs sign-off's DRC without the kit's extra rules, as
  sign-off does for a release of over 10,000 cells. Run alone with
  them on the layouts of commit 650fa5e, which the release keeps, sign-off's
  `drc` check passed at all four configurations (`runs/drc_extra_rules.rst`).
  At the chip it does not count 1,026 markers of the kit's recommended rule
  Pad.fR, where each of the kit's bond pads meets its I/O cell, and no
  other marker is left.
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
| `make ci` | the test command: bench, coverage and mutants through sign-off, both levels through detailed routing, the flow gate, equivalence, early sign-off, floorplan, scan and four-state checks, and the ECO's model, bench, database, equivalence, scan and four-state checks |
| `make place` | synthesis and placement of both levels |
| `make route-modulator route-harz_tsp` | clock trees, routing and fill |
| `make gds-modulator gds-harz_tsp` | GDS, the top's with seal ring and fill |
| `make eco-modulator` | the ramp-table change on the signed-off partition database |
| `make signoff` | the whole sign-off of both levels and of the ECO, with the release bars, the project's own checks on both databases, and the hand-off views |
| `make checks` | scan shift, four-state, flat timing and current density checks |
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
