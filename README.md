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
registers are in [doc/interface.rst](doc/interface.rst), and the review of
the plan is in [doc/design_review.rst](doc/design_review.rst).
[doc/integration.rst](doc/integration.rst) tells chip integration what is
handed over.

## Status

Both levels are routed and have a GDS, and the sign-off command passes at
both: `signoff run` gives SIGNOFF PASS for `modulator` (29 checks passed, 5
not applicable) and for `harz_tsp` (30 passed, 4 not applicable), each on
commit c005637, excerpted in `runs/signoff/`. The chip is still not signed
off as a whole, because some of the project's own checks that stand beside
sign-off miss their targets. Those misses are listed below and in
`signoff/pending` with their figures and causes. The RTL is frozen at commit
1fbc968, its last change; a later RTL change needs a reason from a report, a
review or a failing test.

| target (specification) | measured | level | source |
|---|---|---|---|
| core clock 130 MHz, slow corner with 5% OCV, 0.23 ns setup uncertainty | setup +0.184 ns; top +0.802 ns | both | sign-off `slack` |
| hold with 50 ps uncertainty, slow and fast | +0.078 ns (fast); top +0.092 ns | both | sign-off `slack` |
| setup and hold flat across both levels, func and shift | setup +0.183 ns, hold +0.078 ns | chip | `make check-flat` |
| clock insertion at most 6.0 ns from the pad | 2.55 ns (slow), 1.14 ns (fast) | chip | `make check-flat` |
| skew at most 0.7 ns across both levels | 0.22 ns (slow), 0.15 ns (fast) | chip | `make check-flat` |
| DAC data 3.0 ns before to 1.5 ns after `dac_clk`, 10 pF | met at the pins (slow and fast) | top | sign-off `slack`, `sdc` |
| burst inputs, SPI MISO budgets | met | top | sign-off `slack`, `sdc` |
| output rate at least 65.0 MS/s | 65.0026 MS/s, every sample checked | chip | bench `test=workload` |
| utilization 62% (partition), 63% (top) | 61.5%; top 48.4% (open) | both | `make check-floorplan-routed` |
| channels between partitions at most 50 um | 49.92 um; trunk channel 30.24 um | top | `make check-floorplan` |
| IR drop 1.0% partition, 2.0% top | 0.025%; top 0.81% | both | sign-off `ir` |
| DC current density within the technology LEF | partition within (13% worst); top open | both | `make check-em` |
| TopMetal2 spacing (TM2.bR) | no violation | top | `make check-tm2` |
| DRC and LVS, no waiver | 0 markers, LVS clean | both | sign-off `drc`, `lvs` |
| coverage 90% of lines and branches | 100% / 100% (partition), 99.7% / 99.4% (chip) | both | sign-off `coverage` |
| mutants caught (26 of 30 and 14 of 20 needed) | 29 of 30 and 19 of 20 (partition); 27 of 30 and 20 of 20 (chip) | both | sign-off `mutants` |

Sizes: the partition is 937.44 x 740.88 um (core 927.84 x 725.76 um) with
16,973 logic cells and two SRAMs; the die is 3020 x 3020 um (core 2129.28 x
1882.44 um). The chip holds 84,045 logic cells over both levels and 13
SRAMs, below the planned 116,000 (`runs/first_synthesis.rst`).

What is open:

- the top's utilization, 48.4% against 63%, which the SRAM group in the
  spine and the pad ring set (`signoff/pending`);
- the flat timing script finds 79 pad-side nets without parasitics and 9
  partition scan pins without a timed path in shift, although every slack
  it reads is met;
- the current density check reads the supply pads' pins at the layer's
  minimum width, so it overstates the top's density there;
- the flow gate's `check_setup` names the partitions' `rst_n` pins in shift
  as unconstrained, where sign-off's own check passes;
- `spi_miso` is not timed in the shift mode, on the assumption that the
  tester masks it while shifting (its register launches on the falling edge
  and the pad alone takes 5.1 ns into 10 pF);
- no ECO has been run yet.

Figures name the run that made them. Sign-off runs are excerpted in
`runs/signoff/`, the flat timing and current density figures come from
`make check-flat check-em` on those two runs, and every layout run is a row
of `runs/runs.csv` with a record beside it.

## Building

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
files in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with numpy, and
the sign-off command `signoff`, which judges every result. The synthesis,
place-and-route, simulation and equivalence tools that the flow calls, and
their versions, are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, both levels through detailed routing, the flow gate, equivalence, early sign-off, floorplan, scan and four-state checks |
| `make place` | synthesis and placement of both levels |
| `make route-modulator route-harz_tsp` | clock trees, routing and fill |
| `make gds-modulator gds-harz_tsp` | GDS, the top's with seal ring and metal fill |
| `make signoff` | the whole sign-off of both levels and the project's own checks |
| `make checks` | scan shift, four-state, flat timing and current density checks |
| `python3 model/test_model.py` | checks of the reference model |
| `python3 tests/gen_cases.py` | rewrites the bench's stimulus and expected files |

`build/` holds every result and is not kept in the repository. A stage is
rebuilt when the content of its inputs changes. `.ci/run` installs what is
missing and runs `make ci`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `modulator/` the partition, `top/` the chip top, `common/` the wrappers of kit cells |
| `model/` | the bit-exact reference model and the generator of the ROM tables |
| `tb/`, `tests/` | the chip testbench, its cases and their generator |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | the layout scripts, one per stage, and the project's own checks (`flow/checks/`) |
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, and sign-off excerpts |
| `tools/` | everything that names the tools |
