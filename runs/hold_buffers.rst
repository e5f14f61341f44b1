Hold buffers, runs 11 to 15
===========================

Run 11 placed 59,955 standard cells, 9,513 of them hold buffers (instances ``hold*``),
against about 50,000 planned. ``make hold-census`` counts the hold buffers of a layout by
the stage that inserted them and by the endpoints they feed, on the extracted parasitics
at FF, and gives sample paths with their launch and capture clock leaves. The tables
below are from its func-mode report. An endpoint falls in the first class that fits, in
the order of the table. Skew is the late capture arrival less the early launch arrival
under the constraints' derates, and "tree" is the same without derates, late against
late, which is what the tree itself contributes.

Cause
-----

Two thirds of run 11's hold buffers (6,483) served scan inputs. The tree was balanced,
with a median tree skew of 1.3 ps on these links, but the chains were stitched by
position after global placement, so 4,524 of the 5,241 buffered links joined flops of
different units, whose clock paths share only the root. The 5% derate on two clock
paths of about 175 ps each, with 2.6 ps of reconvergence credit, left 32 ps of skew
(median), which a direct QN-to-SI link of about 40 ps cannot cover together with the
8 ps uncertainty, the 10 ps hold time and the 10 ps repair margin. The FF corner sets
this class: at SS only 57 of these links miss without their buffers.

The second class (2,576 buffers) is the monitor inputs. Their minimum input delay of 0
counts from the clock arrival at the reference register that the constraints take as
the mean. That reference path and the capture path get no reconvergence credit, so the
derate alone opens about 17 ps between them. Each input needs one delay of 15 to
30 ps, and the repair gave it two to four BUFx2, because the platform's ``*xp*``
pattern bars the kit's delay cells (HB1xp67 to HB4xp67) along with the weak logic cells.

.. code-block:: text

   run 11, func at FF        endpoints buffers  skew   tree   crpr   without  without<0
   scan input (SI)           5241      6483     31.8   1.3    2.6    3.6      1704
   SRAM input pin            365       318      45.1   15.2   20.9   12.0     92
   fed by an input port      910       2576     23.7   -      0.0    -18.1    886
   register to register      1457      333      29.7   0.3    2.6    26.0     29

   u_input.g_core[1].code_q[95]/SI  launch: droop entry gate, capture: clk_leaf7593
                                    skew 31.8 ps (tree 1.2), 2 buffers, -2.0 ps without
   u_input.g_core[7].code_q[62]/D   from mon_code[734], 4 buffers, -32.1 ps without
   u_cal.u_ram.u_macro/wd_in[1]     launch clkbuf_leaf_0_clk_free, capture clk_macro,
                                    skew 28.2 ps, 5 buffers, -37.6 ps without

No hold buffer reached a reset synchronizer's data pin, and the shift-mode repair added
only 2.

Fix
---

Run 12 stitches the chains again once the tree is built (``flow/scan_restitch.tcl``): the
flops of one leaf follow each other, and the leaves follow the serpentine, so a link
crosses from one leaf to another only at a leaf's end. Each domain keeps its chains and
their lengths, and no chain ends on a synchronizer's first stage. Of 11,773 links between flops, 10,903
now join flops of one clock net. From the tree on, the repair may use the delay cells.
Run 13 also bars BUFx2 and HB1xp67 from the repairs, because the repair inserts the
smallest cell it may use: HB2xp67 has the area of a BUFx2 and delays 18 ps at FF against 13.
Run 15 adds the SRAM clock branches of run 14 (``clock_tree.rst``), which bring the SRAM
clock pins to their region's flops: the SRAM input class falls from 325 endpoints to 208.

The repair margin stays at 10 ps. On run 11, the global-route estimate of hold slack at FF
and the extracted figure differ by a standard deviation of 4.1 ps over 13,952 endpoints,
and 1% of them lose more than 10.7 ps between the two (``scripts/hold_slacks.tcl``). The
routed repair (``make eco``) mends what is left.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
     - run 13
     - run 15
   * - hold buffers after the tree / at global route / in all
     - 8,321 / 1,191 / 9,513
     - 1,418 / 1,380 / 2,795
     - 1,270 / 1,151 / 2,419
     - 1,095 / 1,239 / 2,332
   * - scan input class: endpoints, buffers
     - 5,241, 6,483
     - 240, 305
     - 264, 290
     - 261, 293
   * - input port class: endpoints, buffers
     - 910, 2,576
     - 909, 1,921
     - 904, 1,548
     - 903, 1,523
   * - SRAM input class: endpoints, buffers
     - 365, 318
     - 373, 268
     - 325, 263
     - 208, 141
   * - register to register: endpoints, buffers
     - 1,457, 333
     - 1,445, 334
     - 1,533, 354
     - 1,694, 403
   * - placed standard cells
     - 59,955
     - 53,450
     - 53,177
     - 53,059
   * - sign-off hold at FF (ps)
     - +3.0
     - +7.1
     - +7.4 (shift), +11.6 (func)
     - +5.1 (shift), +11.0 (func)
