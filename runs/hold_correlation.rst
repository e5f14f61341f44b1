Hold correlation of the routed repair (run 23)
==============================================

The routed repair (``make eco``, ``flow/eco.tcl``) pads hold at FF to ``ECO_HOLD_MARGIN`` (5 ps)
on the extracted parasitics of the routed layout. On run 23, the layout of release 1.2, it ended
at +5.23 ps, while sign-off read +1.07 ps at FF on the same layout, at
``u_input.g_core[3].code_q[80]$_DFF_P_/D`` from ``mon_code[368]``. The two readings differed by up
to 7 ps in both directions on paths under 30 ps of slack.

Cause
-----

The repair extracted the layout with the layout tool's own extractor. With the same rules file, it
reads more capacitance per net than the open extractor that sign-off runs. Over the 52,954 nets of
``5_4_eco.odb`` the ratio of the two is:

=====================  ======  ======  ======
figure                 p10     median  p90
=====================  ======  ======  ======
net capacitance        1.072   1.146   1.329
net resistance         0.974   0.982   0.989
=====================  ======  ======  ======

The total is 91.5 pF against 83.6 pF. Most clock nets of the worst path read under 8% over,
and its data nets 14% to 19%. A data net that is too heavy makes the data late, so the repair
read the monitor inputs up to 6.3 ps better than sign-off, and the trace SRAM inputs up to 15.8 ps
better. Where a heavy capture clock branch outweighs it, the check is late, and the repair read up
to 2.8 ps worse than sign-off.

The worst path shows it. The delay cell's net (``net685``) has 3.93 fF of wire in sign-off's
extraction and 4.66 fF in the repair's. The same 1.55 kOhm is read by both:

======================================  =============  ===========
point of the path                       sign-off (ps)  repair (ps)
======================================  =============  ===========
reference register clock (launch)       154.6          155.1
``input685`` (HB2xp67_R), slew / delay  41.3 / 34.6    46.8 / 37.4
data arrival at D                       194.8          198.1
capture clock at CLK                    183.9          183.7
uncertainty, CRPR                       8.0, 0.0       8.0, 0.0
library hold time                       1.9            1.2
slack                                   +1.07          +5.19
======================================  =============  ===========

Both sides apply the same derates (0.95 early, 1.05 late) and use the same FF Liberty for each cell.
Each candidate was tried alone in the repair's own session on ``5_4_eco.odb``. In the table,
"worst 50" means the 50 endpoints with the least slack at sign-off:

===============================================  ==========================================
change to the repair's session                   worst 50, flow minus sign-off
===============================================  ==========================================
none (as the repair ran)                         +0.30 to +4.97 ps, mean +2.13
resistance set on each cut layer                 unchanged; the extraction is byte-identical
``read_spef -corner`` for each corner            unchanged
FF corner alone in the session                   mean +2.40 (another reference register)
sign-off's patched SEQ libraries                 unchanged
older engines of the layout tool's extraction    up to 4.65 ps
``-context_depth 1``                             up to 3.44 ps (capacitance median 1.059)
sign-off's ``FF.spef`` read instead              -0.53 to -0.33 ps, mean -0.41
===============================================  ==========================================

The layout tool's extractor already puts about 17 ohm on every V1 cut, with or without the
platform's RC script. For that reason the cut resistances that sign-off sets before its extraction
change nothing on the flow's side, and the net resistances agree within 2%. A SPEF read without
``-corner`` serves both corners in the layout tool, so reading it for each corner changes nothing. The patched SEQ libraries that sign-off reads differ from the kit's in one line
of each ICG cell (``ICGx1`` to ``ICGx8DC``, all thresholds and corners). The ``when`` condition
``(ENA) + (!ENA * SE)`` of the CLK to GCLK ``combinational_fall`` arc is removed. That arc is the
falling clock edge, which none of the rising-edge registers here is checked against.

Fix
---

The routed repair now writes the layout as DEF and has the open extractor extract it with the
platform's rules (``flow/extract.tcl``, run from ``flow/parasitics.tcl``). It reads the result
before and after the constraints, as before, and again after the new wires. The technology LEF gives
the cut layers no resistance, so the extraction takes the via values of the platform's RC script.
On run 23's ``eco.def`` the SPEF it writes is identical, apart from its date, to sign-off's
``FF.spef``. Each extraction takes 35 to 50 s. The finish stage copies this SPEF (``eco/eco.spef``) into the hand-off
in place of the layout tool's own, so the block's timing views, the clock report and the other
project checks read the parasitics that sign-off reads.

``make hold-correlation`` times a routed database as the repair reads it and compares the result
with a sign-off ``hold.rpt``. It also reads the ``sta.tsv`` beside the report, which holds every
endpoint. It fails with a ``FAIL`` line when a report is missing or unreadable, or when one of the
50 worst endpoints at sign-off differs by more than 1 ps.
``HOLD_CORRELATION_EXTRACTION=layout`` gives the old reading.

Figures on run 23
-----------------

``5_4_eco.odb`` was timed, and nothing was routed again. The endpoints are at FF in the functional
mode, and the slack is in ps:

==================================================  ========  ========  =========  ========  =========
endpoint                                            sign-off  before    before     after     after
                                                              (flow)    minus      (flow)    minus
==================================================  ========  ========  =========  ========  =========
``u_input.g_core[3].code_q[80]`` (sign-off worst)   1.07      5.19      +4.12      0.56      -0.51
``u_input.g_core[4].code_q[90]``                    1.74      4.70      +2.97      1.39      -0.35
``u_input.g_core[4].code_q[83]``                    2.18      7.15      +4.97      1.82      -0.37
``u_input.g_core[4].code_q[87]``                    21.65     27.93     +6.27      21.26     -0.40
``u_input.g_core[6].code_q[6]``                     23.63     20.56     -3.07      23.13     -0.50
``u_trace.u_ram_even.u_macro/wd_in[15]``            93.42     109.19    +15.77     93.36     -0.05
``u_trace.u_ram_even.u_macro/wd_in[13]``            65.58     77.50     +11.92     65.56     -0.02
``g_hist[4].u_hist.u_ram.u_macro/wdata_in[43]``     43.56     28.08     -15.47     26.01     -17.55
``u_core_min.core_slack[56]``                       77.79     61.71     -16.07     60.29     -17.50
``thr_level[10]`` (output)                          105.56    76.53     -29.03     76.14     -29.42
==================================================  ========  ========  =========  ========  =========

======================================================  ===================  ===================
figure                                                  before               after
======================================================  ===================  ===================
worst hold at FF, flow                                  +4.54 ps             +0.56 ps
worst 50 at sign-off, flow minus sign-off               +0.30 to +4.97 ps    -0.53 to -0.33 ps
768 monitor-input endpoints, flow minus sign-off        -3.07 to +6.27 ps    -0.59 to -0.33 ps
endpoints under 25 ps at sign-off, flow minus sign-off  -3.07 to +7.05 ps    -0.59 to +0.09 ps
endpoints under 5 ps (sign-off: 36)                     4                    42, all 36 among them
======================================================  ===================  ===================

On the routed layout before the repair (``5_route.odb``), the old session finds 21 endpoints under
5 ps, 19 of them monitor inputs. The fixed session finds 63, 54 of them monitor inputs, and
all 21 are among them. The worst endpoint reads -5.63 ps instead of -3.06 ps. The old repair
therefore left out 42 endpoints that the fixed session finds short, and every endpoint that it
padded is also on the new list. ``make hold-correlation`` on ``5_4_eco.odb`` reads, with the
layout tool's own extraction (``HOLD_CORRELATION_EXTRACTION=layout``)::

    hold_correlation: sign-off worst u_input.g_core[3].code_q[80]$_DFF_P_/D 1.07 ps, flow 5.19 ps; flow worst u_input.g_core[0].code_q[26]$_DFF_P_/D 4.54 ps
    hold_correlation: 768 monitor-input endpoints, flow minus sign-off from -3.07 to 6.27 ps, mean 1.16 ps
    hold_correlation: FAIL worst 50 at sign-off, largest difference 4.97 ps at u_input.g_core[4].code_q[83]$_DFF_P_/D (tolerance 1.0 ps), mean 2.13 ps; table build/scripts/hold_correlation/layout/table.tsv

and with the fixed session::

    hold_correlation: sign-off worst u_input.g_core[3].code_q[80]$_DFF_P_/D 1.07 ps, flow 0.56 ps; flow worst u_input.g_core[3].code_q[80]$_DFF_P_/D 0.56 ps
    hold_correlation: 768 monitor-input endpoints, flow minus sign-off from -0.59 to -0.33 ps, mean -0.45 ps
    hold_correlation: ok worst 50 at sign-off, largest difference -0.53 ps at u_input.g_core[7].code_q[14]$_DFF_P_/D (tolerance 1.0 ps), mean -0.41 ps; table build/scripts/hold_correlation/open/table.tsv

Given a report that it cannot read, it fails::

    hold_correlation: FAIL no hold paths could be read from build/explore/bad/hold.rpt

Below 25 ps of sign-off slack, the flow now reads at most 0.09 ps above sign-off. The repair's 5 ps
margin therefore leaves at least 4.9 ps at sign-off, and ``ECO_HOLD_MARGIN`` stays at 5 ps.

What remains
------------

Two gaps remain, and both leave the flow pessimistic. Neither reaches the endpoints that the repair
pads:

- Output ports read up to 29.6 ps below sign-off. The 21 outputs timed against mclk read 29 to 30 ps
  below, and the others 0 to 18 ps. For ``thr_level[10]`` the flow's required time is built on the
  reference register's late clock arrival (186.5 ps at FF). Sign-off's slack fits its early arrival
  (154.6 ps). The least hold at an output at sign-off is 60.3 ps.
- 1,259 register and SRAM endpoints differ by more than 1 ps, down to -17.7 ps at
  ``g_hist[4].u_hist.written_q[43]``. Among them are the histogram SRAM inputs and ``u_core_min``
  registers of the table above. All of them have at least 27.6 ps at sign-off and 24.8 ps in the
  flow. With sign-off's SPEF and the FF corner alone, the gap stays, so it lies in the timers
  themselves. Sign-off reports no full path for these endpoints, so the arc at fault was not found.

Loading both corners in one session moves endpoints by -0.3 to +1.8 ps against the FF corner alone,
all above 50 ps of slack. In that session the layout tool warns that it passes over the A-to-Y arcs of
the RVT ``XOR2`` and ``XNOR2`` cells of the fast library.

Not checked
-----------

The repair was not run again, so sign-off's hold on a layout repaired by the fixed stage is not
known. The fixed stage's first part (extraction, constraints and electrical check) was run on
``5_route.odb``. It read 2 slew misses, as before, and a worst hold of -5.63 ps. The finish stage
with the new hand-off SPEF was not run, and the block's timing views and the project checks were
not rebuilt on it. The hold buffers that the old repair inserted were not judged one by one against
sign-off. The shift mode and the slow corner were not compared.
