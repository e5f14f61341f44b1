Bourne-AVS
==========

Bourne-AVS (`bourne_avs`) is the critical-path monitor aggregator and
adaptive-voltage controller of one eight-core server cluster. Every mclk cycle
it takes the 12-bit thermometer codes of the cluster's 64 delay-line monitors,
computes each monitor's slack against a calibrated threshold, reduces it to a
worst slack per core and for the cluster, and drives a 2-bit throttle level
for each core five cycles after the code arrived. Per-core droop filters,
histograms and a trace record the slack, a calibration unit rewrites the 128
thresholds after each operating-point change, and a proportional-integral
loop sends voltage requests to the power-management controller. The block is
flat, in ASAP7 at 1.06 GHz (943 ps), with 11 SRAM macros, three clocks (mclk,
pmc_clk, ring_clk) and two modes (func, shift). Its mclk tree has six regional
clock gates at a central hub and eight capture gates at the monitor pins.

<img src="runs/layout.png" alt="routed layout, run 15" width="480">

The design is **signed off**. The release run, a clean checkout of commit
7c9367b with `build/` emptied, ran `make signoff SIGNOFF_FLAGS=--release`:
it rebuilt every stage from synthesis, ended `SIGNOFF PASS bourne_avs: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and every
project check passed (`runs/release.rst`). Its layout is that of run 15, with
all 119 sign-off figures equal, so the figures below come from commit 7c9367b.
Release 1.0 is commit a86a8fa, tagged `v1.0`. The table gives each target against
its measured figure and the run that gave it; the run records are in
`runs/README.rst`, and the hand-off to chip integration in
`doc/integration.rst`.

| target | limit | measured | run |
|---|---|---|---|
| code to throttle latency | at most 6 cycles | 5 | bench `wake`, sign-off release run |
| throughput | 64 codes a cycle | 64 | bench `workload`, sign-off release run |
| recalibration after a change | at most 80 cycles | 69 | bench `recal`, sign-off release run |
| mclk insertion delay | at most 350 ps | 303.9 ps SS, 230.4 TT, 188.2 FF | `make clock-report`, release run |
| mclk skew over flop and SRAM clock pins, gated or not | at most 80 ps | 32.5 ps SS, 29.8 TT, 26.3 FF | `make clock-report`, release run |
| clock arrival at each regional gate | at most 110 ps | 57.4 ps SS | `make clock-report`, release run |
| mclk flops behind a regional gate | at least 90% | 90.5% (10,525 of 11,632) | `make clock-report`, release run |
| idle standard-cell power | at most 14% of the workload's | 3.56% (TT) | `make idle-power`, release run |
| SLVT cells | at most 32% | 8.1% of 53,059 | `make slvt-share`, release run |
| static IR drop per rail | at most 3% | 2.79% VDD, 2.48% VSS | sign-off release run |
| setup and hold, func and shift, SS/TT/FF | no negative slack | setup +15.2 ps (SS), hold +5.1 ps (FF) | sign-off release run |
| slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off release run |
| DRC, LVS, routing | clean | 0 markers beyond a stock block; LVS and routing pass | sign-off release run |
| bench on both netlists | every run passes | all pass (24 of 24 items) | sign-off release run |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.8% lines, 99.1% branches; 30 of 30, 20 of 20 | sign-off release run |
| scan shift, four-state reset | no mismatch, no unknown output | 18 chains, 0 mismatches; 0 unknown | `make scan-shift`, `make reset-xcheck`, release run |
| die area (outline frozen with the RTL) | at most 20,068 um2 | 20,067.5 um2 (199.26 x 100.71 um) | sign-off release run |
| placed instances | about 50,000 (estimate) | 53,059 standard cells and 11 macros, 2,332 of the cells hold buffers | sign-off release run; hold buffers by `make hold-census`, run 15 |
| signals up to M7, M8 and M9 for power | | signals on M2 to M7 | sign-off release run |

What is closed
--------------

- Hold buffers: run 11 had 9,513, two thirds of them on scan links that the
  chains, stitched by position before the tree, drew across units. The chains
  are now stitched again in leaf order once the tree is built, and hold repair
  takes the kit's delay cells. Run 15 has 2,332 hold buffers and 53,059 placed
  standard cells against 59,955 (`runs/hold_buffers.rst`, `make hold-census`).
- The register files' clock pins, up to 34 ps late in run 11, hang on a branch
  of their own in each region, balanced against its flops. Skew at SS fell from
  52.9 to 32.5 ps and insertion from 326.1 to 303.9 ps (`runs/clock_tree.rst`).
- The clock report states its sink rule (register and SRAM clock pins are
  sinks; clock-gate clock pins are nodes of the tree whose enables sign-off
  times), gives the worst enable setup and hold of the regional, capture and
  window entry gates, and breaks the insertion down by stage.
- The die and core outline are fixed as coordinates in the floorplan script,
  and the floorplan check holds them.
- The bench covers a ring reset in the cycle of an access's answer and packets
  longer than seven bytes; histogram count saturation has a unit test of its
  own (`make hist-saturation`).
- `make handoff` collects the views, the clock report and the idle power of one
  layout with a manifest, and reads the LEF and Liberty back against the RTL
  ports and the pin plan. `doc/integration.rst` is written for a chip team.
- CI runs coverage and the histogram saturation test as well.

What is open
------------

- Histogram count saturation is checked only by the unit test of the
  histogram bank on RTL, not by the sign-off bench on the netlists. The bench
  may not reach inside the design, the ring cannot write counts, and counting
  to 2^46 - 1 is out of reach in a run.
- A ring access whose last byte arrives in the cycle just before `ring_rst_n`
  falls may be dropped. The interface specification now says so, and the bench
  accepts either outcome in that one cycle.
- The thinnest margin is the capture gates' enable setup at SS: +15.2 ps in
  sign-off, 1.4 ps in the project's clock report, which times the same SPEF
  with the layout tool (review findings D1 and R1).
- The register files' feed points drop 2.79% on VDD, above the 1.5% share
  that the specification gives the block grid, so the chip grid has 0.21%
  left above them. The standard cells stay within 1.24%.
- The block has 53,059 placed standard cells, against the 50,000 first
  estimated; the specification's size table gives the measured counts. The 903
  monitor inputs still take 1,523 hold buffers: their minimum input delay of 0
  counts from a reference register's clock, and that path gets no
  reconvergence credit against the capture flop's.
- The lower row of register files sees its clock 5 to 8 ps after its region at
  TT and FF.
- Sign-off takes the crossing entry for the scan-mode bypass of the reset
  synchronizers on its written reason and does not verify it.
- The equivalence check of CI compares the placed netlist with registers
  unpaired and glitches unchecked (`tools/README.rst`); sign-off's own
  equivalence checks pair them.
- Nothing was checked at chip level: timing of four copies with the chip's
  tree, the drop with the chip's bumps as sources, chip DRC and LVS
  (`doc/integration.rst`).

Layout of the repository
------------------------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` gives the order |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | reference model and self-checking testbench (twelve runs) |
| `tests/` | unit test of the histogram bank's count saturation, and test inputs of the project's checks |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree and routing settings and hooks |
| `scripts/` | the project's own checks beside sign-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | design specification, interface specification, design review, integration notes |
| `runs/` | run records, report excerpts and layout pictures |

Building and testing
--------------------

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
command on the lock, the design description, the testbench, its mutants and
coverage, the histogram saturation test, then the flow through placement with
its checks (constraints, floorplan and scan, early sign-off of the placed
layout, equivalence of the placed netlist with the RTL).

| command | result |
|---|---|
| `make synth`, `make place` | synthesis and placement under `build/flow/` |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree, routing, repair on the extracted parasitics, GDS and hand-off views |
| `make signoff` | the full sign-off run on the final layout, then the project's checks; `SIGNOFF_FLAGS=--record` after a layout change, `--release` for a release |
| `make project-checks` | the project's own checks: clock report, idle power, SLVT share, scan shift, reset X check, layout check, histogram saturation |
| `make handoff` | the hand-off set in `build/handoff/`: views, clock report and idle power of one layout, read back against the RTL ports and the pin plan (`make check-views`), with a manifest |
| `make hold-census` | hold buffers of a layout by stage and by endpoint class |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.

Tools needed: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3.
