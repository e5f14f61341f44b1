mclk tree
=========

The mclk trunk is built by ``flow/clock_trunk.tcl`` before the tree builder runs. A
``BUFx24_ASAP7_75t_L`` beside the mclk pin drives the trunk, with double width and
spacing, to the six regional gates at the hub. Beside the gates stand the root buffers of
the ungated branch, of the capture branch (the eight capture gates) and of the droop
flops that have no leaf gate. The tree builder makes the trees below the six gate outputs
and these roots only. ``flow/clock_balance.tcl`` then balances the roots against each
other with delay buffers in front of their root buffers. Figures are
late arrivals at SS with the constraints' 5% derate.

First trees
-----------

With the regional gates as ``ICGx1`` and every gate output listed for the tree builder,
the droop flops behind the leaf gates came 225 ps after the input region's flops::

    475.22 source latency g_droop[1].u_droop.g_window[5].g_entry[8].entry_q[3]$_DFF_P_/CLK ^
   -246.65 target latency u_input.pos[156]$_DFF_P_/CLK ^

The builder had given each leaf gate a tree of three levels for its ten flops, and an
``ICGx1`` without that tree took 170 ps at SS, because the ten flops of a window entry
lie up to 22 um apart. The capture gates sat at the leaf time of the ungated branch, so
their flops came 170 ps after it. The builder balanced neither the gates' delay nor the
listed trees against each other, and its wait for hold (CTS-0957) added up to 65 ps.

The changes: every gate is sized to ``ICGx4_ASAP7_75t_R``; the leaf gates drive their
ten flops directly and are not listed; each capture gate drives one level of leaf
buffers, 28 flops each, placed by script; the tree builder gets ``-no_tree_balance`` and
the LVT buffers; the roots are balanced by script.

Run 1, on an earlier netlist at a window of 16 (51,986 cells), then gave 375 ps of insertion and 96 ps of
spread, with the leaf gates of the droop windows earliest and their flops latest. Its
droop root had an extra buffer in front of the leaf-gate tree, which run 2 removed: the
buffer of the other droop flops hangs on the trunk while the builder works and moves
behind the droop gate afterwards.

SRAM clock pins
---------------

In run 3 the builder clocked the SRAMs 45 to 55 ps ahead of their region::

    region      sinks   gate_ps    min_ps   mean_ps    max_ps spread_ps
    cal           506      52.1     251.4     304.8     307.6      56.1
    hist          541      52.3     255.5     297.1     300.8      45.3

Run 4 kept the SRAM clock pins out of the trees and hung them on the nearest leaf nets
afterwards. A pin of these macros loads 25 fF, as much as 40 flops, and the histogram
SRAMs then came 90 ps late (max 391.9 ps). Run 5 gives each SRAM clock pin a
``BUFx12f`` of its own beside it, fed from the net above the nearest leaf buffer of its
region, which brought them within 17 to 30 ps of their region's mean.

Balance on routes
-----------------

Up to run 6 the roots were balanced on placement estimates. Those made the droop
leaf-gate tree 26 ps slower than the global routes did, so the other roots, padded to it,
ended up to 25 ps later than the droop flops at global route. From run 7 every round of
the balance runs on a fresh global route of the legalized placement. In run 7 the target
stayed at the first round's figure, while the droop root moved 9 ps as the other roots
took their buffers, and the spread was 98.9 ps. From run 8 the root that is latest at
the start takes no delay, and its mean of each round is the target. ``set_wire_rc -clock`` made
no difference here, because the layout tool prices clock trunks by their routing layers
(EST-0326).

Leaf gates with spread flops
----------------------------

Sign-off of run 8 read an 87 ps edge at TT on the ten flops of one leaf gate, against the
limit of 60 ps::

    slew/func/TT fail 86.853 ps (at most 60),
      g_droop[4].u_droop.g_window[1].g_entry[1].entry_q[6]$_DFF_P_/CLK; 10 of 11791 pins over

Those ten flops lay 92 um apart. From run 9 a leaf gate whose flops span more than 45 um
drives them through leaf buffers of five flops each, as the capture gates do with 28;
14 of the 576 leaf gates qualify.

Run 9
-----

The final layout (6_final, extracted SPEF, derated late arrivals) gives at SS:

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 14 14 14

   * - region
     - sinks
     - gate (ps)
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread (ps)
   * - input
     - 384
     - 60.8
     - 306.9
     - 309.7
     - 312.4
     - 5.5
   * - reduction
     - 2027
     - 61.1
     - 309.2
     - 312.1
     - 314.6
     - 5.4
   * - droop
     - 7568
     - 61.1
     - 223.6
     - 304.1
     - 319.9
     - 96.3
   * - histogram
     - 541
     - 61.3
     - 293.3
     - 304.1
     - 329.5
     - 36.2
   * - trace
     - 94
     - 61.3
     - 301.1
     - 305.4
     - 312.6
     - 11.5
   * - calibration
     - 506
     - 60.8
     - 313.4
     - 316.6
     - 331.3
     - 17.9
   * - capture
     - 896
     - 188.8
     - 292.6
     - 306.3
     - 319.8
     - 27.2
   * - ungated
     - 211
     - 
     - 303.0
     - 305.9
     - 310.4
     - 7.5
   * - all sinks
     - 12227
     - 
     - 223.6
     - 306.3
     - 331.3
     - 107.7
   * - flops and SRAMs
     - 11651
     - 
     - 292.6
     - 308.7
     - 331.3
     - 38.7

The sinks of a region are its flops, its SRAM clock pins and its leaf gates. The capture
row counts the capture gates and their flops, and its gate column gives the capture
gates' arrival. Insertion (331.3 ps) and gate arrival (61.3 ps) meet their limits of 350
and 110 ps. The spread over all sinks, 107.7 ps, misses the limit of 80 ps only through
the 576 leaf gates of the droop windows: each sees its edge about 50 ps before its ten
flops, and their tree spreads them over another 25 to 30 ps. Over the flops and SRAM
clock pins alone the spread is 38.7 ps. At FF the spread over all sinks is 58.9 ps and
over the flops and SRAMs 28.6 ps.

Run 10
------

The project's clock report (``make clock-report``, nominal delays without the derate)
reads on run 10:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - insertion (ps)
     - spread over sinks (ps)
     - gate arrival (ps)
     - leaf gates (ps)
   * - SS
     - 326.1
     - 52.9
     - 57.6 to 57.8
     - 211.5 to 252.3
   * - TT
     - 244.4
     - 42.3
     - 
     - 
   * - FF
     - 199.1
     - 36.1
     - 
     - 

There the sinks are the flops and SRAM clock pins, and the leaf gates are listed apart.
Of the mclk flops, 90.5% sit behind a regional gate. The latest sinks are the register
files' clock pins (326 ps against their region's mean of 292 ps, where run 9 had 314 ps),
so the spread grew from 36.9 ps in run 9 to 52.9 ps. The cause was not traced before the
sign-off run.

Open: the leaf gates of the droop windows. Their flops would need to lie closer to their
gate, or the gates' tree to be tighter than the 24 ps that the builder reached even when
asked for 5 ps (``-max_skew``, tried on the placement of run 7: latency rose by 30 ps and
the skew stayed).

Run 14: SRAM clock pins
-----------------------

In run 11 the latest sinks were the clock pins of the histogram register files, up to
34.5 ps after the mean of their region at SS::

    histogram                   541    281.4    291.6    326.1    44.8     57.8  -
    all sinks                 11651    273.3    289.9    326.1    52.9        -  -

Each SRAM clock pin had a ``BUFx12f`` of its own, hung on the net above the nearest leaf
buffer of its region. For 14 of the 16 register file pins that was the same net, driven
by one ``BUFx12f`` at (40.0, 25.9) um that the tree builder had given four leaf
buffers. The new loads brought its wire to 80 um and its slew to 68 ps, so its loads saw
the edge at 269 to 279 ps against 253 to 256 ps on the other branches of the
histogram tree. That also made the flops behind its four leaf buffers the latest of the
region. From there an SRAM buffer took 36 ps into its 25 fF pin, where a leaf buffer
takes 30 ps into its flops. The register files' pins face the 4 um channels between the
banks, which the 2 um keepouts close to cells, so the buffers of the lower row stood
above the upper row, and their 25 um of wire into the pin added about 10 ps. The balance
evened only the mean of each region and never looked at an SRAM pin again. The
calibration and trace SRAMs came 11 to 13 ps late in the same way.

From run 14 each SRAM has one ``BUFx24`` beside its clock pins (``CLOCK_SRAM_CELL``), and
the SRAM buffers of a region hang on a ``BUFx24`` branch of their own. The branch is fed
from the region's gate and placed beside the root of the region's tree, so it shares the
route from the hub with the region. It is a root of the balance that is judged against
its region's flops: delay buffers go in front of it until its latest pin is within the
tolerance (9 ps) before the flops' mean, and a buffer that makes it late is taken out
again. The delay buffers of every root now stand beside the buffer they delay, so that
the route from the hub is driven by the gate or a root buffer. At the hub, the last
delay buffer of the histogram region had driven the 70 um route to its tree, which took
55 ps at SS and 25 ps at FF. With the SRAM branch and its delay buffers at the hub as
well, the global routes had put the register files 4 to 14 ps before their region at SS
and 4 to 14 ps after it at FF. One buffer per pin in place of one per macro was also
tried. It gave the same 4.5 ps between the two rows of banks and left bank 4 2.2 ps late
at SS, so one buffer per macro stays.

The routed layout of run 14 (extracted SPEF, nominal delays), with SRAM arrivals given
after the mean of their region's sinks, so that a negative figure is early:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 20 20 20

   * - corner
     - insertion (ps), run 11 / 14
     - skew (ps), run 11 / 14
     - histogram SRAMs after their region's mean (ps), run 11 / 14
     - calibration SRAM (ps), run 11 / 14
     - trace SRAMs (ps), run 11 / 14
   * - SS
     - 326.1 / 302.9
     - 52.9 / 31.3
     - -0.5 to 34.5 / -9.9 to 0.5
     - 11.4 / -2.0
     - 11.1 to 13.0 / -8.3 to -6.2
   * - TT
     - 244.4 / 229.2
     - 42.3 / 28.4
     - 0.1 to 27.7 / -5.7 to 5.5
     - 9.2 / 1.0
     - 8.9 to 10.7 / -3.4 to -1.4
   * - FF
     - 199.1 / 187.1
     - 36.1 / 25.1
     - 0.3 to 25.1 / -3.7 to 8.1
     - 7.7 / 2.0
     - 7.6 to 9.4 / -1.0 to 0.9

Gate arrival is 57.3 ps (57.8 ps in run 11). The latest sinks at SS are now droop flops behind their
leaf gates (302.9 ps), and the earliest are capture flops (271.6 ps). The paths through
the SRAMs, with the 5% derate on the extracted SPEF:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - SRAMs
     - setup from the SRAM at SS (ps), run 11 / 14
     - setup into the SRAM at SS (ps), run 11 / 14
     - hold into the SRAM at FF (ps), run 11 / 14
   * - histogram
     - 38.9 / 78.6
     - 38.9 / 65.8
     - 15.1 / 17.7
   * - trace
     - 89.7 / 103.9
     - 186.9 / 183.9
     - 8.9 / 15.5
   * - calibration
     - 135.2 / 140.1
     - 188.7 / 148.8
     - 24.0 / 25.8

The buffers in single-load chains in front of the SRAM inputs fell from 141 to 97, and
the hold buffers that the repairs after the tree and after global routing inserted from
9,512 to 9,395.

The clock report now states its sink rule, gives the worst enable slack of each kind of
gate, and breaks the insertion delay down by stage. At SS on run 14::

    enable slack regional gates        6 gates: setup   157.4 (u_hub.u_gate_input.u_icg), hold   341.0 (u_hub.u_gate_droop.u_icg)
    enable slack capture gates         8 gates: setup    37.5 (u_input.g_core[1].u_capture_gate.u_icg), hold   158.3 (u_input.g_core[1].u_capture_gate.u_icg)
    enable slack window entry gates  576 gates: setup   292.2 (g_droop[6].u_droop.g_window[4].g_entry[1].u_entry_gate.u_icg), hold   135.8 (g_droop[6].u_droop.g_window[7].g_entry[2].u_entry_gate.u_icg)
    insertion typical  u_slack.slack[354]$_DFFE_PP_/CLK: trunk 57.1 (1), regional gate 43.3 (1), root and delay 61.3 (3), branch 85.4 (2), leaf gate 0.0 (0), leaf 41.8 (1), sink arrival 288.9
    insertion latest   g_droop[2].u_droop.g_window[7].g_entry[1].entry_q[7]$_DFF_P_/CLK: trunk 57.1 (1), regional gate 47.9 (1), root and delay 0.0 (0), branch 142.4 (5), leaf gate 55.6 (1), leaf 0.0 (0), sink arrival 302.9

The worst hold at FF is 75.6 ps at a capture gate and 63.9 ps at a window entry gate. On
run 11 the same report gives 16.5 ps of setup at the capture gates and 226.9 ps at the
input gate. The input gate lost 70 ps because the repair after the tree left the AND4
and AND5 of the valids in RVT, where run 11 had LVT; its clock edges moved by 2 ps. The
report was seen to fail on a database with the clock gates removed (``no regional gates
on the mclk network``), on a missing SPEF (``cannot read``) and on the placed database
(``no clock tree is built``).

Open: the lower row of register files comes 5 to 8 ps after its region at TT and FF,
because their 20 um of wire into the channel and the branch route do not speed up with
the cells. The global routes put the SRAMs 3 to 10 ps earlier against their region than
the extraction does, and a delay buffer is worth about 20 ps, so the balance cannot aim
closer than that. Sign-off was not run on this layout.

Run 15: the clock report of the closed layout
---------------------------------------------

Run 15 has the SRAM branches of run 14 and the hold changes of run 13. ``make
clock-report`` on its extracted SPEF::

    clock_report SS: PASS insertion 303.9 ps (at most 350), skew 32.5 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report TT: PASS insertion 230.4 ps (at most 350), skew 29.8 ps (at most 80), ...
    clock_report FF: PASS insertion 188.2 ps (at most 350), skew 26.3 ps (at most 80), ...
    enable slack regional gates        6 gates: setup   155.3 (u_hub.u_gate_input.u_icg), hold   345.6 (u_hub.u_gate_hist.u_icg)
    enable slack capture gates         8 gates: setup     1.4 (u_input.g_core[2].u_capture_gate.u_icg), hold   154.0 (u_input.g_core[1].u_capture_gate.u_icg)
    enable slack window entry gates  576 gates: setup   266.6 (g_droop[6].u_droop.g_window[4].g_entry[1].u_entry_gate.u_icg), hold   143.9 (g_droop[0].u_droop.g_window[3].g_entry[1].u_entry_gate.u_icg)
    insertion typical  g_hist[1].u_hist.written_q[4]$_DFF_P_/CLK: trunk 57.4 (1), regional gate 71.5 (1), root and delay 70.9 (3), branch 60.7 (2), leaf gate 0.0 (0), leaf 29.2 (1), sink arrival 289.6
    insertion latest   u_input.pos_edge[11]$_DFF_P_/CLK: trunk 56.9 (1), regional gate 44.4 (1), root and delay 80.5 (4), branch 77.7 (2), leaf gate 0.0 (0), leaf 44.4 (1), sink arrival 303.9

The enable slacks above are at SS. At FF the report gives hold of
70.3 ps at the capture gates, 64.1 ps at the window entry gates and 181.5 ps at the
regional gates. The capture gates' setup of 1.4 ps is the thinnest margin of the block:
their enable is the OR of a core's ``mon_valid`` inputs, which arrive at half the period,
and their clock pin sees the edge ahead of the flops behind them (review findings D1 and
R1). Sign-off reads the same path at +15.2 ps, the worst setup of run 15. (Corrected
later: the 1.4 ps came from a reference register that the clock report picked before
reading the parasitics; fixed, the report reads 8.5 ps, and the margin is sign-off's
+15.2 ps. See ``runs/capture_gate_setup.rst``.)

Where the insertion goes. At SS a sink sees about 57 ps of trunk from the port at
mid-west to the hub, 44 to 72 ps through its regional gate, 60 to 80 ps of root and
balance delay buffers, 60 to 80 ps of branch and 30 to 45 ps of leaf. The balance
delays every region to the latest one, which is the droop region with the most sinks
(6,992) and a branch of four to five levels; in the latest sink's path above, 80.5 ps of
the 303.9 are the balance's delay buffers and root. If a change needed room under the
350 ps limit, these would pull it in, each by roughly 10 to 30 ps: a wider fanout or
BUFx24 branch buffers in the droop region, which removes a level there and lets the
balance drop delay buffers in every other region; the trunk and the branch roots on M7
instead of M5; and the hub moved toward the droop region's centre. None was needed, so
none was run.
