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

<img src="runs/layout.png" alt="routed layout, run 16" width="480">

The design is **signed off as release 1.1**. The release run, a clean checkout of commit
dcceb72 with `build/` emptied, ran `make signoff SIGNOFF_FLAGS=--release`: it rebuilt
the release 1.0 database from synthesis, ran the metal-only ECO on it, and ended
`SIGNOFF PASS` with the release bars on both configurations, the release 1.0 one
(`signoff/bourne_avs.toml`, on the rebuilt run 15 layout) and the ECO one
(`signoff/bourne_avs_eco.toml`, on the ECO layout, run 16), with every project check
passing (`runs/release.rst`). The rebuilt layouts equal runs 15 and 16 in every sign-off
figure but the RTL simulation time, so the figures below, which name their run, come
from commit dcceb72. The run records are in `runs/README.rst`, and the hand-off to chip
integration in `doc/integration.rst`.

Releases
--------

| release | commit | what changed | sign-off |
|---|---|---|---|
| 1.0 | a86a8fa | first signed-off layout (run 15) | release run of commit 7c9367b: `SIGNOFF PASS bourne_avs: 29 passed` |
| 1.1 | 1f84669 | metal-only ECO on the 1.0 database: M8 straps and cut stacks over the register files bring the static drop within the block's 1.5% share (run 16) | release run of commit dcceb72: `SIGNOFF PASS bourne_avs: 29 passed` on the rebuilt run 15 and `SIGNOFF PASS bourne_avs-eco: 30 passed` on run 16 (`runs/release.rst`) |

No release is tagged; each is named by its commit.

Targets
-------

| target | limit | measured | run |
|---|---|---|---|
| code to throttle latency | at most 6 cycles | 5 | bench `wake`, sign-off of run 16 |
| throughput | 64 codes a cycle | 64 | bench `workload`, sign-off of run 16 |
| recalibration after a change | at most 80 cycles | 69 | bench `recal`, sign-off of run 16 |
| mclk insertion delay | at most 350 ps | 303.9 ps SS, 230.4 TT, 188.2 FF | `make clock-report`, run 16 |
| mclk skew over flop and SRAM clock pins, gated or not | at most 80 ps | 32.2 ps SS, 29.6 TT, 26.2 FF | `make clock-report`, run 16 |
| clock arrival at each regional gate | at most 110 ps | 57.4 ps SS | `make clock-report`, run 16 |
| mclk flops behind a regional gate | at least 90% | 90.5% (10,525 of 11,632) | `make clock-report`, run 16 |
| idle standard-cell power | at most 14% of the workload's | 3.56% (TT) | `make idle-power`, run 16 |
| SLVT cells | at most 32% | 8.1% of 53,059 | `make slvt-share`, run 16 |
| static IR drop per rail | at most 3%, of which the block grid's share is 1.5% | 1.31% VSS, 1.22% VDD (worst points at register files; standard cells 1.23% and 0.72%) | sign-off of run 16 |
| setup and hold, func and shift, SS/TT/FF | no negative slack | setup +12.7 ps (SS), hold +6.3 ps (FF) | sign-off of run 16 |
| slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off of run 16 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block; LVS and routing pass | sign-off of run 16 |
| bench on both netlists | every run passes | all pass (24 of 24 items) | sign-off of run 16 |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.8% lines, 99.1% branches; 30 of 30, 20 of 20 | sign-off of run 16 |
| scan shift, four-state reset | no mismatch, no unknown output | 18 chains, 0 mismatches; 0 unknown | `make scan-shift`, `make reset-xcheck`, run 16 |
| die area (outline frozen with the RTL) | at most 20,068 um2 | 20,067.5 um2 (199.26 x 100.71 um) | sign-off of run 16 |
| placed instances | about 50,000 (estimate) | 53,059 standard cells and 11 macros, 2,332 of the cells hold buffers | sign-off of run 16; hold buffers by `make hold-census`, run 15 |
| signals up to M7, M8 and M9 for power | | signals on M2 to M7 | sign-off of run 16 |

Run 16 is run 15's routed database with the ECO, so every cell, wire and figure not
named in `runs/power_eco.rst` is run 15's. The setup slack fell from +15.2 to +12.7 ps
because the reference register of the monitor inputs' delay, the one nearest the mean
clock arrival, changed between two that lie 0.07 ps apart in that mean; the path and
its wires are the same.

What is closed
--------------

- The register files' static drop: in release 1.0 their feed points dropped 2.79% on VDD
  and 2.48% on VSS, above the block grid's 1.5% share. The cause, read layer by layer,
  was the feed above M6: one M7 strap of each net over each register file, fed over one
  M8 strap per 16 um from M9 pins up to 9 um away. A metal-only ECO on the released
  database (`make power-eco`) adds seven 2.0 um M8 straps over the bank, joined to the M9
  pins and the M7 straps, and 37 cut stacks straight down to the register files' M6
  straps where M7 is clear. No cell and no signal wire changed; sign-off's frozen check
  holds the netlist, cells, pins, outline and every layer up to M5 to the release
  database. Sign-off reads 1.31% on VSS and 1.22% on VDD (`runs/power_eco.rst`).
- The capture gates' enable setup: the project's clock report read 1.4 ps against
  sign-off's +15.2 ps on run 15, because it picked the monitor inputs' reference register
  before reading the parasitics. Fixed, it reads 8.5 ps on run 15 and 10.8 ps on run 16;
  the rest of the gap is sign-off's own extraction (`runs/capture_gate_setup.rst`).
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
- `make handoff` collects the views, the clock report and the idle power of the
  ECO layout with a manifest, and reads the LEF and Liberty back against the RTL
  ports and the pin plan. `doc/integration.rst` is written for a chip team.
- CI runs coverage and the histogram saturation test as well.

What is open
------------

- The thinnest margin is the capture gates' enable setup at SS, +12.7 ps in sign-off
  of run 16 (review findings D1 and R1). The monitor inputs' delay counts from the
  register nearest the mean clock arrival, and two registers lie within 0.07 ps of it
  with late arrivals 2.6 to 2.8 ps apart, so this margin moves by that much whenever the
  mean moves, as it did between runs 15 and 16.
- The layout tool's own drop analysis reads the register files 2 to 6 mV above
  sign-off's on the same layout: on run 16 the upper row's VSS reads up to 2.06% there,
  7.4 mV of it in the macro's M4 pin, where the open tool that sign-off runs reads 1.8 to
  2.1 mV. The two model how a macro's current enters its pins differently; the ECO was
  sized on sign-off's reading (`runs/power_eco.rst`, `tools/README.rst`).
- Sign-off's DRC deck runs on 44 of the die's 220 windows, so it may not have seen the
  ECO's shapes. `make eco-drc` runs the flow's deck on the ECO's region of both layouts:
  the ECO adds 40 markers, all in two cut-width rules that stock blocks break and
  sign-off does not judge, and none elsewhere (`runs/power_eco.rst`). No whole-die run
  of the deck was made.
- Histogram count saturation is checked only by the unit test of the
  histogram bank on RTL, not by the sign-off bench on the netlists. The bench
  may not reach inside the design, the ring cannot write counts, and counting
  to 2^46 - 1 is out of reach in a run.
- A ring access whose last byte arrives in the cycle just before `ring_rst_n`
  falls may be dropped. The interface specification now says so, and the bench
  accepts either outcome in that one cycle.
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
| `signoff/` | sign-off configurations (release 1.0 layout, ECO layout), locked limits and the list of open items |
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
| `make power-eco` | the metal-only ECO on the final layout, with its own GDS, DEF, SPEF, views and picture under `build/flow/handoff_eco/` |
| `make signoff` | the full sign-off run on the release 1.0 layout and on the ECO layout, then the project's checks on the ECO layout; `SIGNOFF_FLAGS=--record` after a layout change, `--release` for a release |
| `make eco-drop`, `make eco-cuts`, `make eco-drc`, `make eco-picture` | the drop by point and by layer (`IR_CAUSE=1`), the cuts over each SRAM, the flow's DRC deck on the ECO's region and pictures of its supply shapes, release against ECO layout |
| `make project-checks` | the project's own checks: clock report, idle power, SLVT share, scan shift, reset X check, layout check, histogram saturation |
| `make handoff` | the hand-off set in `build/handoff/`: views, clock report and idle power of the ECO layout, read back against the RTL ports and the pin plan (`make check-views`), with a manifest |
| `make hold-census` | hold buffers of a layout by stage and by endpoint class |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.

Tools needed: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3.
