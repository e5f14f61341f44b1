Reset budget after the tree
===========================

Run 2 reached detailed routing with its worst setup path from the mclk reset pin. The
reset is asserted at once through the reset synchronizer's bypass, so it reaches the
data pins of many registers. After the tree the flow reads the constraints again with the
port budgets referred to the mean clock arrival, and the reset's path then read::

    Startpoint: mclk_rst_n (input port clocked by mclk)
    Endpoint: u_regs.recip_q[1][15]$_DFFE_PP_
    Path Group: path delay
                            471.50  789.93 ^ input external delay
                                   1072.65   data arrival time
                            943.00  943.00   max_delay
                                    908.04   data required time
                                   -164.61   slack (VIOLATED)

The input delay of 471.5 ps was taken from the reference register's arrival of 318 ps,
while the reset's bound (``set_max_delay -ignore_clock_latency`` of one period) ends at
943 ps without any tree. The tree was counted once at the start and never at the end.
Repair spent buffers on the reset's fan-out and still missed by 149 ps at global route,
and the TNS after the tree was -275,111 ps.

The three reset inputs now take their input delay from their clock's edge
(``set_input_delay -clock``), which is what a bound that ignores latency compares
against. The other ports keep their budgets from the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (SS)
     - run 2
     - run 3
   * - worst setup slack after the tree (ps)
     - -164.6
     - +11.5
   * - worst setup slack at global route (ps)
     - -149.5
     - +13.9

The shift mode's constraints were not changed: there the reset pins are timed as ports of
the shift clocks, with no bound that ignores latency.
