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

<img src="runs/layout.png" alt="routed layout, run 35" width="480">

Release 1.4 is signed off. It lays release 1.3's netlist out in an outline sized again at
the requirement's 54% starting utilization, 195.48 by 98.82 um, with every pin on the
edge and in the order of release 1.3 (`runs/release_1_4.rst`). Its release run, on a
clean checkout of commit deb0a35 with `build/` emptied, ran `make signoff
SIGNOFF_FLAGS=--release` and ended `SIGNOFF PASS bourne_avs: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`. Every project check passed on the layout, the
floorplan check with no waived item, and `make handoff` wrote the views with their
manifest (`runs/release.rst`). The release run rebuilt run 35, whose figures were
recorded beforehand (`runs/signoff.csv`): its netlist, DEF and LEF are byte for byte
those of run 35. The figures below, which name their run, therefore hold for commit
deb0a35. CI (`.ci/run`) passed on clean clones of commit af5055c, whose code is
deb0a35's, and of commit 4d3244d, which names the release, with only PATH, an empty HOME
and PYTHON_EXE set, in 19.8 and 14.1 minutes. The run
records are in `runs/README.rst`, and the hand-off to chip integration in
`doc/integration.rst`.

Releases
--------

| release | commit | what changed | sign-off |
|---|---|---|---|
| 1.0 | a86a8fa | first signed-off layout (run 15) | release run of commit 7c9367b: `SIGNOFF PASS bourne_avs: 29 passed` |
| 1.1 | 1f84669 | metal-only ECO on the 1.0 database: M8 straps and cut stacks over the register files bring the static drop within the block's 1.5% share (run 16) | release run of commit dcceb72: `SIGNOFF PASS bourne_avs: 29 passed` on the rebuilt run 15 and `SIGNOFF PASS bourne_avs-eco: 30 passed` on run 16 |
| 1.2 | ba2d11e | new layout (run 23): polarity and hold-loop cells removed in the RTL, threshold words behind clock gates of their own, one sized delay cell per monitor input, M8 of the supply grid at 2.0 um on a 6 um pitch | release run of commit 0fb73ac: `SIGNOFF FAIL bourne_avs (not signed off): 27 passed; failed: goals, record` (the synthesized-cell goal open at 41,996 against 40,000, one record figure stale) |
| 1.3 | c1cf103 | new layout (run 30): a clock gate for each settings word, each droop monitor's state and each calibration stage, synthesis at its highest effort, the routed repair on sign-off's extractor, and no hold padding beyond the repairs' margins | release run of commit 4774a65: `SIGNOFF PASS bourne_avs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| 1.4 | 5280324 | release 1.3's netlist in an outline sized again at 54% (run 35): core 193.32 x 96.66 um, die 19,317 um2, the pins of release 1.3 in the same order, register-file rows apart so that every supply stripe has its cuts, a second pass of the routed repair, 10 ps in the shift-mode hold repair | release run of commit deb0a35: `SIGNOFF PASS bourne_avs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |

No release is tagged; each is named by its commit. `make signoff` on main builds
release 1.4 and runs its sign-off. Releases 1.3 and 1.2 are rebuilt from commits c1cf103
and ba2d11e in a fresh checkout by `make signoff`. An older release is rebuilt from its own commit in a fresh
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
| code to throttle latency | at most 6 cycles | 5 | bench `wake`, sign-off of run 35 |
| throughput | 64 codes a cycle | 64 | bench `workload`, sign-off of run 35 |
| recalibration after a change | at most 80 cycles | 69 | bench `recal`, sign-off of run 35 |
| mclk insertion delay | at most 350 ps | 307.6 ps SS, 233.5 TT, 192.7 FF | `make clock-report`, run 35 |
| mclk skew over flop and SRAM clock pins, gated or not | at most 80 ps | 33.2 ps SS, 27.6 TT, 28.0 FF | `make clock-report`, run 35 |
| clock arrival at each regional gate | at most 110 ps | 58.7 ps SS, 49.2 TT, 44.9 FF | `make clock-report`, run 35 |
| mclk flops behind a regional gate | at least 90% | 90.5% (10,525 of 11,632) | `make clock-report`, run 35 |
| idle standard-cell power | at most 14% of the workload's | 3.83% (TT) | `make idle-power`, run 35 |
| SLVT cells | at most 32% | 8.6% of 45,587 | `make slvt-share`, run 35 |
| static IR drop per rail | at most 3%, of which the block grid's share is 1.5% (goal) | 1.39% VDD, 1.26% VSS | sign-off of run 35 |
| setup and hold, func and shift, SS/TT/FF | no negative slack; releases 1.3 and 1.4: hold at least +5 ps at FF | setup +23.3 ps (SS), hold +6.1 ps (FF), both modes | sign-off of run 35 |
| slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off of run 35 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block; LVS and routing pass; no global-route edge short of tracks | sign-off of run 35 |
| bench on both netlists | every run passes | all pass (24 of 24 items) | sign-off of run 35 |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.9% lines, 99.2% branches; 29 of 30, 20 of 20 | sign-off of run 35 |
| scan shift, four-state reset | no mismatch, no unknown output | 18 chains, 0 mismatches; 0 unknown | `make scan-shift`, `make reset-xcheck`, run 35 |
| rectangle, starting utilization | twice as wide as tall, 54% (53% to 55% in the floorplan check) | core 193.32 x 96.66 um, 53.98%, no waived item | `make check-floorplan`, run 35 |
| die area, pins | at most 20,068 um2 (locked); release 1.4 goal: at most 19,318 um2; the pins of release 1.3 on the same edges in the same order | 19,317.3 um2 (195.48 x 98.82 um); 1,002 signal pins on the edges, in the order and on the layers of release 1.3 | sign-off of run 35; `make pin-order` against the LEF of run 30 |
| synthesized cells (goal) | at most 40,000 | 39,735 | sign-off of run 35 |
| block power in the workload (goal) | at most 97.9 mW | 96.1 mW | sign-off of run 35 |
| placed standard cells (release 1.2 to 1.4) | at most 48,000 | 45,587, 405 of them hold buffers | sign-off of run 35, `make hold-census` |
| standard-cell power in the workload, TT (release 1.2 to 1.4) | at most 25.4 mW | 23.215 mW | `make idle-power`, run 35 |
| placed instances | about 50,000 (estimate) | 45,587 standard cells and 11 macros | sign-off of run 35 |
| signals up to M7, M8 and M9 for power | | signals on M2 to M7 | sign-off of run 35 |

What is closed
--------------

- Starting utilization: release 1.3's netlist filled the outline of release 1.2 to
  51.9%, and the floorplan check waived the item. Release 1.4 sizes the core from that
  netlist at 54% (193.32 by 96.66 um, 358 rows of 3,580 sites) and reads 53.98% with no
  waived item (run 35). The die area is 19,317.3 um2 against 20,067.5 um2, a goal of the
  configuration. The plan of the new floorplan was reviewed before it landed (design
  review, Release 1.4 review, F1 to F11).
- Every supply stripe of every macro is joined to the grid. In releases 1.0 to 1.3 the
  two rows of register files abutted, and the grid generator removed the cuts to the
  lowest VSS stripe of each upper file for their spacing. The rows now stand 0.096 um
  apart, M4's wide-metal spacing in whole tracks, and the floorplan check fails on a
  stripe without a cut. The layout tool's VSS reading of the register files fell from
  14.08 to 7.19 mV and now agrees with sign-off's within 0.8 mV.
- The routed repair gives a slew or load miss on its own extracted wires a second pass
  (run 33 stopped on one), and the shift-mode repair keeps 10 ps for the reset inputs,
  whose hold only the shift mode checks (run 34: +4.9 ps). Sign-off's hold at FF is
  +6.1 ps in both modes.
- The synthesized-cell goal: 39,735 cells against 40,000 (sign-off, run 30), where release
  1.2 had 41,996. Each register that holds between writes has a clock gate, as the
  threshold words got in release 1.2: the 35 settings words of the register access, which
  store their complement so that reader and write data take a flop's QN directly, each
  droop monitor's pointer, fill bit and sum, and each stage of the calibration pipeline.
  Synthesis runs at its highest effort. The margin is 265 cells, and any change of the
  RTL draws the netlist anew (design specification, Size). Freeing the inverting AND-OR
  cells that the platform bars was tried first and raised the count in every form
  (`runs/release_1_3.rst`, `tools/README.rst`). The plan was reviewed before it landed
  (design review, Release 1.3 review, W1 to W5), and the lockstep benches ran each
  changed unit beside its release 1.2 copy without a mismatch (`make lockstep`). Each of
  the three units was then proved equal at its ports to its release 1.2 copy, with `scan_en`
  low (`make port-proof`, `runs/port_proof.rst`, on the files of commit c6de8f6).
- Hold that agrees with sign-off: the routed repair read the layout with the layout
  tool's own extractor, which gives about 15% more capacitance per net than the one
  sign-off runs, and read the monitor inputs up to 6 ps better than sign-off
  (`runs/hold_correlation.rst`). The repair now reads the layout through sign-off's
  extractor, and the hand-off SPEF is that extraction. The repair keeps 7 ps on the mclk
  inputs, whose input delays count from another reference register in the flow's
  two-corner session than in sign-off's (1.4 to 1.6 ps, run 29), and 5 ps elsewhere.
  Sign-off's hold at FF was +5.8 ps in both modes (run 30).
- Hold buffers only where sign-off needs them: at a hold margin of 0 or more the layout
  tool also pads ends that meet hold narrowly, for coupling and variation that sign-off
  does not model (run 27: 335, 421 and 832 buffers in three repairs). The repairs before
  routing work at -0.1 ps and the routed repair pads only ends under its margin: 500 hold
  buffers against 1,189, and 45,680 placed standard cells against 48,687 (run 30).
- The clock tree takes every gate behind a regional one as a leaf gate and stops on a
  gate of no known kind; a leaf gate with more than 24 flops drives them through leaf
  buffers, and one that drives more than 12 itself is an `ICGx8DC`, since 16 flops behind
  an `ICGx4` saw 62.5 ps of edge at TT (run 24). The clock report gives the enable slack
  of each group of leaf gates.
- Standard-cell power: 23.098 mW in the workload at TT against 24.237 mW (run 30,
  `make idle-power`), and the block 96.0 mW against 96.8 mW (sign-off).
- Sign-off's rtl check reads the droop monitors' registers as registers: as elements of
  arrays written under eight gated clocks they had been read as memories (run 29).
- Carried from earlier releases: the grid's M8 straps over the whole core, the monitor
  inputs' sized delay cells, the regions' own roots for flops without a leaf gate, the
  scan chains stitched in leaf order, hold repair with the kit's delay cells, the SRAM
  clock branches, the fixed outline, `make handoff` with its read-back check, and CI with
  coverage and the histogram saturation test (`runs/README.rst`).

What is open
------------

- At core 7 the capture gate's enable has +25.1 ps of setup at SS in sign-off, where run
  30 had 40.2 ps and run 34 50.4 ps: the repairs gave its two OR gates LVT and RVT cells
  in run 35. The constraint is met, and the block's worst setup is +23.3 ps
  (`runs/release_1_4.rst`).
- The leaf gates sized to `ICGx8DC` (112 in run 35) draw about 0.7 mW more than `ICGx4`
  gates would.
- The choice of the input delays' reference register still differs between the
  flow's two-corner session and sign-off's FF session. The flow read the mclk inputs
  from 1.6 ps above (run 29) to 1.9 ps below (run 35) sign-off's hold, and the routed
  repair keeps 2 ps more on them for it. `make hold-correlation` fails its 1.0 ps
  tolerance on run 35, on the safe side (`runs/release_1_4.rst`).
- The block's 1.5% share of the static drop is a goal of the configuration. Included files
  add up in sign-off and none can override another (`signoff help overview`, Configuration),
  so `[limits] ir_drop_pct = 1.5` cannot stand beside the locked limits' 3.0. That is the
  command's documented rule, and the goal is the form that holds the share.
- The capture gates' enable margin still counts from the register nearest the mean clock
  arrival and moves by a few picoseconds with it; the constraint's form stays (design
  specification, Constraints). Sign-off's worst setup is +23.3 ps at SS (run 35).
- The mutant that inverts one bit of one window entry's read survives (29 of 30 and 20 of
  20 caught, above the bars). The testbench is locked, so it cannot take a new test.
- The port proof of the three units changed in release 1.3 (`make port-proof`,
  `runs/port_proof.rst`) holds `scan_en` low and leaves out glitches and crossings between
  the register access's clocks. A gate enable wider than needed passes it, as it passes
  the lockstep benches. Sign-off's rtl check leaves some compare points to random cycles.
- The M8 straps are at the widest M8 and its wide-metal spacing. Sign-off's DRC deck
  samples the die's windows, and no whole-die run of the flow's deck was made.
- The layout tool's own drop analysis reads VDD 1.5 to 1.9 mV above sign-off's at every
  register file: 11.31 mV (1.62%) against 9.74 mV (1.39%) on run 35. Split by layer,
  most of the difference lies in M4 and M5 at the files (1.5 to 1.65 mV) and in M1 to
  M3 at the cells, where a load's current enters the grid; M6 and M7 add up to 0.9 mV.
  How each program spreads that current was not examined (`tools/README.rst`).
  Sign-off's figure is the one that the goal judges.
- Histogram count saturation is checked only by the unit test of the histogram bank on
  RTL. The bench may not reach inside the design, the ring cannot write counts, and
  counting to 2^46 - 1 is out of reach in a run.
- A ring access whose last byte arrives in the cycle just before `ring_rst_n` falls may
  be dropped. The interface specification says so, and the bench accepts either outcome.
- The lower row of register files sees its clock 5 to 8 ps after its region at TT and FF
  (release 1.1; not measured again).
- Sign-off takes the crossing entry for the scan-mode bypass of the reset synchronizers
  on its written reason and does not verify it.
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
| `tests/` | unit test of the histogram bank's count saturation, lockstep benches of the units changed in release 1.3, and bad inputs that the project's checks must refuse |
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
| `make lockstep` | the droop filter, calibration unit and register access run beside their release 1.2 copies on random traffic, every output compared at every cycle (`make lockstep-bad` shows each bench failing on a planted fault) |
| `make port-proof` | the same three units proved equal at their ports to their release 1.2 copies, with `scan_en` low (`make port-proof-bad` shows each planted fault refuted) |
| `make hold-correlation` | the routed repair's hold at FF on the final layout beside a sign-off hold report, endpoint by endpoint |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.

Tools needed: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3.
