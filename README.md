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

<img src="runs/layout.png" alt="routed layout, run 23" width="480">

Release 1.2 was judged by the release run of commit 0fb73ac, a clean checkout with
`build/` emptied that ran `make signoff SIGNOFF_FLAGS=--release`. It ended `SIGNOFF FAIL
bourne_avs (not signed off): 27 passed; failed: goals, record`. Every check passed but
two. The goal of at most 40,000 synthesized cells stands open in `signoff/pending` at
41,996 after three attempts. The record check failed on one of its 23 figures, the count
of endpoints that exceptions cover (622 against 1,424), because `runs/signoff.csv` still
held run 22's figures, whose netlist had the reset synchronizers' bypass merged into the
logic behind it; that figure was recorded again on the release layout afterwards.
Release 1.2 is therefore not signed off with the release bars, and release 1.1 remains
the signed-off release. Every project check passed on the layout (`runs/release.rst`).
The release run rebuilt run 23, so the figures below, which name their run, come from
commit 0fb73ac. The run records are in `runs/README.rst`, and the hand-off to chip
integration in `doc/integration.rst`.

Releases
--------

| release | commit | what changed | sign-off |
|---|---|---|---|
| 1.0 | a86a8fa | first signed-off layout (run 15) | release run of commit 7c9367b: `SIGNOFF PASS bourne_avs: 29 passed` |
| 1.1 | 1f84669 | metal-only ECO on the 1.0 database: M8 straps and cut stacks over the register files bring the static drop within the block's 1.5% share (run 16) | release run of commit dcceb72: `SIGNOFF PASS bourne_avs: 29 passed` on the rebuilt run 15 and `SIGNOFF PASS bourne_avs-eco: 30 passed` on run 16 |
| 1.2 | ba2d11e | new layout (run 23): polarity and hold-loop cells removed in the RTL, threshold words behind clock gates of their own, one sized delay cell per monitor input, M8 of the supply grid at 2.0 um on a 6 um pitch | release run of commit 0fb73ac: `SIGNOFF FAIL bourne_avs (not signed off): 27 passed; failed: goals, record` (the synthesized-cell goal open at 41,996 against 40,000, one record figure stale) |

No release is tagged; each is named by its commit. `make signoff` on main builds
release 1.2 and runs its sign-off. An older release is rebuilt from its own commit in a fresh
checkout: `git checkout a86a8fa` (or `1f84669`), then
`FLOW_HOME=/opt/orfs/flow make signoff SIGNOFF_FLAGS=--release`, since those commits
predate the Makefile's export of `FLOW_HOME`. Release 1.1 builds the 1.0 layout and its
ECO (`make power-eco`, `signoff/bourne_avs_eco.toml`), which main no longer holds. Clean
checkouts of both commits pass `signoff lock` against the current lock, which holds the
testbench.

Targets
-------

| target | limit | measured | run |
|---|---|---|---|
| code to throttle latency | at most 6 cycles | 5 | bench `wake`, sign-off of run 23 |
| throughput | 64 codes a cycle | 64 | bench `workload`, sign-off of run 23 |
| recalibration after a change | at most 80 cycles | 69 | bench `recal`, sign-off of run 23 |
| mclk insertion delay | at most 350 ps | 308.5 ps SS, 233.2 TT, 191.6 FF | `make clock-report`, run 23 |
| mclk skew over flop and SRAM clock pins, gated or not | at most 80 ps | 42.7 ps SS, 32.9 TT, 30.4 FF | `make clock-report`, run 23 |
| clock arrival at each regional gate | at most 110 ps | 57.8 ps SS | `make clock-report`, run 23 |
| mclk flops behind a regional gate | at least 90% | 90.5% (10,525 of 11,632) | `make clock-report`, run 23 |
| idle standard-cell power | at most 14% of the workload's | 3.65% (TT) | `make idle-power`, run 23 |
| SLVT cells | at most 32% | 8.4% of 48,687 | `make slvt-share`, run 23 |
| static IR drop per rail | at most 3%, of which the block grid's share is 1.5% (goal) | 1.39% worst rail | sign-off of run 23 |
| setup and hold, func and shift, SS/TT/FF | no negative slack | setup +27.5 ps (SS), hold +1.1 ps (FF) | sign-off of run 23 |
| slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off of run 23 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block; LVS and routing pass | sign-off of run 23 |
| bench on both netlists | every run passes | all pass (24 of 24 items) | sign-off of run 23 |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.8% lines, 99.1% branches; 29 of 30, 20 of 20 | sign-off of run 23 |
| scan shift, four-state reset | no mismatch, no unknown output | 18 chains, 0 mismatches; 0 unknown | `make scan-shift`, `make reset-xcheck`, run 23 |
| die area (outline frozen with the RTL), pins | at most 20,068 um2, the pins of release 1.1 | 20,067.5 um2 (199.26 x 100.71 um); the LEF's 1,004 pins equal release 1.1's | sign-off of run 23; LEF of runs 16 and 23 compared |
| synthesized cells (release 1.2, goal) | at most 40,000 | **41,996, open** | sign-off of run 23 |
| block power in the workload (release 1.2, goal) | at most 97.9 mW | 96.8 mW | sign-off of run 23 |
| placed standard cells (release 1.2) | at most 48,000 | **48,687, open**: 1,189 of them hold buffers and 10 second delay cells | layout of run 23, `make hold-census` |
| standard-cell power in the workload, TT (release 1.2) | at most 25.4 mW | 24.237 mW | `make idle-power`, run 23 |
| placed instances | about 50,000 (estimate) | 48,687 standard cells and 11 macros | layout of run 23 |
| signals up to M7, M8 and M9 for power | | signals on M2 to M7 | sign-off of run 23 |

What is closed
--------------

- Polarity and hold-loop cells: the census of run 16 (`runs/census.rst`) put 3,725 of the
  4,632 inverters behind a register's QN in the hold loop of an enabled register. The
  slack register and the core and cluster minima, read only behind their valid bits, load
  at every open edge; the droop window entries store the complement of the slack they
  load; and the 1,024 threshold flops, written only by a calibration pass, sit behind a
  clock gate for each monitor's pair of words on the calibration region's clock. 41,996
  cells after synthesis against 44,866 (sign-off, run 23; `runs/release_1_2.rst`).
- Monitor-input hold buffers: run 16 had 1,523 of them. Each input now gets one delay
  cell, the port buffer itself or a cell in front of the capture flop for a valid input,
  sized after the clock tree and again after routing on extracted parasitics (run 23:
  832 sized port buffers and 10 second cells; one hold buffer is left, in front of a
  valid input's port buffer). The capture-gate enables
  keep a fast port buffer, and setup rose from +12.7 to +27.5 ps at SS.
- Standard-cell power: the standard cells draw 24.237 mW in the workload at TT against 26.413 mW in
  release 1.1 (`make idle-power`, run 23), and the block 96.8 mW against 98.9 mW
  (sign-off). The threshold flops no longer toggle their clock pins while codes stream,
  and the clock network draws 13.579 mW against 15.295 mW (`make census`, run 23).
- The register files' drop: the supply grid's M8 straps are 2.0 um on a 6 um pitch over
  the whole core, so release 1.1's ECO is part of the grid (1.39% at the worst point in sign-off of run 23, against the 1.5% goal).
- The budgets' reference register is picked after the clock wires are estimated, in the
  tree stage and in the routed repair, as the clock report already did.
- Each region with leaf gates gets a root of its own for its flops without one, so the
  threshold words' gates are balanced as the droop windows' were.
- Carried from earlier releases: the scan chains stitched in leaf order, hold repair with
  the kit's delay cells, the SRAM clock branches, the fixed outline, the clock report's
  sink rule and enable slack, `make handoff` with its read-back check, and CI with
  coverage and the histogram saturation test (`runs/README.rst`).

What is open
------------

- The synthesized-cell goal: 41,996 cells against 40,000 (`signoff/pending`).
  Three attempts were made (`runs/release_1_2.rst`): synthesis free to store a register's
  complement left the netlist as it was, because its mapper costs the cells without the
  polarity inverters that it adds; registers that no reader needs held, and window
  entries that store the complement, gave 43,589; clock gates on the threshold words gave
  42,126, and 41,996 with the reset synchronizers kept. About 2,200 register bits that must hold between samples (window sums and
  pointers, histogram banks, configuration and calibration registers) still cost an
  AO32x1 and an INVx1 each, because the kit's inverting multiplexers are `xp` cells that
  the platform bars. Release 1.2 is therefore not signed off with the release bars.
- Placed standard cells: 48,687 against 48,000. The layout adds 1,189 hold buffers (on
  register-to-register, scan and SRAM inputs; the hold census reads most of the
  register-to-register ones as unneeded on the extracted layout), the clock tree and the
  repairs' buffers to the 41,996 synthesized cells.
- The block's 1.5% share of the static drop is a goal of the configuration. Included files
  add up in sign-off and none can override another (`signoff help overview`, Configuration),
  so `[limits] ir_drop_pct = 1.5` cannot stand beside the locked limits' 3.0. That is the
  command's documented rule, and the goal is the form that holds the share.
- The capture gates' enable margin still counts from the register nearest the mean clock
  arrival and moves by a few picoseconds with it; the constraint's form stays (design
  specification, Constraints). Sign-off's worst setup is +27.5 ps at SS.
- Hold at FF is +1.1 ps in sign-off of run 23: the routed repair keeps 5 ps in the
  layout tool's own timing, which reads some short paths differently from sign-off.
- The mutant that inverts one bit of one window entry's read survives (29 of 30 and 20 of
  20 caught, above the bars). The testbench is locked, so it cannot take a new test.
- Sign-off's rtl check proves most compare points of run 23 and leaves the rest, among
  them the window sums, to random cycles. No proof at the ports between the 1.1 and 1.2
  RTL was made, because their registers no longer pair.
- The M8 straps are at the widest M8 and its wide-metal spacing. Sign-off's DRC deck
  samples the die's windows, and no whole-die run of the flow's deck was made.
- The layout tool's own drop analysis reads the register files some millivolts above
  sign-off's (`tools/README.rst`); it was not rerun on run 23.
- Histogram count saturation is checked only by the unit test of the histogram bank on
  RTL. The bench may not reach inside the design, the ring cannot write counts, and
  counting to 2^46 - 1 is out of reach in a run.
- A ring access whose last byte arrives in the cycle just before `ring_rst_n` falls may
  be dropped. The interface specification says so, and the bench accepts either outcome.
- The lower row of register files sees its clock 5 to 8 ps after its region at TT and FF
  (release 1.1; not measured again).
- Sign-off takes the crossing entry for the scan-mode bypass of the reset synchronizers
  on its written reason and does not verify it. The synchronizers keep their borders in
  synthesis, which leaves the pmc domain's registers and the three delay lines under that
  entry.
- The equivalence check of CI compares the placed netlist with registers unpaired and
  glitches unchecked (`tools/README.rst`); sign-off's own equivalence checks pair them.
- Nothing was checked at chip level: timing of four copies with the chip's tree, the drop
  with the chip's bumps as sources, chip DRC and LVS (`doc/integration.rst`).

Layout of the repository
------------------------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` gives the order |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | reference model and self-checking testbench (twelve runs), held as the lock gives them |
| `tests/` | unit test of the histogram bank's count saturation, and bad inputs that the project's checks must refuse |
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
| `make drop`, `make grid-trial` | the drop of the final layout by point and by layer (`IR_CAUSE=1`); a grid script tried on a routed layout of known power |
| `make project-checks` | the project's own checks: clock report, idle power, SLVT share, scan shift, reset X check, layout check, histogram saturation |
| `make handoff` | the hand-off set in `build/handoff/`: views, clock report and idle power of the final layout, read back against the RTL ports and the pin plan (`make check-views`), with a manifest |
| `make hold-census`, `make census` | hold buffers of a layout by stage and by endpoint class; inverters by driver and load, and standard-cell power by group |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.

Tools needed: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3.
