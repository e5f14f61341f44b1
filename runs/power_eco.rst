Register-file drop: cause and metal-only ECO (run 16)
=====================================================

The design specification (Power grid) gives the block grid 1.5% of each rail,
measured from the block's M9 straps, and the chip grid the other 1.5%. In run 15 the
standard cells meet that share, but each register file's feed point dropped up to 2.79%
on VDD and 2.48% on VSS. Run 16 is run 15's routed database with a metal-only ECO
(``make power-eco``, ``flow/power_eco.tcl``) that brings every point of the block within
1.5% on both rails. Its figures come from commit 89f8261 with the records of this file.

How the drop was read
---------------------

``make eco-drop IR_CAUSE=1`` runs ``scripts/ir_drop.tcl`` on the release layout (run 15)
and on the ECO layout (run 16), for each rail, at the instance power of the release
sign-off run, with each register file at 7.33 mW: 5.83 mW from its Liberty view in the
workload and the 1.5 mW that the configuration adds (10.5 mA at 0.7 V). The script
feeds each net at the block's M9 pins. It runs twice:

- in the layout tool, on the routed database;
- in the open tool that sign-off runs for its drop, on the DEF, with the layout tool's
  sheet and cut resistances (M8 and M9 at M7's, as sign-off reads them). On run 15 this
  reading gives 19.51 mV on VDD and 17.37 mV on VSS, and sign-off gave 19.52 and 17.37
  mV (2.79% and 2.48%).

The two tools do not read the register files alike. On the same run 15 database the
layout tool reads them 3 to 6 mV higher, and on the upper row's VSS 7.4 to 7.7 mV of it
lies in the macro's M4 pin, against 1.7 to 2.4 mV in the open tool; the lower row reads
0.5 to 1.0 mV there in both. The two model how a macro's current enters its M4 pins
differently, and no change of the grid above M4 moves that share. The ECO is sized on the
open tool's reading, which is sign-off's, and the layout tool's figures stand beside it.

The share of a layer is R dV/dR for all its resistances together: the drop is
proportional to the resistances, so the shares add up to the drop (the sums agree within
0.3 mV). Each is found from a 2% step of the layer's resistance and is good to 0.05 mV.
``make eco-cuts`` counts the cut arrays at each level: V4 to V7 inside the macro's
outline, and V8 on the M8 straps that cross it, between the nearest M9 straps of the net.

Cause: where the 19.5 mV falls
------------------------------

Run 15, open tool, the worst point of each rail: ``g_hist[7]`` on VDD (19.51 mV) and
``g_hist[5]`` on VSS (17.37 mV), in mV and in cut arrays (cuts) in parallel.

.. list-table::
   :header-rows: 1
   :widths: 22 13 20 13 20

   * - level
     - VDD, g_hist[7]
     - VDD cuts
     - VSS, g_hist[5]
     - VSS cuts
   * - M4 (the macro's pin)
     - 1.20
     -
     - 1.70
     -
   * - V4 (M4 to the M5 straps over the macro)
     - 1.00
     - 33 (165)
     - 1.05
     - 44 (220)
   * - M5 straps over the macro
     - 0.70
     -
     - 0.55
     -
   * - V5
     - 0.30
     - 18 (90)
     - 0.35
     - 24 (120)
   * - M6 straps over the macro
     - 3.55
     -
     - 0.55
     -
   * - V6 (to the one M7 strap over the macro)
     - 0.70
     - 6 (168)
     - 0.80
     - 6 (168)
   * - M7 strap
     - 4.40
     -
     - 3.35
     -
   * - V7 (M7 to M8)
     - 1.30
     - 1 (70)
     - 1.15
     - 1 (70)
   * - M8 straps
     - 6.00
     -
     - 7.50
     -
   * - V8 (M8 to the M9 pins)
     - 0.55
     - 2 (392)
     - 0.40
     - 2 (392)
   * - M9 and the rails below M4
     - 0.00
     -
     - 0.00
     -
   * - sum (drop)
     - 19.70 (19.51)
     -
     - 17.40 (17.37)
     -

All eight register files read alike: M8 gives 1.7 to 8.2 mV, the M7 strap 2.7 to 4.4, the
macro's own grid (V4 to V6 and the M5 and M6 straps over it) 3.3 to 6.3, and the M4 pin
0.5 to 2.4. The cause is the feed above M6. A register file of 6.08 um draws its 10.5 mA
through the single M7 strap of each net that crosses it (M7 straps stand 10.8 um apart),
and that strap meets one M8 strap of its net per 16 um through one 70-cut array. The M8
strap carries the current sideways from M9 pins up to 9 um away, from one side only at
the bank's west edge, and gives up to 8.2 mV. The M7 strap then carries it up to 8 um
along the macro. M6 is large on the east column (3.4 to 3.6 mV on VDD) because the M7 VDD
strap stands at the macro's east edge there, so the M6 straps carry the current across
the macro. Cuts are not the limit: V4 to V8 together give 3.2 to 4.6 mV, and the thinnest
level is V7, one array per macro and net.

This gives the fix: more M8 over the bank, joined to the M9 pins and to the M7 straps,
and joined straight down to the register files' M6 straps, which shortens the M8, M7 and
M6 paths at once. M8 and M9 carry no signal, so M8 straps displace nothing. M7 carries
signals over the bank (3,588 um of M7 wire in the bank's outline, 5,713 um on M5 and
4,448 um on M6, in run 15), so new M7, M6 or M5 straps would move signal wires; the stacks
down to M6 are placed only where M7 is clear. The macro's own V4, M5 and M4 (2 to 4 mV)
stay as they are.

Trials
------

Each trial ran a version of the ECO script on the release database and read the drop
with the project's script in both tools; none went to sign-off. Worst register file in
mV (and % of 0.7 V); the standard cells read 0.72 to 0.77% on VDD and 1.23 to 1.24% on VSS
in the open tool in every trial.

.. list-table::
   :header-rows: 1
   :widths: 6 42 13 13 13 13

   * - trial
     - change
     - VDD, open
     - VSS, open
     - VDD, layout tool
     - VSS, layout tool
   * - 1
     - M8 straps 1.6 um wide at the grid's 1.6 um spacing in every free row over the bank,
       joined to the M9 pins and the M7 straps where they cross
     - 11.98 (1.71)
     - 10.85 (1.55)
     - 14.17 (2.03)
     - 15.46 (2.21)
   * - 2
     - rows at the rules' 1.0 um wide-metal spacing, each centred on an M6 strap of the
       register files' grid, and 15 stacks of the grid's M7-M8 and M6-M7 arrays where M7
       is clear by 0.1 um
     - 11.04 (1.58)
     - 9.62 (1.37)
     - 14.51 (2.07)
     - 16.34 (2.33)
   * - 3
     - rows 2.0 um wide (M8's widest) filling each gap between the grid's M8 straps,
       nets alternating; 19 stacks at 0.05 um
     - 8.70 (1.24)
     - 9.53 (1.36)
     - 10.50 (1.50)
     - 14.25 (2.04)
   * - 4
     - trial 3 with stacks at 0.08 um, clear of M7's end-of-line keepout: 12 stacks
     - 11.00 (1.57)
     - 9.54 (1.36)
     - 14.35 (2.05)
     - 14.25 (2.04)
   * - 5
     - trial 4 with narrow stacks where the wide one does not fit: the same arrays with two
       and three columns on a 0.288 um M7 pad, 30 stacks
     - 8.62 (1.23)
     - 9.54 (1.36)
     - 10.21 (1.46)
     - 14.24 (2.03)
   * - 6 (run 16)
     - trial 5 with each row moved within its gap onto an M6 strap of its net: 37 stacks
     - 8.55 (1.22)
     - 9.19 (1.31)
     - 10.10 (1.44)
     - 14.40 (2.06)

Trial 1 showed that M8 alone leaves the M7 strap and the register files' M6 in the path:
``g_hist[7]`` kept 3.2 mV of M6 and 1.8 mV of M7. Trial 2's rows were placed for stacks
but left ``g_hist[5]``'s south end without one, and lost M8 width. Trial 4 showed how
much a single stack weighs: the one stack at ``g_hist[5]``'s south end did not fit at
0.08 um, and its VDD rose from 8.65 to 11.00 mV. Narrow stacks (trial 5) made the result
depend on no single stack, and moving the rows (trial 6) put a stack on the VSS row that
had none. Trial 6 is the script of commit 89f8261.

What run 16 changed
-------------------

``make power-eco`` reads ``6_final.odb`` of run 15 and writes the ECO database, then the
final report, the GDS, the views and the picture of its own (``build/flow/handoff_eco``).
It added, over the bank of eight register files (x 1.08 to 37.40 um, y 1.10 to 34.70 um):

- 7 M8 straps 2.0 um wide from x 2.808 to 53.880 um, at y 1.080 (VDD), 10.580 (VSS),
  13.675 (VDD), 16.675 (VSS), 26.080 (VDD), 30.091 (VSS) and 33.091 um (VDD);
- 24 V8 arrays to the M9 pins (4,704 cuts) and 36 V7 arrays to the M7 straps (2,520 cuts),
  the grid's own arrays;
- 37 stacks to the register files' M6 straps: 7 wide (the grid's 70-cut V7 and 28-cut V6
  arrays on a 0.544 um M7 pad) and 30 narrow (28 and 12 cuts on a 0.288 um pad), 1,886
  cuts, each M7 pad 0.08 um or more from every other M7 shape.

No cell was added, removed, resized or moved, and no signal wire changed. The script
checks both; sign-off's frozen check compares the netlist, the clock tree, the cells and
their places, the pins and the outline, and every wire and via on M1 to M5 and V1 to V5,
with the release DEF, and finds 0 changes; its count of rerouted nets is 2, VDD and VSS.
A trial of the same check on M6 to M8 found only VDD and VSS changed there.

Cuts over the worst register files, run 15 against run 16 (arrays, and cuts):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - register file, net
     - V4
     - V5
     - V6
     - V7
     - V8
   * - g_hist[7], VDD
     - 33 / 33
     - 18 / 18
     - 6 / 11 (168 / 244)
     - 1 / 7 (70 / 322)
     - 2 / 6 (392 / 1,176)
   * - g_hist[5], VSS
     - 44 / 44
     - 24 / 24
     - 6 / 6 (168 / 168)
     - 1 / 3 (70 / 210)
     - 2 / 6 (392 / 1,176)

Drop before and after
---------------------

``make eco-drop``, in mV; open tool / layout tool.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - point
     - VDD, run 15
     - VDD, run 16
     - VSS, run 15
     - VSS, run 16
   * - g_hist[0]
     - 16.00 / 19.27
     - 7.58 / 9.11
     - 13.19 / 18.49
     - 7.35 / 12.08
   * - g_hist[1]
     - 17.02 / 19.94
     - 8.55 / 9.93
     - 15.56 / 21.91
     - 8.55 / 14.40
   * - g_hist[2]
     - 12.88 / 16.23
     - 6.24 / 8.12
     - 14.71 / 20.47
     - 7.20 / 12.73
   * - g_hist[3]
     - 17.82 / 20.62
     - 8.16 / 10.10
     - 12.17 / 17.75
     - 6.60 / 12.28
   * - g_hist[4]
     - 17.83 / 22.18
     - 6.85 / 8.51
     - 14.16 / 16.56
     - 8.24 / 7.66
   * - g_hist[5]
     - 18.91 / 22.79
     - 7.38 / 9.43
     - 17.37 / 20.28
     - 9.19 / 9.21
   * - g_hist[6]
     - 14.05 / 17.73
     - 5.02 / 6.46
     - 16.25 / 18.99
     - 8.98 / 8.77
   * - g_hist[7]
     - 19.51 / 23.06
     - 7.39 / 8.91
     - 12.87 / 16.23
     - 7.71 / 7.62
   * - calibration SRAM
     - 2.38 / 3.17
     - 2.35 / 3.17
     - 2.07 / 3.32
     - 2.06 / 3.32
   * - trace SRAMs
     - 5.89 / 7.21
     - 5.89 / 7.21
     - 3.54 / 4.38
     - 3.54 / 4.38
   * - worst standard cell
     - 6.70 / 8.25
     - 5.02 / 6.46
     - 8.67 / 9.87
     - 8.64 / 9.85
   * - worst point, % of 0.7 V
     - 2.79 / 3.29
     - 1.22 / 1.44
     - 2.48 / 3.13
     - 1.31 / 2.06

In the open tool the worst point falls from 19.51 to 9.19 mV (1.31%), now on VSS at
``g_hist[5]``, where M8 still gives 3.25 mV and the macro's M4 pin 1.55. The standard
cells keep their 1.23% on VSS, most of it in the rails below M4 (7.0 mV). In the layout
tool the upper row's VSS stays at 12 to 14 mV (up to 2.06%), 7.4 mV of it in the M4 pin.

Sign-off of run 16
------------------

``signoff run signoff/bourne_avs_eco.toml --record`` on the ECO layout of commit 89f8261
(the ECO configuration: the 1.0 configuration with the drop goal and the frozen table)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 85 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  size         2 of 2 items passed, 118 s
    PASS  structure    6 of 6 items passed, 139 s
    PASS  design       14 of 14 items passed, 145 s
    PASS  crossings    6 of 6 items passed, 328 s
    PASS  parasitics   3 of 3 items passed, 379 s
    PASS  electrical   13 of 13 items passed, 380 s
    PASS  slack        36 of 36 items passed, 387 s
    PASS  corners      11 of 11 items passed, 388 s
    PASS  frozen       19 of 19 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 496 s
    PASS  equiv        6 of 6 items passed, 579 s
    PASS  macros       15 of 15 items passed, 1568 s
    PASS  routing      6 of 6 items passed, 1624 s
    PASS  bench        17 of 17 items passed, 1822 s
    PASS  power        5 of 5 items passed, 1822 s
    PASS  coverage     3 of 3 items passed, 1934 s
    PASS  ir           2 of 2 items passed, 2070 s
    PASS  gatesim      24 of 24 items passed, 2139 s
    PASS  drc          3 of 3 items passed, 2184 s
    PASS  rtl          7 of 7 items passed, 2310 s
    PASS  exceptions   3 of 3 items passed, 2476 s
    PASS  constrained  19 of 19 items passed, 2476 s
    PASS  clocks       22 of 22 items passed, 2476 s
    PASS  sdc          22 of 22 items passed, 2478 s
    PASS  mutants      2 of 2 items passed, 2522 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS bourne_avs-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's drop equals the open tool's reading of ``make eco-drop``: 8.55 mV (1.22%) on
VDD and 9.19 mV (1.31%) on VSS. Of the 119 figures that the release sign-off run of run
15 gave, these moved:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 15
     - run 16
   * - ir_drop_pct
     - 2.788
     - 1.313
   * - setup_slack_ns (func, SS)
     - +0.0152
     - +0.0127
   * - setup_slack_ns (func, TT / FF)
     - +0.1521 / +0.2257
     - +0.1520 / +0.2269
   * - hold_slack_ns (shift, FF)
     - +0.0051
     - +0.0063
   * - wire_capacitance_SS_pf
     - 87.831
     - 87.885
   * - clock_skew_ns
     - 0.0321
     - 0.0318
   * - power_mw
     - 98.888
     - 98.891

The new M8 over the bank adds 0.054 pF of wire capacitance (0.06%). The setup loss at SS
is not the wires': the worst path is still ``mon_valid`` into a capture gate's enable,
whose input delay counts from the register nearest the mean clock arrival. That register
changed from ``u_slack.slack[387]`` (clock at 301.2 ps) to
``g_droop[4].u_droop.g_window[0].g_entry[8].entry_q[8]`` (303.8 ps) when the mean moved
by 0.03 ps, the near tie that ``runs/capture_gate_setup.rst`` describes, and the path
starts 2.6 ps later. The frozen check's figures: 0 cells added, removed, resized or moved,
2 nets rerouted (VDD and VSS).

DRC of the ECO's region
-----------------------

Sign-off's DRC runs the flow's deck on 44 of the die's 220 windows of 10 um, so it may
not have looked at the new shapes. ``make eco-drc`` clips x 0 to 56 um and y 0 to 38 um
(the bank and the straps' east ends) out of the release and the ECO GDS and runs the
flow's deck on each (22 minutes each). The clips carry markers of their own where the
clip cuts cells and wells, so the two are compared rule by rule: 4,252 markers in 58
rules on the release clip and 4,292 on the ECO clip. 56 rules count the same. The 40
more lie in V6.M7.AUX.2 (28 to 40) and V7.M8.AUX.2 (70 to 98): the deck wants a cut array
as wide as the metal above it across that metal, which the grid's own arrays do not
meet either, and both are among the rules that stock blocks break and sign-off does not
judge. No spacing, width, enclosure or area rule of M6 to M9 or V6 to V8 gained a
marker.
