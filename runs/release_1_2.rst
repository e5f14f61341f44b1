Release 1.2: area and power recovery, runs 17 to 22
====================================================

Release 1.2 is a new layout of Bourne-AVS at the outline, pins and function of release
1.1. It acts where the census of run 16 (``census.rst``) put the cells and the power: the
hold loops of enabled registers, the monitor inputs' hold buffers and the clock pins of
registers that are clocked every cycle and seldom written. It also builds the register
files' feed into the power grid instead of adding it by an ECO. Runs 17 to 23 each went
through synthesis and layout and were signed off for slack and electrical rules at least.
Run 22 had the full sign-off, with ``--record``; run 23 is the release layout, which the
release run rebuilt from a clean checkout (``release.rst``).

Synthesis and RTL
-----------------

The census found 4,632 of the synthesized netlist's 8,305 inverters behind a register
QN, 3,725 of them in the hold loop of an enabled register: QN, an INVx1, then an AO32x1
with two inputs tied (``q' = a & q | b & d``) into D. Synthesis costs the mapped cells
without the polarity inverters that it adds afterwards, and the inverting twin of AO32
is an ``xp`` cell that the platform bars, so the loop keeps its inverter whichever
polarity the register stores. Three attempts were made at the synthesized-cell target.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - attempt
     - cells
     - worst slack (synthesis, ps)
     - outcome
   * - release 1.1
     - 44,877
     - -70.4
     -
   * - synthesis free to store the complement (no ``-same_polarity``)
     - 44,877
     - -70.4
     - identical netlist
   * - the same with the register policy ``free``
     - 44,633
     - -221.7
     - not kept, registers no longer pair
   * - synthesis clock gating of enables (``ICGx1``, 4 bits and up)
     - 43,936
     - -70.2
     - 221 gates for 1,099 bits, not kept
   * - slack, core and cluster minima load at every open edge, window entries
       store the complement
     - 43,589
     - -78.4
     - kept
   * - and a clock gate for each monitor's pair of threshold words
     - 42,137
     - -134.7
     - kept (the worst path is the reset input through the scan-mode bypass,
       which case analysis switches off in the layout)
   * - and the reset synchronizers kept whole (run 23)
     - 42,007
     - -47.3
     - kept, see Reset crossings

The slack register and the core and cluster minima are read only behind their valid
bits, so they need no hold and load at every open edge of their region. The droop
window entries load from the slack register, whose flop gives QN only, and their one
reader takes them inverted, so they store the complement (``entry_q_n``). The 1,024
threshold flops were clocked every cycle by the reduction region and written only by a
calibration pass: they move to the calibration region's clock and get a clock gate for
each monitor's pair of words (``u_thresh.g_word[m].u_word_gate``), which clears or
writes the pair. On the RTL the bench passes 17 of 17 items, coverage is 99.8% of
lines and 99.1% of branches, and the mutants are caught 29 of 30 and 20 of 20. The
survivor inverts one bit of one window entry's read
(``g_droop[7]...g_window[5].g_entry[1].entry_q_n[4]``), which the locked bench does not
see.

Monitor inputs
--------------

The monitor inputs' minimum input delay is 0% of the period from the mean clock arrival,
which the constraints take as the clock pin of the register nearest that mean. Sign-off's
timer gives that reference path no reconvergence credit against the capture flop's (0.00
shown, though both pass the same root buffer), and it carries the early derate while the
capture path carries the late one. On run 16 at FF, for ``mon_code[0]``: mean arrival
171.5 ps, reference register 156.9 ps (early), capture flop 183.2 ps (late), hold
uncertainty 8 ps and hold time 6.1 ps, so the input needs about 40 ps from pin to D.

Run 17 held the repairs off the monitor inputs' nets (``HOLD_HELD_BACK='mon_*'``), with
its port buffers mostly HB2xp67 (33 ps at FF). Sign-off then read, at FF, 369 of the
inputs short of hold, by up to 22.9 ps and 7.3 ps on average, against the 1,523 hold
buffers that the repairs had put there in run 16. Setup at SS rose to +25.6 ps, since no
delay sat in front of the capture-gate enables.

.. code-block:: text

   run 17, --only slack
   fail hold/func/FF: -0.022864 ns (at least 0), mon_code[124] to u_input.g_core[1].code_q[28]$_DFF_P_/D;
        369 of 24809 endpoints miss, by 2.69 ns in all
   figures: period_ns=0.943 setup_slack_ns=0.02557 hold_slack_ns=-0.024946

Each input therefore gets one delay cell sized to its need (``flow/port_delay.tcl``).
After the clock tree, the port buffer of an input that feeds only capture flops becomes
the smallest of HB2xp67, HB3xp67 and HB4xp67 that meets hold with 10 ps and keeps setup.
A valid input, whose port buffer also drives its core's capture-gate enable, keeps a
fast port buffer and gets its cell in front of the capture flop. The cells and their nets
are held against the repairs until routing. On the routed layout, with extracted
parasitics, each cell is sized again, or gets one more cell in front of its flop, where
it falls short of 5 ps. The constraint itself is unchanged (see the design
specification, Constraints).

The runs that decided this:

- Run 18 sized the port buffers but left them to the repairs: the setup repair sized them
  back for area and the hold repair put 1,382 buffers on the input paths.
- Run 19 held the sized cells: 1,161 buffers still went on the input nets, because the
  estimates before routing read these paths below their extracted hold.
- Run 20 held the nets to the routed repair, whose ``repair_timing`` chained 1,288
  buffers for 382 endpoints.
- Run 21 let the routed stage size the cells itself and insert a second one where
  needed. Sign-off missed one input by 0.085 ps at FF with a routed margin of 3 ps.
- Run 22 keeps 5 ps after routing, and the repairs before routing fix only hold that they
  see missed: sign-off's slack passes, with 832 sized port buffers and 445 second cells on
  the monitor inputs, and no hold buffer there.
- Run 23 releases the cells and nets for the routed slew repair, after an HB4xp67 on a
  long route broke the slew limit by 8 ps, and sizes them again afterwards: 832 sized
  port buffers (392 HB4xp67, 205 HB3xp67, 235 HB2xp67) and 10 second cells. One hold
  buffer went in front of a valid input's port buffer, on the port net, which the flow
  holds only for the inputs whose port buffer feeds flops alone.

The routed repair also reads the parasitics before the constraints now, so that the
budgets' reference register is picked from the routed clock; it had been picked from
the unrouted one.

Reset crossings
---------------

Run 22's full sign-off failed ``crossings``: synthesis had merged the scan-mode bypass
of the mclk reset synchronizer into the logic behind it, and the check traced
``mclk_rst_n`` into 360 functional registers and failed the reset item on those that
feed more than one flop, such as ``g_droop[0].u_droop.droop_q``. In run 23 the seven reset
synchronizers keep their borders in synthesis, the bypass stays a cell that case
analysis shuts, and the crossing entry for the bypass names only the registers that
remain reachable (the three delay lines and the PMC interface's registers, no longer
the ring's). Run 22's sign-off also failed the synthesized-cell goal (42,126).

.. code-block:: text

   run 22, full sign-off with --record
   FAIL  crossings    5 of 6 items passed
   FAIL  goals        7 of 8 items passed
           fail synth_cells: 42126 (at most 40000)
   SIGNOFF FAIL bourne_avs (not signed off): 26 passed; failed: crossings, goals

Power grid
----------

The ECO of release 1.1 added 2.0 um M8 straps over the register-file bank. Release 1.2
builds M8 as 2.0 um straps on a 6 um pitch over the whole core, in place of 1.6 um on
16 um, since M8 carries no signals. ``make grid-trial`` drew run 15's layout again with
this grid and read its drop with the open tool at run 16's sign-off power: 0.79% on VDD
and 1.16% on VSS, the register files at 0.84% at most, against 2.79% and 2.48% with the
release 1.0 grid. A macro grid with more M7 straps over each register file changed
nothing in that trial and is not used.

Clock tree
----------

The threshold word gates are leaf gates like the droop window entries. Each region with
leaf gates now gets a root of its own for its flops without one, which the balance delays
to meet the flops behind the leaf gates, as the droop region's was. The calibration
region holds 64 word gates and 505 flops without one.

Pins
----

The LEF of run 23 was compared with that of run 16, pin by pin: its 1,004 pins, the
supply pins on M9 among them, and its size (199.26 by 100.71 um) are the same.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - run 16 (release 1.1)
     - run 23 (release 1.2)
     - source
   * - synthesized cells
     - 44,866
     - 41,996
     - sign-off ``synth_cells``
   * - inverters after synthesis, of them behind a register QN
     - 8,305, 4,632
     - 7,265, 3,637
     - ``make census``
   * - registers
     - 11,791
     - 11,791
     - synthesis
   * - placed standard cells
     - 53,059
     - 48,687
     - layout
   * - hold buffers, of them on the monitor inputs
     - 2,332, 1,523
     - 1,189, 1
     - ``make hold-census``
   * - monitor-input delay cells: port buffers sized, second cells
     - none, none
     - 832, 10
     - layout
   * - clock gates, clock tree and balance buffers
     - 590, 538
     - 654, 630
     - ``make census``
   * - standard-cell area (um2)
     - 8,629
     - 8,333
     - sign-off
   * - block power in the workload (mW)
     - 98.9
     - 96.8
     - sign-off
   * - standard-cell power in the workload at TT (mW)
     - 26.413
     - 24.237
     - ``make idle-power``
   * - clock network: gates, tree, register clock pins (mW)
     - 15.295: 0.881, 6.627, 7.788
     - 13.579: 0.891, 6.260, 6.427
     - ``make census``
   * - registers less their clock pins, polarity inverters, hold buffers, other (mW)
     - 3.559, 1.205, 0.205, 6.148
     - 3.531, 0.880, 0.126, 6.121
     - ``make census``
   * - idle over workload, standard cells
     - 3.56%
     - 3.65%
     - ``make idle-power``
   * - setup at SS, hold at FF (ps)
     - +12.7, +6.3
     - +27.5, +1.1
     - sign-off
   * - static drop, worst rail
     - 1.31% (after the ECO)
     - 1.39%
     - sign-off
   * - mclk insertion and skew at SS, TT, FF (ps)
     - 303.9/32.2, 230.4/29.6, 188.2/26.2
     - 308.5/42.7, 233.2/32.9, 191.6/30.4
     - ``make clock-report``
   * - regional gate arrival at SS (ps)
     - 57.4
     - 57.8
     - ``make clock-report``
   * - capture-gate enable setup at SS, clock report (ps)
     - 10.8
     - 44.9
     - ``make clock-report``
   * - SLVT share
     - 8.1%
     - 8.4%
     - ``make slvt-share``

Not measured
------------

- The flow's DRC deck was not run on the whole die; sign-off's deck samples its windows.
- No proof at the ports between the 1.1 and 1.2 RTL was made, because their registers
  no longer pair; the locked bench, coverage and mutants stand in.
- The delay cells are judged by the layout tool, whose hold on these short paths read up
  to about 7 ps below sign-off's on the same SPEF (run 17: 458 endpoints short against
  sign-off's 369), and above it on one path of run 21.
