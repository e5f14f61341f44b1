Capture gate enable setup
=========================

The eight capture gates of the input region take their enable from the OR of a core's
monitor valids, which arrive half a period after the mean clock arrival at the
registers. For run 15 at SS the project's clock report gave the worst of these enables
1.4 ps of setup slack, while the release sign-off run of run 15 gave +15.2 ps for the
same endpoint (``u_input.g_core[2].u_capture_gate.u_icg/ENA``) from the same start point
(``mon_valid[19]``). The 13.8 ps between them is accounted for below. The clock report
was wrong, and it has been fixed.

The two paths
-------------

Both reports are the full clock-expanded path at SS on the layout of run 15. The clock
report's is from a session set up as ``scripts/clock_report.tcl`` sets it up (libraries,
database, constraints, propagated clocks, then the hand-off SPEF). Sign-off's is the
second mclk path of its setup report for the functional mode at SS. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - point of the path
     - clock report
     - sign-off
   * - reference register of the input delay
     - ``g_droop[7].u_droop.g_window[1].g_entry[1].entry_q[0]``
     - ``u_slack.slack[387]``
   * - late clock arrival at the reference register
     - 312.4
     - 301.2
   * - input external delay
     - 471.5 (783.9)
     - 471.5 (772.7)
   * - port to enable, four cells
     - 224.7
     - 222.6
   * - data arrival time
     - 1008.7
     - 995.3
   * - capture clock at the gate's CLK
     - 1088.6
     - 1088.8
   * - clock uncertainty
     - -28.3
     - -28.3
   * - clock reconvergence pessimism
     - 0.0
     - 0.0
   * - library setup time (ENA to CLK)
     - -50.2
     - -50.1
   * - slack
     - 1.4
     - 15.2

The lines that differ, from the clock report's session::

       65.3853  7.9941  312.4446 ^ g_droop[7].u_droop.g_window[1].g_entry[1].entry_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              471.5000  783.9446 v input external delay
       17.6952  0.0392 1008.6680 v u_input.g_core[2].u_capture_gate.u_icg/ENA (ICGx4_ASAP7_75t_R)
       39.2583  7.5604 1088.5640 ^ u_input.g_core[2].u_capture_gate.u_icg/CLK (ICGx4_ASAP7_75t_R)
              -50.2496 1010.0244   library setup time
                          1.3564   slack (MET)

and from sign-off (ns)::

       0.0324  0.0019  0.3012 ^ u_slack.slack[387]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
               0.4715  0.7727 v input external delay
       0.0174  0.0000  0.9953 v u_input.g_core[2].u_capture_gate.u_icg/ENA (ICGx4_ASAP7_75t_R)
       0.0415  0.0084  1.0888 ^ u_input.g_core[2].u_capture_gate.u_icg/CLK (ICGx4_ASAP7_75t_R)
              -0.0501  1.0105   library setup time
                       0.0152   slack (MET)

Both time the gate's own Liberty setup arc of ENA against CLK, not an inferred clock
gating check. Both read the same constraints, so the derates (0.95 and 1.05 on cells and
nets), the uncertainty (3% of the period) and the input delay (half the period) are the
same. Reconvergence pessimism is zero in both, because the launch is a port.

Where the 13.8 ps comes from
----------------------------

Each step below changes one thing in the layout tool's session and is timed again, so
the steps add up. The last session, with sign-off's parasitics and its reference
register, reads 15.14 ps, and sign-off's own timer reads 15.20 ps.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - cause
     - change (ps)
     - slack after (ps)
   * - clock report as run on run 15
     -
     - 1.36
   * - reference register chosen before the parasitics were loaded
     - +7.10
     - 8.45
   * - parasitics: sign-off's own extraction against the hand-off SPEF
     - +3.91
     - 12.36
   * - reference register: a near tie at the mean, picked differently
     - +2.78
     - 15.14
   * - timer: sign-off's against the layout tool's
     - +0.06
     - 15.20
   * - check arc, derate, uncertainty, reconvergence pessimism, start point
     - 0
     -
   * - total
     - +13.84
     -

The constraints take the monitor ports' input delay from ``at_mean_arrival mclk``,
which picks the register whose clock arrival, midway between early and late, is nearest
the mean of all registers, and the path then starts at that register's late arrival.
The clock report read the constraints first and the SPEF afterwards, so the pick was
made on arrivals without any wire. On the SPEF the register it chose sits at 286.5 ps,
7.6 ps after the mean of 278.9 ps, and its late arrival starts the monitor paths 7.1 ps
later than that of the register picked with the wires loaded. Sign-off loads its parasitics before the constraints and again after them.

The parasitics differ because sign-off extracts the layout afresh and does not read the
hand-off SPEF. Its extraction gives the port-to-enable path 2.15 ps less, the capture
clock 0.31 ps more and the setup time 0.20 ps less, and it moves the reference
register's late arrival 1.25 ps earlier (1.77 ps for the same register, less 0.52 ps
because the pick moves to another droop flop near the mean).

With the parasitics loaded first, the layout tool picks
``g_droop[2].u_droop.g_window[0].g_entry[8].entry_q[8]`` (0.001 ps off the mean in its
own timing) and sign-off picks ``u_slack.slack[387]`` (0.001 ps off in sign-off's, against
0.075 ps for the droop flop). The two timers differ by about 0.07 ps at these pins, which
is enough to swap the pick. The droop flop sits behind two clock gates, so its early and
late arrivals lie 5.7 ps further apart, and half of that moves the input delay. Neither
pick is wrong under the constraints. The figure simply carries about 3 ps of this
sensitivity.

Fix
---

``scripts/clock_report.tcl`` now loads the parasitics (SPEF, extraction or placement
estimate, as before) ahead of the constraints, and loads them again after the
constraints so that the output loads set there are timed. The enables of the regional
and window entry gates start at registers, so their figures do not change. The capture
gates' figures move toward sign-off's at SS. At TT and FF the setup figures move by less
than 2 ps, and every corrected figure there lies within 3 ps of sign-off's.

.. list-table:: capture gate enable slack, worst of the eight, in ps
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - corner
     - setup before
     - setup after
     - setup sign-off
     - hold before
     - hold after
     - hold sign-off
   * - SS
     - 1.4
     - 8.5
     - 15.2
     - 154.0
     - 145.9
     - 147.5
   * - TT
     - 150.9
     - 149.1
     - 152.1
     - 94.0
     - 98.8
     - 98.1
   * - FF
     - 223.6
     - 223.9
     - 225.7
     - 70.3
     - 71.0
     - 70.3

The enable slack lines of the corrected clock report on the layout of run 15::

    SS  enable slack regional gates        6 gates: setup   155.3 (u_hub.u_gate_input.u_icg), hold   345.6 (u_hub.u_gate_hist.u_icg)
    SS  enable slack capture gates         8 gates: setup     8.5 (u_input.g_core[2].u_capture_gate.u_icg), hold   145.9 (u_input.g_core[1].u_capture_gate.u_icg)
    SS  enable slack window entry gates  576 gates: setup   266.6 (g_droop[6].u_droop.g_window[4].g_entry[1].u_entry_gate.u_icg), hold   143.9 (g_droop[0].u_droop.g_window[3].g_entry[1].u_entry_gate.u_icg)
    TT  enable slack regional gates        6 gates: setup   391.2 (u_hub.u_gate_input.u_icg), hold   240.9 (u_hub.u_gate_hist.u_icg)
    TT  enable slack capture gates         8 gates: setup   149.1 (u_input.g_core[2].u_capture_gate.u_icg), hold    98.8 (u_input.g_core[1].u_capture_gate.u_icg)
    TT  enable slack window entry gates  576 gates: setup   489.0 (g_droop[6].u_droop.g_window[4].g_entry[1].u_entry_gate.u_icg), hold    95.3 (g_droop[0].u_droop.g_window[3].g_entry[1].u_entry_gate.u_icg)
    FF  enable slack regional gates        6 gates: setup   526.7 (u_hub.u_gate_input.u_icg), hold   181.5 (u_hub.u_gate_hist.u_icg)
    FF  enable slack capture gates         8 gates: setup   223.9 (u_input.g_core[2].u_capture_gate.u_icg), hold    71.0 (u_input.g_core[1].u_capture_gate.u_icg)
    FF  enable slack window entry gates  576 gates: setup   610.4 (g_droop[6].u_droop.g_window[4].g_entry[1].u_entry_gate.u_icg), hold    64.1 (g_droop[0].u_droop.g_window[3].g_entry[1].u_entry_gate.u_icg)

The latency, skew, gate arrival and gated share lines are the same as before at all
three corners, and the report passes at each.

Thinnest margin
---------------

The block's thinnest margin is the capture gates' enable setup at SS, +15.2 ps in the
release sign-off run of run 15 (``mon_valid[19]`` to the capture gate of core 2). That is
the figure the README should give. The 1.4 ps of the earlier clock report is withdrawn.
On the hand-off SPEF the corrected clock report reads 8.5 ps for the same path, of which
3.9 ps comes from the other extraction and 2.8 ps from the reference register's tie.

What was run
------------

- ``make clock-report`` on the layout and hand-off SPEF of run 15, before and after the
  fix, with the outputs written outside the release tree and the layout tool held to
  four threads.
- Sessions of the layout tool at SS on the same layout, each reporting the path with
  ``report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins}``:
  the clock report's order, the parasitics first, sign-off's SPEF, sign-off's Liberty
  copies, on-chip variation set explicitly, and the reference register fixed to
  ``u_slack.slack[387]`` in a scratch copy of the functional constraints.
- Read from the release sign-off run of run 15: the timing script and log of the
  functional mode at SS, its setup report, the constraints as sign-off holds them, and
  the per-endpoint slacks and clock arrivals at SS, TT and FF.

Sign-off's Liberty copies drop the ``when`` conditions of the sequential cells' arcs. This
changed nothing on this path. Sign-off also turns on inferred clock gating checks, which
the layout tool lacks, so that part was not reproduced. It does not touch this path,
whose check is the gate's own setup arc. ``flow/timing_report.tcl``,
``scripts/hold_slacks.tcl`` and ``scripts/idle_power.tcl`` also read the constraints
before the parasitics. They were not changed or rerun here.
