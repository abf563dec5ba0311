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

## Status: release 1.6

Release 1.6 meets the timing with the metal fill at every configuration,
which release 1.5 missed at three places, and puts the burst SRAM's reset
sampling behind a synchronizer wrapper. The partition and the top were laid
out again from synthesis, and the ramp-table change and revision A1 were
made again over the new layouts.

- The partition repairs setup to 0.25 ns with `scan_en` held low and hold
  with it free, and a 4x buffer drives the wire from each scan chain's last
  register to its port, so the fill leaves the partition's `scan_out[0]`
  and the chip's flat bound met (+0.195 and +0.170 ns with the fill,
  against -0.124 and -0.013 ns in release 1.5).
- Metal5 fill keeps 0.8 um from the layer's wires, because the extraction
  rules gave a Metal5 wire beside grounded fill less capacitance than
  without it. No net now loses more than 0.019 fF in the extraction with
  grounded fill, so the bound holds on every net.
- `burst_ram` samples `rst_n` for the macro's enables in
  `sync_2ff_noreset` (`rtl/common/sync_2ff_noreset.sv`), a two-register
  synchronizer without a reset. The function is unchanged, which
  `make gate-equiv` proves.

Each attempt's cause, fix and figures before and after are in
`runs/release_1_6.rst`. The figures below come from `make signoff` on
commit 461d57f, run from a clean checkout beside the lock with an empty
build folder, in which sign-off's `lock` check also passed (148
minutes). All five configurations gave SIGNOFF PASS with the release bars,
and every project check passed on every database. The excerpts are in
`runs/signoff/`, with the project checks in `runs/signoff/checks.txt`. The
earlier releases are 1.5 (commit 1765516, figures from 7b75bf0), 1.4
(commit 8cdda94, figures from e97e1dd), 1.3 (commit b21407e, figures from
a72ae21), 1.2 (commit 0d61b59, figures from 33192df), 1.1 (commit 8749a24,
figures from 2371938) and 1.0 (commit 0b9ee11, figures from b3cb5e8).

Both revisions are shipped. Revision A0 is the chip over the frozen
partition in all layers, with 23 groups of spare cells spread over the chip
top by a fixed grid rule, so its bursts ramp up without the ramp-table
change. Revision A1 has that change. It is a fix made on A0's signed-off
database of the chip over the changed partition with the metal and via
layers alone: a register OUTFMT at
0x08 whose FORMAT bit puts `dac_i` and `dac_q` in two's complement. Its
configuration holds the base layers with `[frozen] keep` and freezes
TopVia2 and TopMetal2 with `[frozen] layers`, which sign-off defines as the
layers whose wires, vias and fill stay exactly as they were, so the metal
and via layers that the change reroutes cannot be listed there. Both
changes were made again over the 1.6 layouts by their own scripts
(`flow/eco/`, `flow/a1/`), which `make signoff` runs, so no script or patch
of an earlier change is left that the layouts no longer need.

| configuration | what it is | verdict |
|---|---|---|
| `signoff/modulator.toml` | the partition | SIGNOFF PASS |
| `signoff/harz_tsp.toml` | the chip top over it (revision A0), timed with the partition's Liberty from its sign-off parasitics | SIGNOFF PASS |
| `signoff/modulator_eco.toml` | the partition after the ramp-table change | SIGNOFF PASS |
| `signoff/harz_tsp_eco.toml` | the A0 top, frozen, over the changed partition | SIGNOFF PASS |
| `signoff/harz_tsp_a1.toml` | revision A1: the chip over the changed partition with OUTFMT, base layers frozen | SIGNOFF PASS |

All five configurations pass with the release bars. Every project check
passes on every database, the pad simulation and the timing with the metal
fill included, and 52 of 52 views are written. `signoff/pending` lists no
open item.

The checks that release 1.4 added run on the new layouts: the timing with
the metal fill of each GDS (`make check-fill-timing`, `doc/plan.rst`,
section Metal fill), the output pads simulated at the board's 10 pF
(`make check-pads`) and the power at every corner by supply
(`make power-corners`). CI runs its checks in three lanes side by side
(`runs/ci_steps.rst`).

| target (specification) | A0 (`harz_tsp`, over the change `harz_tsp_eco`) | A1 (`harz_tsp_a1`) | source |
|---|---|---|---|
| power on the workload at most 22.0 mW a partition, 175.0 mW the chip | 21.02 mW (change: 21.03 mW); 165.4 mW | 165.4 mW | sign-off `power`, `goals` |
| power at the slow and fast corners, for the package (no target) | 17.26 and 25.80 mW a partition; 135.9 and 201.1 mW, of which IOVDD 52.4 and 76.4 mW with the 10 pF loads; leakage 0.10 mW at 125 C | 136.0 and 201.1 mW | `make power-corners` |
| core clock 130 MHz, slow corner with 5% OCV, 0.23 ns setup uncertainty | setup +0.408 ns (partition), +0.772 ns (top), +0.306 ns (changed partition) | +0.773 ns | sign-off `slack` |
| hold with 50 ps uncertainty, slow and fast | +0.083 ns (partition), +0.100 ns (top) | +0.100 ns | sign-off `slack` |
| setup and hold flat across both levels, func and shift, slow and fast | setup +0.452 ns, hold +0.045 ns (shift, at `u_mod1/scan_en`); partition ports +1.077 ns setup, +0.213 ns hold in func | setup +0.453 ns, hold +0.044 ns; partition ports +1.081 ns setup, +0.214 ns hold in func | `make check-flat`, `check-flat-a1` |
| SPI MOSI valid 10 ns either side of the rising SCLK edge | met: setup +3.57 ns (slow), hold +10.95 ns (fast) at the SPI slave's registers | met (sign-off `sdc`, `slack`) | sign-off `sdc`, `slack`; `runs/release_1_6.rst` |
| setup and hold with the metal fill, bounded as grounded metal, both levels | setup +0.195 ns (partition), +0.197 ns (changed partition), +0.170 ns (chip flat, func; +0.173 ns over the change), +2.134 ns in shift; hold +0.054 ns (partition), +0.007 ns (chip, shift); no net loses over 0.019 fF in the grounded extraction | setup +0.173 ns, hold +0.007 ns | `make check-fill-timing` |
| clock insertion at most 6.0 ns from the pad, every gated sink counted | 2.89 ns (slow), 1.27 ns (fast) | 2.89 ns (slow), 1.26 ns (fast) | `make check-flat` |
| skew at most 0.7 ns across both levels, both modes | func 0.373 ns (slow), 0.178 ns (fast); shift 0.498 and 0.231 ns | func 0.360 ns (slow), 0.175 ns (fast) | `make check-flat` |
| clock pin slew at typical at most 150 ps | 98 ps (partition), 79 ps (top) | 79 ps | sign-off `clocks` |
| DAC data 3.0 ns before to 1.5 ns after `dac_clk`, 10 pF | met at the pins with the kit's tables and with the pads simulated at 10 pF: setup +2.143 and +2.159 ns, hold +5.346 and +5.362 ns (slow corner, tables and simulation) | met with both, FORMAT free, at 0 and at 1 | sign-off `slack`, `sdc`; `make check-pads` |
| output rate at least 65.0 MS/s | 65.0026 MS/s, every sample checked | 65.0026 MS/s | bench `test=workload` |
| utilization 62% (partition), 63% (top, plan's definition) | 62.3% (change: 62.5%), 63.6%, within the plan's one point | 63.6% | `make check-floorplan-routed` |
| die area at most 695,000 um2 (partition), 7,300,000 um2 (top) | 694,531 um2; 7,236,100 um2 (2690 x 2690 um) | 7,236,100 um2 | sign-off `goals` |
| IR drop 1.0% partition, 2.0% top | 0.029%; 0.58% | 0.58% | sign-off `ir` |
| DC current density within the technology LEF | 9% (partition), 42% (top) of the limit at worst | 42% of the limit at worst | `make check-em`, `check-em-a1` |
| antenna ratio, strict deck across the partition edge | no gate over 200 on the A0 chip GDS | no gate over 200 on the A1 GDS | `make check-antenna-strict` (separate runs) |
| TopMetal2 spacing (TM2.bR) | no violation | no violation | `make check-tm2`, `check-tm2-a1` |
| DRC and LVS, no waiver | 0 counted markers, LVS clean | 0 counted markers, LVS clean | sign-off `drc`, `lvs` |
| partition layout in the chip GDS | the same as the signed-off partition GDS, chip and chip over the ECO | the same as the changed partition's | `make check-gds-partition` |
| SRAM enable, address, data and mask pins free of asynchronous resets | 0 of 88 (partition) and 437 (top) pins fail, synthesized and routed | 0 pins fail | `make check-sram-reset` |
| metal-only change | - | 0 cells added, removed, moved or resized; 16 spares taken, 42 nets rerouted; ports, clock tree, base layers, pins, pin order, outline, TopVia2 and TopMetal2 unchanged; 20 base layers equal to A0's GDS by XOR | sign-off `frozen`, `goals`; `make eco-a1` |
| coverage 90% of lines and branches | 100% / 96.9% (partition), 99.9% / 94.9% (chip) | 99.9% / 95.1% | sign-off `coverage` |
| mutants caught (26 of 30 and 14 of 20 needed) | 27 of 30 and 18 of 20 (partition); 26 of 30 and 19 of 20 (chip) | 26 of 30 and 19 of 20 | sign-off `mutants`, `make mutant-equiv` |
| each gated unit equal to its 1.0 source with the fixes of 1.5 and 1.6 | 20 units proved, with the gate passing the clock and as a load enable | - | `make gate-equiv` |
| equivalence of the changed netlist with its RTL | - | proved (sign-off `equiv`, `rtl`; `make equiv-a1`) | |

Sizes: the partition is 937.44 x 740.88 um (core 927.84 x 725.76 um) with
two burst SRAMs; the die is 2690 x 2690 um (core 1924.80 x 1935.36 um,
spine 419.58 um, pad pitch 98.4 um). The partition holds 36 clock gates and
2,570 flip-flops, and the top 53 gates, with 12 copies, and 2,825
flip-flops, besides 23 spare flip-flops held in reset. The gates, their
banks and enable rates are in
the plan's section Dynamic power, and the power of the releases by level,
unit and group in `runs/power_release_1_1.rst`.

Closed in this release: the timing with the metal fill of the new
layouts, and the burst SRAM's reset sampling behind a synchronizer
wrapper. Release 1.5 closed a slot stretched by close `bst_frame` pulses,
SRAM words that a reset could overwrite and the SPI input window of the
interface, release 1.4 the timing with the metal fill, the output
pads' timing at 10 pF and the power at every corner by supply, release 1.3
spare cells over the chip top and a functional change made and signed off
in the metal and via layers alone, release 1.2 the burst port's overflow
protection and the mutant bar at both chip configurations, and release 1.1
the power goals.

What is open or rests on an assumption:

- The partition's spare cells stand only beside its ramp shapers, and the
  ramp-table change took 46 of its 60, so a further metal-only fix inside
  the partition has 14 spares, all beside the ramp shapers.
  The change leaves two gates of the old ramp selection of lane 0 without a
  load, in place, since every start cell keeps its place. The top's groups
  sit in the trunk channel and the spine only, because legalization treats
  the vertical channel's partial blockage as full, and legalization may
  spread a group over up to 80 um (52.3 um at group 7).
- A reset that meets an SRAM access completes or drops it, as argued in
  `runs/release_1_5_faults.rst`. `make check-sram-reset` checks the pin
  registers' cones; that the address, data and port selects reach them free
  of the asynchronous reset, and the settling of a pin register that samples
  a falling valid bit, were reasoned from the RTL and are not checked by a
  tool. A hop engine read that a reset meets can take an address mixed from
  before and after the reset; it writes nothing.
- After every `rst_n`, FORMAT is 0 and the pins show 0x8000 until the host
  writes OUTFMT, which a two's-complement DAC reads as negative full scale
  (`doc/interface.rst`, section Output format).
- The chip's bench runs took 41 s in the release run, over the changed
  partition 46 s and at A1 50 s, over the 40 s beyond which sign-off notes
  that gate-level runs and mutants grow slow. Its
  handling of a segment that starts one sample late at an `F` line has run
  only on an edited expected file, the end of its 8-cycle window for both
  zero codes has no bad input of its own, and no case cuts a write to 0x08
  with `spi_cs_n` after its last clock edge
  (`runs/harz_tsp_bench_checks.rst`).
- The flow's hold repair, with both corners loaded and a 0.08 ns margin,
  put 370 hold buffers into release 1.3's top, where about 113 are needed
  one corner at a time (`runs/harz_tsp_spares.rst`). The repair is
  unchanged, and the count was not measured again.
- The clock trunk's buffer planned in the lower vertical channel was
  legalized about 135 um away into the spine's pin zone in releases 1.2 to
  1.4, so the trunk runs about 750 um up the channel without a buffer. The
  clock tree flow is unchanged. Sign-off's clock slew and the flat insertion
  and skew pass.
- Five chip mutants and five of the partition's survive every case. Why
  no case can show them is in `tests/cases/README.rst`, and the five that a
  clock gate hides are proved equal to their units by `make mutant-equiv`.
- The test program must mask `spi_miso` during shift, compare `scan_out`
  only in shift and change `rst_n` at least 15 ns from a rising test clock
  edge; the constraints rely on all three (`doc/integration.rst`, section
  Test), and the scan shift bench asserts the last one.
- The SRAM timing rests on the kit's Liberty views, which are not
  characterized by this project.
- The timing with the metal fill is a bound with the fill grounded, which
  counts the fill's delay on clock branches that launch and capture share
  whole. Its least hold is 7 ps, at a scan enable pin inside `u_mod1` in
  shift at the fast corner, where the flat timing without the fill keeps
  0.045 ns. The partition's scan enable tree is now the one that
  `repair_design` builds, which reaches that pin 0.13 ns sooner than the
  tree that release 1.5's setup repair rebuilt (`runs/release_1_6.rst`).
  Skew, slew and capacitance limits are not judged with the fill, and the
  partition's extraction does not see the top's TopMetal2 straps over it.
- The output pads were simulated without package parasitics, which the plan
  does not give, and with ideal supplies. Simultaneous switching of a
  side's outputs (up to about 0.4 A of peak IOVDD or IOVSS current on each
  DAC side at the fast corner) is not simulated. To run at all, the pad
  simulation drops the soft breakdown from the kit's antenna diode model,
  and its 15% tolerance against the tables would not catch typical
  transistors at the fast corner (`runs/harz_tsp_pads_spice.rst`).
- The top was laid out and repaired against the flow's own partition
  views, from one nominal extraction. The chip's sign-off and the flat
  timing read sign-off's parasitics of both levels and pass.
- The strict antenna deck is not part of `make signoff` (30 to 45 minutes
  a layout). It ran once on the A0 chip GDS and once on the A1 GDS of the
  1.6 development build and found no gate over 200 on either. The release
  run wrote both GDS files again the same
  (`runs/harz_tsp_antenna_strict.rst`).
- `make signoff` runs sign-off's DRC without the kit's extra rules, as
  sign-off does for a release of over 10,000 cells. The 1.6 development
  build's sign-off runs, without the release bars, ran them at all five
  configurations (862 rules at the partitions, 863 with density at the
  chips) and counted no marker. Sign-off leaves out 1,026 Pad.fR markers
  where the bond pads meet their I/O cells (`runs/drc_extra_rules.rst`).
- Registers of the top that reset to a value other than zero (45
  flip-flops) stay ungated, and pipelines that hold valid data in only some
  cycles have no enable from their valid bit, about 0.2 mW and 0.7 mW a
  partition left (`runs/power_release_1_1.rst`). The power at every corner
  counts no glitches, and each partition counts with its own workload run.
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
| `make ci` | the test command: bench, coverage and mutants through sign-off, both levels through detailed routing, the flow gate, equivalence, early sign-off, floorplan, scan and four-state checks, the ECO's model, bench, database, equivalence, scan and four-state checks, revision A1's model checks, bench and coverage, the clock gate proofs and rates, and the SRAM reset check on the synthesized netlists |
| `make place` | synthesis and placement of both levels |
| `make route-modulator route-harz_tsp` | clock trees, routing and fill |
| `make gds-modulator gds-harz_tsp` | GDS, the top's with seal ring and fill |
| `make eco-modulator` | the ramp-table change on the signed-off partition database |
| `make eco-a1` | revision A1 on the signed-off chip database over the changed partition, its GDS, base-layer XOR and report of instances touched |
| `make equiv-a1`, `make checks-a1` | equivalence of A1's netlist with its RTL, and the project checks at A1 |
| `make hold-need-harz_tsp` | how many of the top's hold buffers each mode and corner alone needs |
| `make signoff` | the whole sign-off of both levels, of the ECO and of revision A1, with the release bars, the project's own checks on every database, and the hand-off views |
| `make checks` | scan shift, four-state, flat timing, port budget, current density and SRAM reset checks, and the three clock gate checks below |
| `make check-sram-reset` | traces every SRAM input of the synthesized and routed netlists of both levels back to its flip-flops and ports (`check-sram-reset-synth`, `-eco` and `-a1` for the others) |
| `make gate-equiv` | proves every unit that the clock gates changed equal to its release 1.0 source in `tests/cases/release_1_0/`, with the fixes of releases 1.5 and 1.6 applied from `fixes_1_6.patch` there |
| `make gate-rates` | runs the workload with a monitor on every clock gate and writes each gate's enable rate |
| `make mutant-equiv` | proves the sign-off mutants that a clock gate hides (`tests/cases/mutants/`) equal to their units with `scan_en` at 0 |
| `python3 flow/checks/power_breakdown.py DIR` | breaks a sign-off run's power down by unit and group |
| `make check-gds-partition` | compares the partition cell in the chip GDS with the partition's own GDS (`check-gds-partition-eco` for the chip over the ECO) |
| `make check-fill-timing` | extracts every configuration with the metal fill of its GDS and times it (`check-fill-timing-NAME` for one) |
| `make check-pads` | simulates the output pads at 10 pF, compares them with the kit's tables and times the output pins with them |
| `make power-corners` | the workload's power at the slow, typical and fast corners by supply, from the sign-off runs |
| `signoff run signoff/LEVEL.toml --only drc --out DIR` | sign-off's DRC alone, with the kit's extra rules, after `make signoff` |
| `make check-antenna-strict` | the strict antenna deck on the chip GDS (`ANTENNA_GDS=build/eco/harz_tsp/final.gds` for the chip over the ECO) |
| `make views` | the hand-off views of every level into `build/views/` |
| `python3 model/test_model.py` | checks of the reference model |
| `python3 tests/gen_cases.py` | rewrites the bench's stimulus and expected files |
| `python3 flow/excerpt.py LOG --commit C` | writes the excerpts in `runs/signoff/` from a `make signoff` log |

`make check-sram-reset` looks for SRAM inputs that `rst_n` can change
between clock edges. The macros sample address, data and mask long after
their clock edge at the slow corner, so a reset that falls just after the
edge would write another word. For every enable, address, data and mask pin of every
macro, the check follows the netlist back through combinational cells to
flip-flops, latches, ports and constants. A pin fails where a flip-flop or
latch in its cone has a clear or preset pin that is not tied inactive, or
where the cone reaches a port or a black box such as a partition. The
check also fails on a BIST pin that is not tied, on a cell that has neither
a Liberty nor a LEF view, on a netlist that it cannot read, and where a
level does not hold its 2 (partition) or 5 (top) macros. It runs first on
the small netlists in `tests/cases/sram_reset/`, each of which must give
the verdict that `expected.txt` there lists.

`build/` holds every result and is not kept in the repository. A stage is
rebuilt when the content of its inputs changes. `.ci/run` installs what is
missing and runs `make ci`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `modulator/` the partition, `top/` the chip top, `common/` the wrappers of kit cells |
| `model/` | the bit-exact reference model and the generator of the ROM tables |
| `tb/`, `tests/` | the chip testbench, its cases and their generator |
| `eco/` | the ramp-table change as patches to the frozen sources, and revision A1's in `eco/a1/` |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | the layout scripts, one per stage, the ECO (`flow/eco/`), revision A1 (`flow/a1/`), the views (`flow/views/`) and the project's own checks (`flow/checks/`) |
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, and sign-off excerpts |
| `tools/` | everything that names the tools |
