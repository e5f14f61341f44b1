Census of polarity inverters, hold buffers and standard-cell power, run 16
==========================================================================

Synthesis keeps every register's RTL polarity, so that the equivalence checks pair registers by
name, and ASAP7's scan flops give only QN. An inverter therefore sits behind many registers. The
903 monitor inputs also carry 1,523 hold buffers. Release 1.2 is to remove cells that serve no
function, and this census tells where these cells are and what they draw before anything is
changed. It was taken on run 16, the ECO layout of release 1.1 as rebuilt by the release run of
commit dcceb72, whose cells are those of run 15. The scripts ran from commit 36bf7cb with the
census files added.

``make census`` (``scripts/census.mk``) runs three steps on the ``FINAL_*`` layout and writes under
``build/scripts/census/``. It took 1 min 49 s to 2 min 23 s with the workload dump of
``make idle-power`` of the same layout in place. On a layout whose netlist is newer than that dump,
the step first reruns ``make idle-power``, which took about 6 minutes on run 16 (4 of them in the
workload simulation). ``make census-bad`` shows that a netlist with a cell that has no Liberty view,
a netlist cut off before ``endmodule`` and a power run without its inverter table are each refused
with a FAIL line and exit 1.

Method
------

``scripts/census_inverters.py`` reads a flat netlist and the Liberty views of its cells, from which
it takes each pin's direction and the groups that mark a register, a clock gate or a memory. An
inverter is a cell with one input and one output whose function is the complement of the input
(``INVx*`` and ``CKINVDC*``). Its driver is the cell that drives its input, looked up back through
buffers, and its loads are the pins reached from its output, forward through buffers. Nets traced
back from any clock pin through buffers, inverters and clock gates are clock nets and are classed
apart. Loads of more than one class are "mixed". The unit is the first level of the register's
instance path with generate indices dropped, so ``g_droop`` holds every droop filter. The script
ran on the synthesized netlist and on the final netlist of run 16.

``scripts/census_power.tcl`` follows the idle power check: TT Liberty of the three thresholds, the
run 16 SPEF, and the workload window (18,956.8 to 34,611.1 ns) of the dump that the check writes.
Each instance's power is taken from the layout tool's power analysis and falls into the first group
that fits, in this order: SRAM macros, clock gates, registers, clock tree, polarity inverters, hold
buffers, fill and tap cells, other cells. The clock tree holds every buffer and inverter on the way
from the three clock ports to the sinks, through the gates. Polarity inverters are those that the
inverter census of the same netlist finds behind a register QN. Hold buffers are named ``hold*``
and are BUF or HB cells, which is the hold census' own rule. The clock-pin share is found in a
second pass in which every register pin but the clock (D, SE, SI, QN) is set to no activity at the
duty that the dump gave it, so that the state conditions of the Liberty clock-pin power still hold.
The internal power that each register then keeps is its clock pin's, and it is moved from the
registers to the clock network. The groups sum to the standard-cell figure of the idle power check,
26.413 mW, or the step fails.

Inverters
---------

The synthesized netlist has 44,866 standard cells. 8,305 of them are inverters, and 4,632 (10.3% of
the cells) sit behind a register QN. Only 125 of those feed register D pins alone and are pure
pipeline inversions, 64 in ``u_input`` and 53 in ``u_hub``. The others feed logic, alone or with
other pins. 3,725 (80%) feed, through one cell, the D pin of the very register behind which they
sit, which is the hold multiplexer of an enabled register, and most of them also feed the logic
downstream.

.. code-block:: text

   synthesis, bourne_avs.v (44,877 instances with the 11 macros)
   driver                 register D  clock gate  logic  port  SRAM pin  mixed   all
   register QN                   125           5   3733     8        11    750  4632
   register other output           0           0      0     0         0      0     0
   inverter                        0           0      3     0         0      1     4
   logic                         239           0   3401     0         0      4  3644
   port                            0           0      9     0         0      0     9
   SRAM pin                        0           0     16     0         0      0    16
   all                           364           5   7162     8        11    755  8305
   Mixed loads: logic+register D 654, SRAM pin+logic 69, SRAM pin+logic+port 16, logic+port 16

No inverter of the synthesized netlist is driven by a constant, a clock net or nothing. The 640
mixed inverters of ``u_slack`` feed both their register's hold multiplexer and the next stage's D
pins.

.. list-table:: Inverters behind a register QN by unit, synthesized netlist, and their power in run 16
   :header-rows: 1

   * - unit
     - registers
     - QN inverters
     - to D only
     - to logic only
     - other loads
     - own hold mux
     - QN read only through one inverter
     - run 16 inverters
     - run 16 power (uW)
   * - ``g_droop``
     - 6,984
     - 1,048
     - 0
     - 1,048
     - 0
     - 1,021
     - 122
     - 1,203
     - 287
   * - ``g_hist``
     - 504
     - 469
     - 0
     - 469
     - 0
     - 39
     - 386
     - 479
     - 33
   * - ``u_cal``
     - 209
     - 179
     - 0
     - 179
     - 0
     - 165
     - 59
     - 189
     - 0
   * - ``u_cluster_min``
     - 38
     - 36
     - 0
     - 12
     - 24
     - 24
     - 13
     - 50
     - 77
   * - ``u_core_min``
     - 112
     - 95
     - 0
     - 95
     - 0
     - 72
     - 3
     - 127
     - 98
   * - ``u_hub``
     - 96
     - 75
     - 53
     - 17
     - 5
     - 14
     - 58
     - 79
     - 1
   * - ``u_input``
     - 1,288
     - 206
     - 64
     - 142
     - 0
     - 0
     - 70
     - 252
     - 98
   * - ``u_loop``
     - 127
     - 106
     - 2
     - 102
     - 2
     - 90
     - 43
     - 109
     - 0
   * - ``u_pmc``
     - 33
     - 32
     - 2
     - 12
     - 18
     - 27
     - 27
     - 47
     - 0
   * - ``u_regs``
     - 421
     - 416
     - 2
     - 378
     - 36
     - 401
     - 105
     - 465
     - 0
   * - ``u_ring``
     - 108
     - 103
     - 2
     - 91
     - 10
     - 88
     - 44
     - 103
     - 0
   * - ``u_slack``
     - 704
     - 704
     - 0
     - 64
     - 640
     - 639
     - 43
     - 850
     - 596
   * - ``u_thresh``
     - 1,024
     - 1,024
     - 0
     - 1,024
     - 0
     - 1,024
     - 492
     - 1,031
     - 0
   * - ``u_throttle``
     - 81
     - 80
     - 0
     - 64
     - 16
     - 67
     - 15
     - 84
     - 2
   * - ``u_trace``
     - 62
     - 59
     - 0
     - 36
     - 23
     - 54
     - 4
     - 64
     - 12
   * - all
     - 11,791
     - 4,632
     - 125
     - 3,733
     - 774
     - 3,725
     - 1,484
     - 5,132
     - 1,205

Of the 11,791 registers, 1,484 read their QN only through one inverter, 3,148 through an inverter
and other loads, and 7,159 without an inverter (synthesized netlist, scan inputs left out).

The final netlist of run 16 has 53,059 standard cells, 11,037 of them inverters and 5,132 of them
behind a register QN. The layout's repair adds inverters in pairs where it buffers (``rebuffer*``),
so 1,010 of the QN inverters and 2,192 of the others carry its names, and 2,144 inverters are driven
by another inverter. 4,122 of the QN inverters keep synthesis names. No QN inverter feeds a scan
input, since the chains take QN directly. 130 feed register D pins alone, and 3,654 feed their own
register's hold multiplexer. By the same rule as above, 1,900 registers read their QN only through
one inverter, because the repair moved other loads behind the inverter.

Hold buffers
------------

``make hold-census`` on run 16 counts 2,332 hold buffers (4.4% of the standard cells), 1,092
inserted by the repair after the clock tree, 1 by the shift-mode repair and 1,239 at global route.
Its func-mode table at FF is unchanged from run 15 (``hold_buffers.rst``). The 1,523 buffers of
the monitor inputs feed nothing else, and by the census' estimate 519 of those 903 endpoints would
miss hold without them.

.. code-block:: text

   run 16, func at FF        endpoints buffers only   slack  without  without<0  <margin
                                                      med    med
   scan input (SI)           261       293     291    43.3   9.1      36         101
   SRAM input pin            208       141     113    45.9   0.2      102        39
   reset synchronizer        0         0       0      -      -        0          0
   fed by an input port      903       1523    1523   42.0   -2.1     519        242
   register to register      1694      403     375    65.3   29.9     13         67
   register to output port   5         5       0      116.1  84.9     0          0

In shift mode the same buffers reach 1,373 endpoints fed by an input port (903 from the monitor
ports, 546 from the reset ports) and 1,224 register endpoints. ``build/scripts/census/hold_func.txt`` and
``hold_shift.txt`` hold both reports with their samples.

Power by group
--------------

.. list-table:: Standard-cell power by group, run 16, TT, workload window
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share
     - sign-off's per-instance power (mW)
   * - clock gates (ICG)
     - 590
     - 0.462
     - 0.419
     - 0.000
     - 0.881
     - 3.3%
     - 0.833
   * - clock tree and balance buffers
     - 538
     - 2.544
     - 4.081
     - 0.002
     - 6.627
     - 25.1%
     - 6.524
   * - register clock pins
     - (11,791)
     - 7.788
     - 0
     - 0
     - 7.788
     - 29.5%
     - not split
   * - registers, less their clock pins
     - 11,791
     - 2.288
     - 1.265
     - 0.006
     - 3.559
     - 13.5%
     - 11.087 with the clock pins
   * - polarity inverters
     - 5,132
     - 0.110
     - 1.092
     - 0.003
     - 1.205
     - 4.6%
     - 1.207
   * - hold buffers
     - 2,332
     - 0.099
     - 0.106
     - 0.000
     - 0.205
     - 0.8%
     - 0.202
   * - other standard cells
     - 32,676
     - 2.569
     - 3.537
     - 0.042
     - 6.148
     - 23.3%
     - 6.119
   * - clock network (gates, tree, clock pins)
     - 1,128 and the clock pins
     - 10.794
     - 4.500
     - 0.002
     - 15.295
     - 57.9%
     - not split
   * - standard cells
     - 53,059
     - 15.860
     - 10.499
     - 0.054
     - 26.413
     - 100%
     - 25.972
   * - SRAM macros, apart (estimate)
     - 11
     - 51.457
     - 0.045
     - 1.418
     - 52.920
     -
     - 52.918

The last column is sign-off's own power run of run 16 (``build/signoff/eco/power/instances.tsv``),
split by the same instance groups. Its report adds 20 mW of configured macro power for the drop
analysis, which the table leaves out. Its standard-cell total is 25.972 mW against the idle power
check's 26.413 mW, and every group agrees within 6%. Fill, tap and decap cells draw nothing in
either. The other standard cells draw 4.560 mW in 24,607 logic cells, 0.876 mW in 5,905
inverters that follow no QN and 0.713 mW in 2,164 buffers of the layout's repairs and ports.

Where the cells and the power are
---------------------------------

The clock network draws 57.9% of the standard-cell power in the workload, and the register clock
pins alone 29.5%. The polarity inverters are about a tenth of the cells but draw 4.6%, and the hold
buffers 4.4% of the cells and 0.8% of the power. Their removal is thus mainly a cell count and area
gain.

Of the polarity inverters' 1.205 mW, 0.596 mW is in ``u_slack`` and 0.287 mW in ``g_droop``, and
0.849 mW in inverters that feed their own register's hold multiplexer. The pure pipeline inversions
are 125 cells after synthesis and 130 in run 16, which draw 28 uW. The 1,024 inverters of
``u_thresh`` and the 416 of ``u_regs`` hold configuration and draw nothing in the workload, so
removing them saves cells only. A change that
reaches the hold multiplexers of enabled registers, whose hold path needs the true value, acts on
80% of the polarity inverters and on most of their power. For the 1,484 registers whose QN is read
only through one inverter, holding the complement moves the inverter in front of D, where the logic
that drives D may absorb it.

The 1,523 hold buffers on the monitor inputs serve that class alone, and the 0.205 mW of all hold
buffers bounds what they draw.

What was not measured
---------------------

- Power was taken in the workload window at TT only, the window and corner of the idle power
  check's reference figure. The idle window, the slow and fast corners and the power of each
  hold-buffer class were not measured.
- The clock-pin share rests on the layout tool's reading of the Liberty state conditions at the
  dump's duties. No hand computation from the Liberty tables checked it.
- The SRAM figures come from the abstract macro views and are estimates.
- The dump was not simulated again. It is the one that ``make idle-power`` wrote for the run 16
  netlist in the release 1.1 run, and every one of its 223,588 pins annotated.
- The layout census counts the repair's inverter pairs as inverters. Its QN figures are therefore
  given beside the synthesis figures, which are the ones that the RTL and synthesis can act on.
- Sign-off was read, not run.
