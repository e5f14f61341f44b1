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

![routed layout, run 10](runs/layout.png)

The design is **not signed off**. The last full sign-off run (run 11: commit
919253d with the bench of 5e4e8ad, `signoff run signoff/bourne_avs.toml
--record`, 65 minutes) ended `SIGNOFF FAIL ... 27 passed; failed: gatesim`.
Every one of the 96 gate-level bench runs passed (both netlists, three random
starts and all ones); the check failed only because `signoff/pending` still
held twelve rows for the routed netlist's runs, which an earlier bench had
failed and under which nothing failed any more. Those rows were then removed,
so `signoff/pending` is empty, but no full run has been made since. The table
gives each target against its measured figure and the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| code to throttle latency | at most 6 cycles | 5 | bench `wake`, sign-off run 11 |
| throughput | 64 codes a cycle | 64 | bench `workload`, sign-off run 11 |
| recalibration after a change | at most 80 cycles | 69 | bench `recal`, sign-off run 11 |
| mclk insertion delay | at most 350 ps | 326.1 ps SS, 244.4 TT, 199.1 FF | `make clock-report`, run 11 |
| mclk skew over flops and SRAM clock pins, gated or not | at most 80 ps | 52.9 ps SS, 42.3 TT, 36.1 FF | `make clock-report`, run 11 |
| clock arrival at each regional gate | at most 110 ps | 57.8 ps SS | `make clock-report`, run 11 |
| mclk flops behind a regional gate | at least 90% | 90.5% (10,525 of 11,632) | `make clock-report`, run 11 |
| idle standard-cell power | at most 14% of the workload's | 3.45% (TT) | `make idle-power`, run 11 |
| SLVT cells | at most 32% | 6.6% of 59,955 | `make slvt-share`, run 11 |
| static IR drop per rail | at most 3% | 2.79% (worst rail) | sign-off run 11 |
| setup and hold, func and shift, SS/TT/FF | no negative slack | setup +20.2 ps (SS), hold +3.0 ps (FF) | sign-off run 11 |
| slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off run 11 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS and routing pass | sign-off run 11 |
| bench on both netlists | every run passes | 96 of 96 runs pass | sign-off run 11 |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.6% lines, 98.6% branches; 30 of 30, 20 of 20 | sign-off run 11 |
| scan shift, four-state reset | no mismatch, no unknown output | 18 chains, 0 mismatches; 0 unknown | `make scan-shift`, `make reset-xcheck`, run 11 |
| placed instances | about 50,000 (estimate) | 59,955 cells, about 9,700 of them hold buffers | run 11 |
| signals up to M7, M8 and M9 for power | | signals on M2 to M7 | sign-off run 11 |

The droop window (`DROOP_WINDOW`) is built as 9: 44,877 cells after synthesis
and 52,194 placed before the clock tree. A window of 8 comes nearer 50,000
instances but leaves only 89.8% of the mclk flops behind a regional gate (see
`runs/window_and_placement.rst`). Placed timing before the tree was -59.1 ps at
SS (the histogram bin path of core 7), closed by repair after the tree. The
remaining gap to 50,000 instances is the hold buffers of the scan and input
paths, which the next layout work should cut.

What is open
------------

- A full sign-off run with the emptied `signoff/pending` has not been made;
  until one gives SIGNOFF PASS the block is not signed off.
- 59,955 placed cells against the planned 50,000 or so. About 9,700 are hold
  buffers on the scan and input paths.
- The 576 droop window entry gates see their edge about 50 ps before their
  flops. They are not counted as sinks of the skew target; counted, the skew at
  SS would be about 108 ps (`runs/clock_tree.rst`).
- The histogram SRAM clock pins arrive 34 ps after their region's mean (the
  largest part of the 52.9 ps skew); the cause is not traced.
- The crossing entry for the scan-mode bypass of the reset synchronizers is
  taken by sign-off on its written reason and is not verified by it.
- The equivalence check of CI compares the placed netlist with registers
  unpaired and glitches unchecked (`tools/README.rst`); sign-off's own
  equivalence checks pair them.
- Not reached by the bench: histogram count saturation, a ring reset in the
  single cycle of an access's answer, and packets longer than seven bytes.

Layout of the repository
------------------------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` gives the order |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | reference model and self-checking testbench (twelve runs) |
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
command on the lock, the design description, the testbench and its mutants,
then the flow through placement with its checks (constraints, floorplan and
scan, early sign-off of the placed layout, equivalence of the placed netlist
with the RTL).

| command | result |
|---|---|
| `make synth`, `make place` | synthesis and placement under `build/flow/` |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree, routing, repair on the extracted parasitics, GDS and hand-off views |
| `make signoff` | the full sign-off run on the final layout |
| `make project-checks` | the project's own checks: clock report, idle power, SLVT share, scan shift, reset X check, layout check |
| `make handoff` | the hand-off set in `build/handoff/`: views, clock report and idle power of one layout, read back against the RTL ports and the pin plan (`make check-views`), with a manifest |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.

Tools needed: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3.
