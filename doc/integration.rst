Bourne-AVS integration notes
============================

The die carries four copies of ``bourne_avs``, one for each eight-core cluster.
Each copy is a hard block of about 206 x 103 um (the first synthesis fixes the
outline), with signal pins on all four edges up to M7 and its supply pins on M9. All
four copies use the same views. Each needs its own cluster's 64 monitors, its own
throttle outputs and PMC interface, a place on the configuration ring, the three
clocks and the three resets.

The behaviour at the ports is defined in the Bourne-AVS interface specification,
and the implementation in the Bourne-AVS design specification.

Ports and budgets
-----------------

A budget is the share of the clock period that the logic outside the block may use.
It counts from the mean clock arrival at the block's registers, which the clock
report gives as the block's insertion delay (planned at 260 to 310 ps for mclk).
The chip's clock for the monitors and the cores must therefore be balanced to that
arrival, or the chip-level timing must use the block's Liberty model, which carries
it. Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output
to see 5 fF. A longer route must be buffered outside the block.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - edge
     - ports
     - clock
     - outside share
   * - north
     - ``mon_code``, ``mon_valid``, ``mon_edge`` of monitors 0 to 31 (cores 0
       to 3)
     - mclk
     - 50% (471.5 ps) to the input
   * - south
     - the same for monitors 32 to 63 (cores 4 to 7)
     - mclk
     - 50% (471.5 ps) to the input
   * - east
     - ``thr_level``
     - mclk
     - 50% (471.5 ps) from the output
   * - east
     - ``pmc_req_valid``, ``pmc_req_data``, ``pmc_req_ready``,
       ``pmc_volt_valid``, ``pmc_volt_code``, ``pmc_volt_ready``
     - pmc_clk
     - 40% (800 ps)
   * - east
     - ``pmc_clk``, ``pmc_rst_n``
     -
     -
   * - west
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - ring_clk
     - 40% (4 ns)
   * - west
     - ``mclk`` and ``mclk_rst_n`` at mid-height, ``ring_clk``, ``ring_rst_n``
     -
     -
   * - west
     - ``scan_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - shift
     - 40% (4 ns)

Each core's 112 monitor pins lie in one stretch of its edge, cores in index order
from west to east. Within the stretch of core c come the code and edge bits of
monitors 8c to 8c+3, then the eight ``mon_valid`` pins of the core, then monitors
8c+4 to 8c+7. The monitor wiring of each cluster should keep its valid pins short,
because they enable the core's capture gate within the same half cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - clock
     - period
     - source
   * - ``mclk``
     - 943 ps
     - the cluster PLL by the spine, into the middle of the west edge
   * - ``pmc_clk``
     - 2 ns
     - the PMC, asynchronous to mclk
   * - ``ring_clk``
     - 10 ns
     - the chip's configuration clock, asynchronous to both
   * - all three in scan shift
     - 10 ns
     - the tester

The block is timed with a setup uncertainty of 3% of each period and a hold
uncertainty of 8 ps. The chip's clock for a copy must not exceed those.

Each of ``mclk_rst_n``, ``pmc_rst_n`` and ``ring_rst_n`` is active low, may be
asserted at any time without regard to its clock, and must be held low for at
least 100 ns with its clock running, because the block resets its registers
synchronously. The order of the three resets is free. They may overlap in any way,
and each may be asserted alone while the other domains run. The block synchronizes
every release itself. ``scan_mode`` and ``scan_en`` must be held at 0 in functional
operation.

Configuration ring
------------------

Each copy is one node of the chip's 8-bit configuration ring. The ring input of a
copy connects to the ring output of the node before it, and its ring output to the
next node. A request is addressed by the hop count in bits 7:4 of its header. A
node takes a request whose hop count is 0 and forwards any other with the count
less one, so the node at position n after the ring controller (counting every node
before it from 0) is reached with a hop count of n. If the four copies follow each
other from position p on, copy k (0 to 3) answers to hop count p + k. The hop count
has 4 bits, so every copy must lie within the first 16 nodes. Responses return to
the controller with a hop count of 0 and pass every later node unchanged.

Every node delays each forwarded byte by one ring_clk cycle. The controller may
have one request on the ring at a time and must wait for its response before the
next. The ``ID`` register reads the same in every copy, so the controller tells the
copies apart by position only. The path from one copy's ring output to the next
copy's ring input is timed at chip level with the block's Liberty model. The packet
format and the status codes are given in the Bourne-AVS interface specification,
Configuration ring.

PMC handshake
-------------

Each copy has its own connection to the PMC, with two valid and ready handshakes
in pmc_clk. A transfer takes place at a rising ``pmc_clk`` edge at which both valid
and ready are high. The block sends a 16-bit request word (requested voltage code,
band, droop and throttle flags, sequence number) and keeps at most one request
outstanding. The PMC sends the 8-bit voltage code it has applied to the cluster,
which the block uses for the calibration of its thresholds. The PMC should send a
code after each change of the cluster's voltage. After a reset of both the mclk and
pmc_clk domains the block's voltage code is 0 until the PMC sends one, so the PMC
should then send its current code.

After a reset of the mclk domain alone, the block sends the last code it took back
to its own mclk side, so the PMC need not repeat it. After a reset of the pmc_clk
domain, a request that was outstanding is dropped and the loop goes on with its
next period. The word formats are given in the Bourne-AVS interface specification,
Voltage loop.

Scan
----

Each copy has 18 scan chains, each within one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - chains
     - clock
     - length
   * - ``scan_in[0..15]`` to ``scan_out[0..15]``
     - mclk
     - about 1,050 flops each, set by the stitched netlist
   * - ``scan_in[16]`` to ``scan_out[16]``
     - pmc_clk
     - set by the stitched netlist
   * - ``scan_in[17]`` to ``scan_out[17]``
     - ring_clk
     - set by the stitched netlist

``scan_mode`` is held at 1 for the whole test. It bypasses the reset synchronizers,
so the tester drives each domain's reset straight from its pin. ``scan_en`` is 1
while the chains shift, which selects the scan input of every flop and opens every
clock gate. Shift runs at 100 MHz on all three clocks. The scan flops have only an
inverting output, so a chain may invert its data, and the polarity of each chain
follows from the stitched netlist. How the chains of the four copies are joined or
brought out is a chip-level choice.

Power
-----

The block has one supply, VDD and VSS, with no power gating. Its supply pins are the
M9 straps, 1.6 um wide, in VDD and VSS pairs every 16 um, and the chip grid must
connect to every one of them. M8 and M9 carry nothing but the supply inside the
block.

The static drop limit is 3% of each rail, and drops at the block and chip levels
add. The block holds its own drop, measured from its M9 pins, to at most 1.5%, and
the sign-off report gives the measured figure. The chip grid may use the rest of
the 3% down to the block's pins. For the block's analysis the macros draw 20 mW (3 mW
for each of two ``fakeram_256x64``, 2 mW for the ``fakeram7_256x32`` and 1.5 mW for
each of eight ``fakeregfile_32x46``), and the cells draw what the sustained
workload gives.

Hand-off views
--------------

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - layout of the block, with the kit's SRAM cells as placeholders
   * - LEF
     - abstract with signal pins on M4 and M5, supply pins on M9, and
       obstructions over the layers the block uses
   * - Liberty
     - timing model of the functional mode, one file for each corner (SS and FF),
       each written with one corner loaded and without a driving cell on the
       clock ports, so that the chip's own drivers are not counted twice
   * - netlist
     - Verilog of the block after scan stitching, with the macros as instances
   * - SPEF
     - parasitics of the routed block, one file for each corner
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

Timing through the SRAM macros rests on the kit's single timing view for every
corner, derated by 10%, so those arcs of the Liberty model are estimates.

Clock report
------------

The per-region clock report comes with the views. It gives, for each region of the
mclk tree, the clock arrival at its gate, the insertion delay of its leaves and the
skew over them, and the idle power ratio with the share of mclk flops behind a
regional gate. The table is filled from the clock report of the routed database.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 16 14 14

   * - region
     - sinks
     - gate arrival (ps)
     - insertion, min and max (ps)
     - skew (ps)
     - target
   * - input
     -
     -
     -
     -
     - gate at most 110 ps
   * - reduction
     -
     -
     -
     -
     - gate at most 110 ps
   * - droop
     -
     -
     -
     -
     - gate at most 110 ps
   * - histogram
     -
     -
     -
     -
     - gate at most 110 ps
   * - trace
     -
     -
     -
     -
     - gate at most 110 ps
   * - calibration and loop
     -
     -
     -
     -
     - gate at most 110 ps
   * - capture gates
     -
     -
     -
     -
     -
   * - ungated branch
     -
     -
     -
     -
     -
   * - all sinks
     -
     -
     -
     -
     - insertion at most 350 ps, skew at most 80 ps

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - target
     - measured
   * - idle standard-cell power over sustained workload power
     - at most 14%
     -
   * - mclk flops behind a regional gate
     - at least 90%
     -
