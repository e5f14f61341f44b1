Window choice and first placement
=================================

The window was first set to 8 and then to 9. The first clock report showed that
at 8 only 89.8% of the mclk flops sat behind a regional gate, against at least
90%: the 896 capture flops and the 211 flops of the ungated branch do not scale
with the window. A window of 9 gives 90.5%.

The first synthesis at 943 ps counted the cells for each droop window, and
``DROOP_WINDOW`` was set to come nearest 50,000 placed instances. Placement
adds about 7,000 instances to the synthesized count (taps, repair buffers and
the scan enable tree), and the clock tree and hold repair add more after it.
Figures are from the RTL at commit 3ca1beb with the window as given, and from
commit c53057b for the window of 8.

.. list-table::
   :header-rows: 1

   * - window
     - cells after synthesis
     - registers
     - placed instances (cells, taps, macros)
   * - 8
     - 40,689
     - 11,023
     - 47,670
   * - 9
     - 44,877
     - 11,791
     - 52,235
   * - 10
     - 46,219
     - 12,431
     - 53,984
   * - 16
     - 51,986
     - 16,271
     - 61,087

A window of 9 places closest before the tree, but the clock tree and hold
repair of the first trial added over 1,100 buffers, which puts a window of 8
nearest 50,000 once routed. The window of 8 was chosen, at the bottom of the
accepted range of 8 to 32. Before the per-entry clock gates went in, the same
RTL gave 72,743 cells at a window of 16, with a hold multiplexer on each of the
10,240 window bits.

Placement at the window of 8
----------------------------

Core 214.9 x 107.5 um, utilization 56.2% after placement, 47,670 placed
instances of which 1,732 taps. Timing at the SS corner with ideal clocks,
scan flops, clock gates, 5% derates and 28.3 ps of setup uncertainty
(``make check-flow``):

========== ============ ============ ===========
mode       setup WNS    setup TNS    hold WNS
========== ============ ============ ===========
func       -44.4 ps     -856.9 ps    +20.3 ps
shift      +1,117.0 ps  0            +20.3 ps
========== ============ ============ ===========

The worst paths start at the core minima (``u_core_min.core_slack``) and end
at the cluster minimum and its index (``u_cluster_min.cluster_index[3]``,
``cluster_slack``, ``period_worst``), through the three compare-and-select
levels of the eight-core tree. That is within the 5% (47 ps) allowed before
the clock tree, with 8.6% SLVT cells, so it is left to timing repair.

.. image:: placed_w8.png
   :width: 600

The picture shows the cells without the supply straps: the calibration SRAM
in the north-west corner, the eight register files in the south-west corner,
the two trace SRAMs at the east edge with the east pins between them.

Placement at the window of 9
----------------------------

At commit cf7c6f4: 44,877 cells after synthesis, 11,791 registers, 52,194
placed instances. Timing at SS with ideal clocks before any timing repair:

========== ============ ============ ===========
mode       setup WNS    setup TNS    hold WNS
========== ============ ============ ===========
func       -59.1 ps     -643.8 ps    +20.3 ps
========== ============ ============ ===========

The worst path now runs from core 7's minimum
(``u_core_min.core_slack[72]``) across the die to the histogram bank in the
south-west corner, through the bin subtraction (a ripple of eight full adders,
300 ps) and the same-bin forwarding compare into
``g_hist[7].u_hist.forward_q``. It is 12 ps beyond the 5% allowed before the
tree. Timing repair after the tree closes it (see the clock tree record); the
RTL was left as it is.
