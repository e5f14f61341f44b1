Layout runs
===========

Bourne-AVS is laid out flat from the placed database by ``make cts globalroute route eco
finish``, and ``make signoff`` judges the result. The table holds every run of these
stages that decided something. Slack is in picoseconds from the flow's own timing
(``make timing``) on global-route estimates. Run 2 is given after the tree, on placement
estimates, and runs 8 to 15 on the extracted SPEF of the final layout. Setup and TNS are at the
slow corner (SS), hold at the slow and fast (FF) corners. Overflow counts the
global-route edges that are short of tracks after the last repair, and DRC counts the
detailed router's markers. Area is that of the standard cells and macros without fill
and taps.

Runs 1 to 7 ran on changes that were not yet committed, on top of the commit given. The
netlist changed under them twice: run 1 had a synthesis at a droop window of 16 (51,986
cells), runs 2 to 7 the window of 8 (40,689 cells) and run 8 the window of 9 (44,877
cells). Run 10 took a new synthesis of the same RTL that keeps every instantiated clock
gate. The choice of the window is recorded in ``window_and_placement.rst``. Run 10 has
59,963 placed instances (cells and macros, without fill and taps), about 9,700 of them
hold buffers. Run 11 is run 10 with the repair stage ``eco`` between routing and finish.
Runs 12 and 13 cut the hold buffers: the chains are stitched again in leaf order after
the tree, and hold repair takes the kit's delay cells (``hold_buffers.rst``). Run 14, on
run 11's flow, gives the SRAMs clock branches of their own and moves the balance's delay
buffers beside the buffers they delay. Run 15 joins the changes of runs 13 and 14. Run 16
is run 15's routed database with the metal-only ECO of ``make power-eco``, which adds
supply metal over the register files and routes nothing. Runs 17 to 23 are the new
layouts of release 1.2 (``release_1_2.rst``); runs 19 to 21 ran on parts of commit
3e576a4 that were not yet committed, and run 22 on its flow with commit 17f10a9's
settings, whose comments alone differ. Their hold is the worst over both modes at FF
where one figure is given, and run 20's figures are the flow's own. Runs 24 to 30 are the
layouts of release 1.3 (``release_1_3.rst``); runs 26 and 27 stopped in the routed repair,
and their figures are the flow's own where given. Runs 31 to 35 are the layouts of
release 1.4 in its smaller outline (``release_1_4.rst``); runs 31 to 33 ran on changes
that were not yet committed, on top of the commit given, and run 31's hold is at SS and
FF on global-route estimates. For runs 12, 13, 15 and 16 the
slack is sign-off's, at SS and FF over both modes, and the area is sign-off's
standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 9 9 12 10 8 12

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold SS / FF
     - overflow
     - DRC
     - area (um2)
   * - 1
     - c53057b + tree
     - global route
     - +2.2
     - 0
     - +27.8 / +10.9
     - 45
     - not run
     - not recorded
   * - 2
     - c299b16 + tree
     - detailed route
     - -164.6
     - -275,111
     - +11.7 / +1.0
     - 178
     - 0
     - 11,123
   * - 3
     - ee0432e + tree
     - detailed route
     - +13.9
     - 0
     - +26.4 / +4.4
     - 128
     - 0
     - not recorded
   * - 4
     - ee0432e + tree
     - detailed route
     - +9.0
     - 0
     - +24.0 / +10.4
     - 154
     - 0
     - not recorded
   * - 5
     - ee0432e + tree
     - detailed route
     - +12.2
     - 0
     - +25.4 / +11.2
     - 179
     - 0
     - not recorded
   * - 6
     - ee0432e + tree
     - detailed route
     - +10.2
     - 0
     - +25.4 / +10.2
     - 152
     - 0
     - not recorded
   * - 7
     - ee0432e + tree
     - detailed route
     - +23.3
     - 0
     - +25.1 / +10.6
     - 185
     - 0
     - not recorded
   * - 8
     - 26e37aa
     - GDS and views
     - +15.3
     - 0
     - +24.2 / +9.8
     - 71
     - 0
     - 11,806
   * - 9
     - a6101b8
     - GDS and views
     - +14.5
     - 0
     - +20.6 / +8.7
     - 86
     - 0
     - 11,894
   * - 10
     - d889aad
     - GDS and views
     - +14.6
     - 0
     - +24.2 / +7.1
     - 76
     - 0
     - 11,831
   * - 11
     - dababec
     - GDS and views
     - +14.6
     - 0
     - +24.2 / +7.1
     - 76
     - 0
     - 11,831
   * - 12
     - 9f1503d
     - GDS and views
     - +21.7
     - 0
     - +22.7 / +7.1
     - 54
     - 0
     - 8,616 (cells)
   * - 13
     - 0b004fc
     - GDS and views
     - +16.5
     - 0
     - +23.6 / +7.4
     - not recorded
     - 0
     - not recorded
   * - 14
     - 5723c01
     - GDS and views
     - +13.3
     - 0
     - +25.8 / +8.7
     - 57
     - 0
     - 11,836
   * - 15
     - 73ab8c5
     - sign-off
     - +15.2
     - 0
     - +22.4 / +5.1
     - 41
     - 0
     - 8,629 (cells)
   * - 16
     - 89f8261
     - metal-only ECO, sign-off
     - +12.7
     - 0
     - +22.4 / +6.3
     - no routing
     - 0
     - 8,629 (cells)

   * - 17
     - 199275b
     - sign-off (slack)
     - +25.6
     - 0
     - -24.9 / -22.9
     - not recorded
     - 0
     - not recorded
   * - 18
     - 1d1453e
     - sign-off (slack)
     - +22.7
     - 0
     - +7.0 (worst)
     - not recorded
     - 0
     - not recorded
   * - 19
     - 3e576a4 (part)
     - sign-off (slack)
     - +23.6
     - 0
     - +4.3 (worst)
     - not recorded
     - 0
     - not recorded
   * - 20
     - 3e576a4 (part)
     - routed repair
     - +19.2 (flow)
     - 0
     - +11.3 (flow)
     - not recorded
     - 0
     - not recorded
   * - 21
     - 3e576a4 (part)
     - sign-off (slack)
     - +21.7
     - 0
     - -0.1 (worst)
     - not recorded
     - 0
     - not recorded
   * - 22
     - 17f10a9
     - sign-off
     - +27.4
     - 0
     - +3.2 (worst)
     - not recorded
     - 0
     - 8,410 (cells)
   * - 23
     - 0fb73ac (release run)
     - sign-off
     - +27.5
     - 0
     - +1.1 (worst)
     - not recorded
     - 0
     - 8,333 (cells)
   * - 24
     - 627361b
     - sign-off (slack, electrical, clocks)
     - +23.8
     - 0
     - +2.4 (worst)
     - 0
     - 0
     - not recorded
   * - 25
     - 026bf74
     - sign-off (slack, electrical)
     - +24.0
     - 0
     - +4.3 (worst)
     - not recorded
     - not recorded
     - not recorded
   * - 26
     - 4ae93d4
     - routed repair (stopped: slew)
     - +22.5 (flow)
     - 0
     - +4.2 (flow)
     - not recorded
     - not recorded
     - not recorded
   * - 27
     - 068c390
     - routed repair (stopped)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - 28
     - a9afeb5
     - sign-off (slack, electrical)
     - +24.7
     - 0
     - +5.6 (worst)
     - not recorded
     - not recorded
     - not recorded
   * - 29
     - ca494dc
     - sign-off (slack, electrical)
     - +20.6
     - 0
     - +3.9 (worst)
     - not recorded
     - not recorded
     - not recorded
   * - 30
     - be8c0a6
     - sign-off
     - +21.4
     - 0
     - +5.8 (worst)
     - 0
     - 0
     - 8,101 (cells)
   * - 31
     - 341fbf3 + outline
     - global route
     - +10.8
     - 0
     - +7.1 / -4.8
     - 0
     - not run
     - not recorded
   * - 32
     - 341fbf3 + outline, row gap 0.048 um
     - routed repair
     - +28.6 (flow)
     - 0
     - +6.5 (flow)
     - 0
     - 4
     - not recorded
   * - 33
     - 341fbf3 + outline, row gap 0.096 um
     - routed repair (stopped)
     - +26.3 (flow)
     - 0
     - +5.5 (flow)
     - 0
     - 0
     - not recorded
   * - 34
     - c8b49ac
     - sign-off
     - +21.7
     - 0
     - +4.9 (worst)
     - 0
     - 0
     - 8,092 (cells)
   * - 35
     - af5055c
     - sign-off
     - +23.3
     - 0
     - +6.1 (worst)
     - 0
     - 0
     - 8,096 (cells)

The records below give the failing figures, the cause and the change that followed.

- ``clock_tree.rst``: runs 1 to 10 and 14, the mclk trunk, the gates, the balance of the
  regions and the SRAM clock pins.
- ``reset_budget.rst``: run 2, the reset inputs' budget after the tree.
- ``signoff.rst``: the sign-off of runs 8 to 10, with the changes to the supply grid, the
  slew margins and the shift-mode hold.
- ``eco.rst``: run 11, the repair of the routed layout on its extracted parasitics.
- ``hold_buffers.rst``: runs 11 to 13 and 15, the hold buffers by cause.
- ``release.rst``: the release runs, each a layout rebuilt from a clean checkout with its
  sign-off, the project's checks and the hand-off manifest: run 35 (release 1.4), run 30
  (release 1.3, with its repeat on a new machine), run 23 (release 1.2), and run 15 with
  and without the ECO of run 16 (releases 1.1 and 1.0).
- ``capture_gate_setup.rst``: the capture gates' enable setup, 1.4 ps in the clock report
  against +15.2 ps in sign-off on run 15, accounted for and the report fixed.
- ``power_eco.rst``: run 16, where the register files' drop fell, its trials, and the
  metal-only ECO with its sign-off.
- ``census.rst``: run 16's inverters by driver and load, hold buffers by endpoint class
  and standard-cell power by group, before release 1.2.
- ``release_1_2.rst``: runs 17 to 23 of release 1.2, the synthesis trials, the monitor
  inputs' delay cells, the grid trial and the figures against run 16.
- ``hold_correlation.rst``: run 23's hold at FF as the routed repair reads it against
  sign-off's, its cause in the repair's extraction and the fix.
- ``release_1_3.rst``: runs 24 to 30 of release 1.3, the synthesis trials, the clock gates
  of the held registers, the hold margins and padding, and the figures against run 23.
- ``port_proof.rst``: the three units changed in release 1.3 proved equal at their ports
  to their release 1.2 copies, with the planted faults and what the proof leaves out.
- ``release_1_4.rst``: runs 31 to 35 of release 1.4, the outline at 54%, the register
  files' supply stripes, the routed repair's second pass, the shift-mode hold margin,
  the drop in both programs and the figures against run 30.

.. image:: layout.png
   :width: 800

The picture shows run 35, the layout of release 1.4, with its placed cells, the macros
and the clock wires. ``supply_release.png`` and ``supply_eco.png`` show the supply shapes
from M6 up over the register-file bank in runs 15 and 16 (release 1.1).
