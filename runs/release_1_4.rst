Release 1.4: the outline at 54% starting utilization, runs 31 to 35
===================================================================

Release 1.3 (run 30) kept the outline frozen at release 1.2's die and pins, and its
smaller netlist filled that core to only 51.9% at the floorplan stage, under the 53% to
55% of the floorplan check, which waived the item. Release 1.4 sizes the outline from
release 1.3's netlist and lays the same netlist out in it. The RTL, the synthesized
netlist (39,746 cells, 39,735 without the SRAMs), the constraints and the testbench do
not change. Runs 31 to 35 went through the layout, and run 35 is the release layout.

Outline
-------

The 7,496.7 um2 of cells, each flop at the area of its scan twin, and the 2,572.8 um2 of
macros at 54% need 18,647 um2 of core. With the width twice the height that is 96.56 um
of height, which rounds to 358 rows, and 3,580 sites of width (design specification,
Floorplan). The floorplan check reads it with no waived item:

.. code-block:: text

   ok   die 0.000 0.000 195.480 98.820 core 1.080 1.080 194.400 97.740
   ok   core 193.320 x 96.660 um, aspect 2.0000
   ok   utilization 53.98% (cells 7513.5 um2, macros 2572.8 um2)

The plan of the new floorplan (pins, macros, grid and trunk) was reviewed against the
requirements apart from its author on the floorplan and first global route of run 31
(design review, Release 1.4 review). The review found 11 faults, F1 to F11, of which four
were medium. Most were figures of the plan that did not match the scripts or the
layout. The pins now keep 0.1 um more from the macros (F5), since the macros move onto
tracks after the pins are placed.

Register-file supply stripes
----------------------------

The layout tool's drop analysis of run 30 warned that four macro supply pins had metal
that no wire or via joins, and read the upper row of register files about twice as far
down on VSS as the lower row (13.0 to 14.1 mV against 6.5 to 7.2 mV), where the open
tool read both rows alike. The grid script had left the lowest of the 11 VSS stripes
of each upper file without a cut. In releases 1.0 to 1.3 the two rows abutted, so that
stripe lay 0.048 um above the M4 obstruction of the file below, and the grid generator
removed its cuts for their spacing, with a warning for each of the four straps over each
of the four upper files in the floorplan log (``tools/README.rst``, Drop analysis).

The floorplan check now looks for a cut on every M4 supply stripe of every macro. On run
31's floorplan, whose rows still abutted, it fails:

.. code-block:: text

   ok   all 253 M4 VDD stripes of the macros joined to M5
   FAIL g_hist[0].u_hist.u_ram.u_macro VSS stripe at y = 17.952 um has no cut to M5
   FAIL g_hist[1].u_hist.u_ram.u_macro VSS stripe at y = 17.952 um has no cut to M5
   FAIL g_hist[2].u_hist.u_ram.u_macro VSS stripe at y = 17.952 um has no cut to M5
   FAIL g_hist[3].u_hist.u_ram.u_macro VSS stripe at y = 17.952 um has no cut to M5

A trial on run 31's macro placement drew the grid again with the upper row raised: at
0.004 and 0.012 um the grid generator still removed the 16 cut arrays, and at 0.024 um
and more it removed none. Run 32 raised the row by one M4 pitch (0.048 um), which keeps
the files' pins on tracks. Its grid joined every stripe, but its detailed route ended
with four markers, a metal spacing marker on M4 between each pair of files, over the
0.048 um gap from y = 17.904 to 17.952 um.

The files' M4 obstructions are wide metal, which needs 0.072 um of spacing. The rows
now stand apart by that spacing rounded up to whole M4 pitches, 0.096 um, which the
macro script reads from the technology. Runs 33 and 34 route without a marker, and the
floorplan check passes with all 506 supply stripes joined.

Layout runs
-----------

Run 31 (commit 341fbf3 with the new outline, not committed) was taken to global route
to judge the outline. Its route had 30 edges over their adjusted capacity by 30 tracks
in all, every one with free tracks, over the east column of register files, where run 30
had 24 edges by 25 tracks at the same place. Its setup at SS on global-route estimates was +10.8 ps against run
30's +10.6 ps, and its hold at FF -4.8 ps against -6.6 ps, which the later repairs
close. Run 32 added the row gap of one pitch and ended in the four markers above.

Run 33 had the gap of two pitches and routed clean, but its routed repair stopped on a
slew miss that it had made itself. Its hold repair put an ``HB2xp67_ASAP7_75t_R``
(``hold8293``) in front of the ``waddr_in[0]`` pin of ``g_hist[5]``, 24 um away across the
register-file channels, and the routed wire took it to 321.07 ps of slew at SS against
the limit of 320 ps, so the repair's own check after routing stopped the run.

The routed repair now gives a slew or load miss on its own extracted wires one more
slew and load repair, and routes the changed nets again, before it gives up. Run 34, on
commit c8b49ac's flow, passed the repair in its first round.

Hold correlation
----------------

``make hold-correlation`` on run 34, against a sign-off hold report of the same layout
at FF:

.. code-block:: text

   hold_correlation: sign-off worst u_input.pos_edge[0]$_DFF_P_/D 6.12 ps, flow 6.16 ps
   hold_correlation: 768 monitor-input endpoints, flow minus sign-off from -0.49 to -0.23 ps, mean -0.36 ps
   hold_correlation: ok worst 50 at sign-off, largest difference -0.45 ps at
   u_input.g_core[1].code_q[53]$_DFF_P_/D (tolerance 1.0 ps), mean -0.24 ps

On run 29 the flow read the mclk inputs 1.4 to 1.6 ps better than sign-off, and on run
34 it reads them 0.23 to 0.49 ps worse. The difference comes from the reference register
that each session picks for the input delays, and its sign follows that choice. The
margins stay as they were, 7 ps on the inputs' registers and 5 ps elsewhere, because
the extra 2 ps covers the largest difference seen so far in either direction.
Sign-off's hold at FF is +6.1 ps in both modes.

Run 34 was signed off in full with ``--record`` and passed (``SIGNOFF PASS bourne_avs:
28 passed``), but its hold at FF in the shift mode was +4.9 ps, under the +5 ps that
release 1.4 requires, on the ring reset input:

.. code-block:: text

   hold/shift/FF  0.004898 ns (at least 0), ring_rst_n to u_hub.u_ring_reset_sync.u_sync.meta_q$_DFF_P_/D
   hold/func/FF   0.006119 ns (at least 0), u_input.g_core[0].edge_q[0]$_DFF_P_/QN to u_input.pos_edge[0]$_DFF_P_/D

The reset inputs have a hold check in the shift mode alone, because the functional
constraints carry none for them, so only the shift-mode repair after the clock tree pads
them, on placement estimates. It kept 8 ps, and routing took 3.1 ps from this input, as
it had taken 1.6 ps in run 25. The shift-mode repair now keeps 10 ps. In run 35 (commit
af5055c) it inserted 65 hold cells after the tree where run 34's inserted 21.

Run 35 was signed off in full with ``--record`` (``make signoff SIGNOFF_FLAGS=--record`` on
commit af5055c), and every project check passed on it:

.. code-block:: text

   run 35, full sign-off with --record
   PASS  goals        9 of 9 items passed
           die_area_um2 19317 (at most 19318); synth_cells 39735 (at most 40000);
           power_mw 96.106 (at most 97.9); ir_drop_pct 1.3914 (at most 1.5)
   hold/func/FF   0.006084 ns, u_input.g_core[0].edge_q[0]$_DFF_P_/QN to u_input.pos_edge[0]$_DFF_P_/D
   hold/shift/FF  0.006084 ns, the same path
   SIGNOFF PASS bourne_avs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   clock_report SS: PASS insertion 307.6 ps (at most 350), skew 33.2 ps (at most 80),
   gates at most 110 ps, gated share 90.5% (at least 90%)
   idle_power: PASS idle 3.83% of workload standard-cell power (target: at most 14%)
   slvt_share: PASS 8.6% SLVT of 45587 standard cells (target: at most 32%)
   layout_check: PASS bourne_avs.def held to the floorplan and scan targets

The release run rebuilt run 35 from a clean checkout of commit deb0a35 and passed with
the release bars (``release.rst``).

``make pin-order`` against release 1.3's LEF passes: its 1,002 signal pins lie on the same
edges, in the same order and on the same layers, and ``make pin-order-bad`` fails on a
copy with two pins swapped. ``make hold-correlation`` on run 35 reads the mclk inputs 1.70
to 1.94 ps worse in the flow than in sign-off, and fails at its 1.0 ps tolerance on the
worst 50 endpoints. The flow errs on the safe side there, so the margins stay. Over runs
29, 34 and 35 the difference on these inputs has run from +1.6 to -1.9 ps with the choice
of reference register, which the 2 ps kept on them covers.

The capture-gate enable of core 7 has less setup margin than before: sign-off reads
+25.1 ps at SS from ``mon_valid[63]``, against 40.2 ps on run 30 and 50.4 ps on run 34.
The repairs after the tree and at global route gave the enable's ``OR5x1`` and ``OR3x1``
an LVT and an RVT cell, where run 34 kept both SLVT, which costs about 30 ps. The path
meets its constraint, and the block's worst setup path stays a droop monitor's sum at
+23.3 ps.

Drop in both programs
---------------------

``make drop`` on run 35, at the power of its sign-off run, with the split by layer
(``IR_CAUSE=1``):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - worst point (mV, %)
     - run 30, layout tool
     - run 30, open tool
     - run 35, layout tool
     - run 35, open tool
   * - VDD, register-file feed points
     - 11.32, 1.62
     - 9.75, 1.39
     - 11.31, 1.62
     - 9.74, 1.39
   * - VDD, standard cells
     - 6.19, 0.88
     - 5.44, 0.78
     - 6.18, 0.88
     - 4.82, 0.69
   * - VSS, register-file feed points
     - 14.08, 2.01
     - 7.45, 1.06
     - 7.19, 1.03
     - 7.47, 1.07
   * - VSS, standard cells
     - 9.61, 1.37
     - 7.83, 1.12
     - 9.56, 1.37
     - 8.80, 1.26

The open tool is the one that sign-off runs, and sign-off reads 1.391% on VDD and
1.257% on VSS on run 35. With every stripe joined, the layout tool reads the upper row
of register files at 5.7 to 6.4 mV on VSS, where it read 13.0 to 14.1 mV on run 30, and
no longer warns of unjoined macro metal. The two programs now read the register files'
VSS within 0.8 mV. On VDD the layout tool still reads 1.5 to 1.9 mV more at every
register file. By the split by layer it reads 1.5 to 1.65 mV more in M4 and M5, the
files' own pin stripes and the wide straps on them, 0.15 to 0.4 mV less in the cuts
between them, 0.35 to 0.9 mV more in M6 and M7, and up to 0.25 mV less in M8. At the worst standard cell the difference of 1.4 mV lies in M1 to
M3. The gap therefore sits where a load's current enters the grid, at a register file's
pins and at a cell's rails, and not in the grid's upper layers. How each program spreads
that current was not looked into further. The worst VSS point is now the SRAM clock
buffer ``clk_sram6403`` beside the fourth register-file column, at 8.80 mV in sign-off,
where run 30's worst was the same kind of buffer at 7.83 mV. The trace SRAMs, with one
VSS M9 strap fewer (design review, F1), read 2.3 to 2.5 mV in sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - run 30 (release 1.3)
     - run 35 (release 1.4)
     - source
   * - die (um)
     - 199.26 x 100.71, 20,067.5 um2
     - 195.48 x 98.82, 19,317.3 um2
     - sign-off
   * - core (um)
     - 197.1 x 98.55, 19,424.2 um2
     - 193.32 x 96.66, 18,686.3 um2
     - sign-off
   * - utilization at the floorplan stage, after routing
     - 51.93% (waived), 55.2%
     - 53.98%, 57.4%
     - ``make check-floorplan``, sign-off
   * - synthesized cells (without the SRAMs), registers
     - 39,735, 11,791
     - 39,735, 11,791
     - sign-off
   * - placed standard cells: LVT, RVT, SLVT
     - 45,680: 9,870, 32,088, 3,722
     - 45,587: 9,473, 32,180, 3,934
     - ``make slvt-share``
   * - clock gates: regional, capture, leaf (of them ``ICGx8DC``)
     - 6, 8, 745 (105)
     - 6, 8, 745 (112)
     - clock trunk
   * - clock tree and balance buffers
     - 625
     - 593
     - ``make census``
   * - inverters in the final netlist, of them behind a register QN
     - not recorded
     - 8,780, 3,387
     - ``make census``
   * - hold buffers
     - 500
     - 405
     - ``make hold-census``
   * - hold buffers by inserting stage: after the tree, shift mode, global route,
       routed repair
     - 461, 6, 27, 6
     - 303, 65, 23, 14
     - ``make hold-census``
   * - monitor-input delay cells: port buffers sized, second cells
     - 832, 46
     - 832, 88
     - layout
   * - standard-cell area (um2)
     - 8,101
     - 8,096
     - sign-off
   * - wire length (um), vias
     - 491,053, 548,720
     - 482,639, 544,168
     - sign-off
   * - global-route edges over their adjusted capacity, short of tracks
     - 24, 0
     - 28, 0
     - global route
   * - router violations, DRC markers beyond a stock block
     - 0, 0
     - 0, 0
     - sign-off
   * - setup at SS, TT, FF, func mode (ps)
     - +21.4, +165.1, +236.1
     - +23.3, +157.8, +233.4
     - sign-off
   * - setup at SS, TT, FF, shift mode (ps)
     - +1,009.4, +1,241.3, +1,374.1
     - +1,135.4, +1,393.6, +1,520.7
     - sign-off
   * - hold at SS, TT, FF, func mode (ps)
     - +18.7, +12.7, +5.8
     - +20.9, +15.2, +6.1
     - sign-off
   * - hold at SS, TT, FF, shift mode (ps)
     - +18.7, +10.9, +5.8
     - +20.9, +15.2, +6.1
     - sign-off
   * - block power in the workload, of it the SRAMs (mW)
     - 96.0, 72.9
     - 96.1, 72.9
     - sign-off
   * - standard-cell power in the workload at TT (mW)
     - 23.098
     - 23.215
     - ``make idle-power``
   * - clock network: gates, tree, register clock pins (mW)
     - 13.044: 1.601, 5.219, 6.223
     - 13.104: 1.601, 5.279, 6.223
     - ``make census``
   * - registers less their clock pins, polarity inverters, hold buffers, other (mW)
     - 3.486, 0.699, 0.089, 5.780
     - 3.470, 0.707, 0.061, 5.873
     - ``make census``
   * - idle over workload, standard cells
     - 3.88%
     - 3.83%
     - ``make idle-power``
   * - static drop, VDD and VSS, sign-off
     - 1.39%, 1.12%
     - 1.39%, 1.26%
     - sign-off
   * - static drop, VDD and VSS, layout tool
     - 1.62%, 2.01%
     - 1.62%, 1.37%
     - ``make drop``
   * - mclk insertion and skew at SS, TT, FF (ps)
     - 309.9/41.7, 242.5/44.2, 204.6/45.1
     - 307.6/33.2, 233.5/27.6, 192.7/28.0
     - ``make clock-report``
   * - latest regional gate arrival at SS, TT, FF (ps)
     - 57.9, 48.4, 44.1
     - 58.7, 49.2, 44.9
     - ``make clock-report``
   * - capture-gate enable setup at SS (ps)
     - 40.2
     - 24.1 (clock report), 25.1 (sign-off)
     - ``make clock-report``, sign-off
   * - mean arrival of pmc_clk and ring_clk at SS, TT, FF (ps)
     - 122.6/60.8, 88.3/44.3, 70.0/35.5
     - 110.1/61.8, 83.8/45.2, 69.1/36.3
     - sign-off
   * - flops behind a regional gate
     - 90.5%
     - 90.5%
     - ``make clock-report``
   * - line and branch coverage, mutants caught
     - 99.9%, 99.2%; 29 of 30, 20 of 20
     - 99.9%, 99.2%; 29 of 30, 20 of 20
     - sign-off

The smaller core shortens the trunk by 1.9 um, and its regional gates still see the
clock 0.8 ps later than in run 30 at SS. The skew fell at every corner, most at TT and
FF (27.6 and 28.0 ps against 44.2 and 45.1 ps); the balance of the regions was not
changed, and why the new placement balances better was not examined. The extra hold cells are the shift-mode repair's, and the
monitor inputs took 42 more second delay cells, which the routed repair adds where the
largest single cell falls short.

Not measured
------------

- The layout tool and the open tool still differ by 1.5 to 1.9 mV on VDD at the
  register files, in the layers where a load's current enters the grid; how each
  program spreads a macro's or a cell's current was not examined.
- ``make hold-correlation`` fails its 1.0 ps tolerance on run 35, with the flow 1.7 to
  1.9 ps pessimistic on the mclk inputs; sign-off's hold is the figure judged.
- The capture-gate enable of core 7 has 25 ps of setup at SS, about half of run 34's;
  the flow's power recovery chose the slower cells on it, and no run kept them fast.
- No whole-die run of the flow's DRC deck was made (sign-off samples windows).
- Runs 31 to 33 were not kept; their figures are those noted when they ran. Run 34 was
  kept until run 35 replaced it.
