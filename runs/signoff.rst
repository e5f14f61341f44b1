Sign-off of the routed layout
=============================

The whole sign-off ran once on run 8 (``signoff run signoff/bourne_avs.toml --out
build/signoff/full -j 8``, 43 minutes). It read the hand-off DEF and GDS and the
synthesized netlist, and ended::

    SIGNOFF FAIL bourne_avs (not signed off): 23 passed; failed: crossings, ir, drc, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold passed in both modes at SS, TT and FF (36 of 36 items), with the worst
hold at 9.9 ps (functional mode, FF). Equivalence with the synthesized netlist and the
RTL, the gate-level bench runs, LVS, routing, placement, the grid's connections and the
power figure passed.

Failing items of run 8
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - item
     - report line
     - cause
   * - ``ir:drop/VSS``, ``ir:drop/VDD``
     - 7.2937 % (at most 3), 51.1 mV at g_hist[5].u_hist.u_ram.u_macro
     - the analysis feeds each register file at one point of its M4 pins, and the core
       grid's single M5 strap over it was up to 2 um away, with one or two cuts
   * - ``drc:rule/V6.S.1-2-3``, ``drc:rule/M7.W.2``
     - 732 and 76 markers at the M6 to M9 via stacks
     - the stack from the M6 straps to M9 left M7 pads 1.58 um wide across M7's direction,
       and the V6 cuts under them too close
   * - ``clocks:slew/*/TT``
     - 86.853 ps (at most 60), 10 of 11791 pins over
     - one droop window entry's ten flops spread over 92 um behind one leaf gate
   * - ``electrical:slew/*/SS``
     - 10 pins over; worst rebuffer7715/A 0.341 ns (at most 0.32)
     - extraction read the slew of one repaired net 7% above the flow's estimate
   * - ``crossings:unlisted/func``
     - 241 crossings with no [[crossing]] entry
     - the configuration lists no crossing yet
   * - ``record:run``
     - runs/signoff.csv has no row for bourne_avs
     - no run has been recorded

Changes for run 9
-----------------

- The grid gets M7 straps (0.544 um wide, 10.8 um pitch) joined to M6 with cuts at a
  0.078 um pitch and to M8 and M9 at 0.114 um, in place of the stack from M6 to M9. The
  SRAMs get their own M5 straps (0.216 um wide, 1.536 um pitch) with no halo, so that the
  row just above the register files keeps its straps.
- A leaf gate whose flops span over 45 um drives them through leaf buffers.
- Repair keeps 15% slew and 10% capacitance margin.

The flow's own drop analysis of the changed grid (VDD at 0.7 V, default activity) went
from 5.7% to 2.7% for VDD and to 2.8% for VSS. A first try with the SRAM straps and the
default halo of 2 um cut the rows above the register files off their straps, and VSS
dropped 26%.

Run 9
-----

The groups timing, layout and decks ran again on run 9 (``--only timing,layout,decks``).
DRC, the clocks' slew and the electrical checks passed, and two items failed::

    FAIL  ir     drop/VDD: 3.2403 % (at most 3), 22.7 mV at g_hist[4].u_hist.u_ram.u_macro
                 drop/VSS: 3.0073 % (at most 3), 21.1 mV at g_hist[1].u_hist.u_ram.u_macro
    FAIL  slack  hold/shift/FF: -0.0004 ns, mclk_rst_n to u_hub.mclk_delay_q[0]$_DFF_P_/D

The drop still sat at the register files, now in the cuts and the M5 and M6 wires
between their feed point and the M7 straps. The hold miss is a path that only the shift
mode times: the reset inputs have no hold check in the functional mode, in which the
flow repairs, and run 8 had passed the same kind of path by 0.2 ps.

Changes for run 10:

- The SRAM grid gets M5 straps 0.312 um wide on either side of the register file's middle,
  and M6 straps at a 2.7 um pitch joined to the M7 straps.
- After the tree, hold is repaired in the shift mode at both corners with a margin of
  5 ps, adding cells only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 8
     - run 9
     - run 10
   * - drop VDD, sign-off (%)
     - 6.33
     - 3.24
     - 2.79
   * - drop VSS, sign-off (%)
     - 7.29
     - 3.01
     - 2.48
   * - drop VDD / VSS, flow's analysis (%)
     - not run
     - 2.69 / 2.76
     - 2.25 / 2.12
   * - DRC markers beyond stock
     - 808
     - 0
     - 0
   * - clock pins over 60 ps at TT
     - 10
     - 0
     - 0
   * - worst hold in shift mode at FF (ps)
     - +0.2
     - -0.4
     - +3.0

Run 10
------

Run 10 took a new synthesis (the synthesis now keeps every instantiated clock gate) and
the configuration's new list of crossings, so the whole sign-off ran again, with
``--record`` (65 minutes; ``runs/signoff.csv`` holds its figures)::

    SIGNOFF FAIL bourne_avs (not signed off): 26 passed; failed: gatesim, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - run 10
   * - setup slack, SS / TT / FF (ps)
     - +20.2 / +157.4 / +231.1
   * - hold slack, SS / TT / FF (ps)
     - +24.9 / +17.7 / +3.0
   * - drop VDD / VSS (%)
     - 2.79 / 2.48
   * - DRC markers beyond stock, router markers
     - 0, 0
   * - clock latency, skew at port registers (ps)
     - 279, 35
   * - clock pin slew at TT (ps)
     - 42.7
   * - placed cells, utilization
     - 59,952, 60.9%
   * - power in the workload (mW)
     - 99.6

Two checks fail, and both stand in ``signoff/pending``:

- ``electrical``: 22 pins at SS read a slew of up to 349 ps against 320 ps. They are the
  loads of one ``INVx1`` that timing repair strung in at global route. A repair of slew and
  capacitance after that repair, tried at global route, found nothing to mend, because the
  global-route estimate of that net stays under the limit with 15% margin. Extraction reads
  it 28% higher. A repair on the extracted wires after detailed routing is not in the flow.
- ``gatesim``: all twelve runs of the bench fail on the final netlist from the first
  random start, with a PMC request word at edge 0 that the model does not expect. The
  synthesized netlist passes the same runs. In run 8 the final netlist passed, on the
  earlier bench and synthesis. The cause was not traced.

Not checked here: the drop analysis with the chip's bumps as sources (the analysis feeds
each net over its M9 pins), and timing at the chip level.

Run 11
------

Both items were then mended: the routed layout gets a repair on its extracted
parasitics (``runs/eco.rst``), and the bench judges the PMC and ring ports only once
the first resets have acted on them, since from a random start the routed netlist
showed a request at the PMC port at edges 0 and 1, before any reset had closed it.
The whole sign-off ran again on run 11 (``signoff run signoff/bourne_avs.toml --out
build/signoff/final2 -j 8 --record``, 65 minutes) and ended::

    SIGNOFF FAIL bourne_avs (not signed off): 27 passed; failed: gatesim; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

All 96 gate-level runs passed (twelve runs on each netlist, from three random starts and
from all ones). The gatesim items failed only with "nothing fails under the pending row
... remove the row" for the twelve rows of the routed netlist, which were then removed.
Slew is at most 0.240 ns at SS, setup +20.2 ps at SS, hold +3.0 ps at FF, drop 2.79%,
no DRC marker beyond stock.

The same layout then passed a whole run from a work tree at commit a538747, with the
locked limits that carry the outline (``--out build/signoff/run12``, 65 minutes), but
without the lock check, since the work tree had no lock beside it::

    SIGNOFF PASS bourne_avs: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

Run 15
------

Run 15 is the layout of the closure work: the chains stitched in leaf order after the
tree, hold repair with the kit's delay cells (``hold_buffers.rst``) and the SRAM clock
branches (``clock_tree.rst``). ``make signoff SIGNOFF_FLAGS=--record`` ran on it from a
work tree at commit 73ab8c5, 48 minutes for sign-off and 6 for the project's checks::

    PASS  slack        36 of 36 items passed, 369 s
    PASS  electrical   13 of 13 items passed, 365 s
    PASS  drc          3 of 3 items passed, 2328 s
    PASS  gatesim      24 of 24 items passed, 2397 s
    PASS  ir           2 of 2 items passed, 2706 s
    PASS  mutants      2 of 2 items passed, 2718 s
    SIGNOFF PASS bourne_avs: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record
    clock_report SS: PASS insertion 303.9 ps (at most 350), skew 32.5 ps (at most 80), ...
    idle_power: PASS idle 3.56% of workload standard-cell power (target: at most 14%)
    slvt_share: PASS 8.1% SLVT of 53059 standard cells (target: at most 32%)
    scan_shift: PASS 4608 bits through 18 chains of 11791 flops, 0 mismatches
    reset_xcheck: PASS 0 unknown control outputs after reset in 3 runs on the RTL and the netlist
    layout_check: PASS bourne_avs.def held to the floorplan and scan targets
    hist_saturation: PASS 192 bin reads, 2^46 - 3 plus samples holds at 2^46 - 1

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 15
   * - setup, worst (SS)
     - +20.2 ps
     - +15.2 ps (``mon_valid[19]`` to the capture gate of core 2)
   * - hold, worst (FF)
     - +3.0 ps
     - +5.1 ps (shift), +11.0 ps (func)
   * - static drop, VDD / VSS
     - 2.79% / 2.48%
     - 2.79% / 2.48% (cells alone 0.96% / 1.24%)
   * - power in the workload (TT)
     - 99.6 mW
     - 98.9 mW
   * - standard-cell area
     - 9,205.9 um2
     - 8,628.5 um2
   * - placed standard cells
     - 59,955
     - 53,059
   * - wire length
     - 542,049 um
     - 524,050 um

The worst setup path is the capture gate's enable, from a ``mon_valid`` input through
the OR of the core's valids (review finding D1). The project's clock report, which times
it with the layout tool on the same SPEF, reads 1.4 ps there, so that margin is the
thinnest of the block. (Corrected later: the clock report picked the input delay's
reference register before it had read the parasitics; fixed, it reads 8.5 ps, and the
rest of the gap to +15.2 ps is sign-off's own extraction and a near tie of two reference
registers. The margin is sign-off's +15.2 ps; see ``runs/capture_gate_setup.rst``.) The lock was not compared in this run; the release run from a
clean checkout compares it.
