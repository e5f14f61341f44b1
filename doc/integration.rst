Bourne-AVS integration notes
============================

The die carries four copies of ``bourne_avs``, one for each eight-core cluster. The
block is a flat hard macro in ASAP7 with one supply, three clocks and no power
gating, and all four copies use the same views. Each copy needs its own cluster's
64 monitors, its own throttle outputs and PMC connection, a place on the
configuration ring, the three clocks and the three resets.

The behaviour at the ports is defined in the Bourne-AVS interface specification,
and the implementation in the Bourne-AVS design specification. Every figure below
names the layout run that gave it. The runs are described in the run records
(Layout runs, and the records named there). The block is delivered as release 1.4,
whose layout is run 35: release 1.3's netlist and function in an outline sized again at
54% starting utilization, 195.48 by 98.82 um, with every pin on the same edge and in the
same order as before. It is signed off with the release bars. Each figure is kept in a
table with its source so that a later run
can replace it in place.

Views
-----

``make handoff`` rebuilds any stale stage of the layout, runs the clock report, the
idle power measurement and the read-back check of the views of the final layout
(run 35), and copies the files below into one folder (``build/handoff``) with
``manifest.txt``. The gives each file's size and SHA-256 and the commit of the sources,
marked when the work tree had uncommitted changes. The goal fails, and writes no
manifest, when a file is missing or empty or when a report is older than the
views.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - file
     - content
     - corner
   * - ``bourne_avs.gds``
     - layout, with the kit's SRAM layouts as placeholders
     - all
   * - ``bourne_avs.lef``
     - abstract: outline, signal and supply pins, obstructions on every layer
     - all
   * - ``bourne_avs_slow.lib``
     - timing model of the functional mode
     - SS, 0.63 V, 100 C
   * - ``bourne_avs_fast.lib``
     - timing model of the functional mode
     - FF, 0.77 V, 0 C
   * - ``bourne_avs.v``
     - netlist after scan stitching and repair, SRAMs as instances
     - all
   * - ``bourne_avs.spef``
     - parasitics of the routed block, extracted with the platform's rules by the extractor that sign-off runs
     - one for all
   * - ``bourne_avs_func.sdc``, ``bourne_avs_shift.sdc``
     - constraints of the two modes as the routed tree resolves them
     - all
   * - ``clock_report.rst``
     - mclk report by region at SS, TT and FF
     - SS, TT, FF
   * - ``idle_power.log``
     - standard-cell power of the workload and of idle
     - TT

Each Liberty model is written in a session that has only its own corner's
libraries loaded, because with both loaded the fast model takes the slow
clock-to-output delays. The constraints used for the models have no driving cell
on any port, so the chip's own clock and signal drivers are not counted twice.
The models carry setup and hold arcs at every monitor, PMC and ring input, and a
clock-to-output arc at every ``thr_level``, PMC and ring output, which
``make check-views`` reads back at both corners. ``scan_mode`` and ``scan_en``
have no arcs, because the functional mode holds them at 0. Timing through the
SRAMs rests on the kit's single SRAM view for every corner, derated by 10%, so
those arcs are estimates.

The read-back check (``make check-views``) opens the technology LEF, the block
LEF and each Liberty model in a fresh session. It confirms that every port of the
RTL top is in both views with its direction and width and that the views have no
other signal pin, that every pin lies on the edge and layer of the pin plan
below, that the monitor stretches follow the order given below, that ``mclk``
enters at the middle of the west edge and that the supply pins are on M9 alone.
``make check-views-bad`` runs it on copies with a pin moved, a pin removed and an
arc removed, and fails unless each fault is found.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - source
   * - outline (width x height)
     - 195.48 x 98.82 um
     - LEF, run 35
   * - die area
     - 19,317.3 um2
     - LEF, run 35
   * - signal pin layers
     - M5 north and south, M4 east and west
     - LEF, run 35
   * - signal pin shape
     - 0.024 um wide, 0.084 um deep from the edge
     - LEF, run 35
   * - supply pins
     - M9 straps 1.6 um wide from y = 1.071 to 97.749 um, with left edges at
       x = 7.48 + 16k um for VDD and x = 4.28 + 16k um for VSS (12 straps each)
     - LEF, run 35

The LEF obstructs every layer from M1 to M9 over the whole outline, so chip
routing goes round the block and the chip grid joins it only at the M9 straps.
Every pin is drawn on the edge of the outline, and each must be reached from
outside on its own layer.

Release 1.4 has a smaller outline than releases 1.0 to 1.3 (199.26 x 100.71 um). Its
pins keep their edges, layers and order, and only their positions move, as
``make pin-order`` shows against the LEF of release 1.3. The spans below are those of
the LEF of run 35, along the edge in um from the south-west corner (x on the north
and south edges, y on the east and west edges), from the first pin's centre to the
last one's.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 58

   * - edge
     - layer
     - span (um)
     - pins, in order from west to east or from south to north
   * - north
     - M5
     - 11.724 to 52.380
     - core 0 (monitors 0 to 7)
   * - north
     - M5
     - 52.716 to 93.372
     - core 1 (monitors 8 to 15)
   * - north
     - M5
     - 93.756 to 134.364
     - core 2 (monitors 16 to 23)
   * - north
     - M5
     - 134.748 to 175.404
     - core 3 (monitors 24 to 31)
   * - south
     - M5
     - 43.644 to 76.380
     - core 4 (monitors 32 to 39)
   * - south
     - M5
     - 76.668 to 109.404
     - core 5 (monitors 40 to 47)
   * - south
     - M5
     - 109.692 to 142.428
     - core 6 (monitors 48 to 55)
   * - south
     - M5
     - 142.716 to 175.452
     - core 7 (monitors 56 to 63)
   * - east
     - M4
     - 45.276 to 53.532
     - ``thr_level[15]`` down to ``thr_level[8]``, ``pmc_req_valid``,
       ``pmc_req_ready``, ``pmc_req_data[15]`` down to ``[0]``, ``pmc_clk``,
       ``pmc_rst_n``, ``pmc_volt_valid``, ``pmc_volt_ready``,
       ``pmc_volt_code[7]`` down to ``[0]``, ``thr_level[7]`` down to ``[0]``
   * - west
     - M4
     - 37.020 to 53.580
     - ``scan_out[17]``, ``scan_in[17]`` and so on down to ``scan_out[0]``,
       ``scan_in[0]``, then ``scan_en``, ``scan_mode``, ``mclk_rst_n``,
       ``mclk``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7]`` down to ``[0]``, ``ring_out_valid``,
       ``ring_out_data[7]`` down to ``[0]``

The 112 pins of core c run from west to east as follows: monitors 8c to 8c+3,
each as its 12 code bits from ``mon_code[12m]`` up to ``mon_code[12m+11]`` and
then ``mon_edge[m]``, next the eight pins ``mon_valid[8c]`` to
``mon_valid[8c+7]``, and last monitors 8c+4 to 8c+7 in the same form. The valid
pins enable the core's capture gate within the same half cycle, so the monitor
wiring of each cluster should keep them short. ``mclk`` is centred at y = 49.404
um (LEF, run 35), at the middle of the west edge, and ``mclk_rst_n`` at 48.924 um.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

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
uncertainty of 8 ps, and the chip's clock at each copy must stay within those.

The mclk insertion delay below runs from the ``mclk`` pin to the clock pins of
the flops and SRAMs, without derate, on the routed layout and its extracted
parasitics. The 576 window entry gates of the droop filters are not counted. The
chip's mclk to the monitors and to the cores' throttle logic should be balanced
to the mean arrival, which is also the reference of the port delays.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - corner
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
     - source
   * - SS
     - 274.4
     - 291.1
     - 307.6
     - 33.2
     - clock report, run 35
   * - TT
     - 205.9
     - 220.1
     - 233.5
     - 27.6
     - clock report, run 35
   * - FF
     - 164.7
     - 179.7
     - 192.7
     - 28.0
     - clock report, run 35

The six regional gates see the clock at 58.4 to 58.7 ps at SS (clock report, run
35). ``pmc_clk`` reaches its 43 registers at a mean of 110.1 ps at SS, 83.8 ps at TT
and 69.1 ps at FF, and ``ring_clk`` its 116 registers at 61.8, 45.2 and 36.3 ps
(sign-off, run 35). The
Liberty models carry these in their clock-to-output and setup arcs.

Port timing
-----------

Each port delay of the constraints counts from the mean clock arrival at the
block's registers, so the logic outside the block has the stated share of the
period measured from that arrival. The hand-off SDC gives each such delay with
``-reference_pin`` at a register of the block. Every minimum delay is 0, so an
input must not change before the mean arrival and an output is held until it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``mon_code``, ``mon_valid``, ``mon_edge``
     - mclk
     - 50% (471.5 ps)
     -
   * - ``thr_level``
     - mclk
     -
     - 50% (471.5 ps)
   * - ``pmc_req_ready``, ``pmc_volt_valid``, ``pmc_volt_code``,
       ``pmc_req_valid``, ``pmc_req_data``, ``pmc_volt_ready``
     - pmc_clk
     - 40% (800 ps)
     - 40% (800 ps)
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - ring_clk
     - 40% (4 ns)
     - 40% (4 ns)
   * - ``scan_in[0..15]``, ``scan_out[0..15]``, functional mode
     - mclk
     - 40% (377.2 ps)
     - 40% (377.2 ps)
   * - every port of a clock domain, shift mode
     - its clock at 10 ns
     - 40% (4 ns)
     - 40% (4 ns)

Chains 16 and 17 take the budgets of ``pmc_clk`` and ``ring_clk`` in the
functional mode. The three reset inputs are asserted without regard to their
clocks, and their delays (50% of mclk for ``mclk_rst_n``, 40% of the own period
for the other two) count from the clock edge at the pin, not from the mean
arrival. Each reset is bounded by one period of its own clock with the clock
latency ignored, and has no hold check.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output
to see 5 fF, so a longer route must be buffered outside the block. Cell and net
delays are derated by 5% early and late, and the SRAMs by 10%. The routed layout
meets these constraints with a worst setup slack of +23.3 ps at SS and a worst
hold slack of +6.1 ps at FF in both modes (sign-off, run 35). The worst setup path is
a droop monitor's running sum, inside the block. The capture gates' enable paths from
the ``mon_valid`` inputs follow with +25.1 ps at SS (``mon_valid[63]``, sign-off); their input delay
counts from the register nearest the mean clock arrival, so that slack moves by a few
picoseconds with any change of the tree's mean. The monitor inputs' minimum delay of 0%
is met by one delay cell on each input inside the block (two on 88 of them), so the
chip needs no hold delay in front of them.

Resets
------

Each of ``mclk_rst_n``, ``pmc_rst_n`` and ``ring_rst_n`` is active low. It may be
asserted at any time without regard to its clock and must be held low for at
least 100 ns with its clock running, because the block resets its registers
synchronously. The order of the three resets is free. They may overlap in any
way, and each may be asserted alone while the other domains run. The block
synchronizes every assertion and release itself.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - reset alone
     - the domain's own logic
     - at the other domains' ports
   * - ``mclk_rst_n``
     - resets 40 mclk cycles after the pin falls, plus two for synchronization,
       and leaves reset as long after it rises
     - ``pmc_volt_ready`` and ``pmc_req_valid`` low from two pmc_clk edges after
       the fall. Ring requests for the node are answered with status 2 from two
       ring_clk edges after it until the mclk logic has left reset. The PMC side
       sends its last voltage code again when the reset ends
   * - ``pmc_rst_n``
     - resets 4 pmc_clk cycles after the pin falls, plus two
     - ``pmc_volt_ready`` and ``pmc_req_valid`` low from two pmc_clk edges after
       the fall. An outstanding request is dropped, and the voltage loop goes on
       with its next period
   * - ``ring_rst_n``
     - resets 2 ring_clk cycles after the pin falls, plus two
     - ``ring_out_valid`` low from two ring_clk edges after the fall. An access
       already passed to mclk completes there and its response is lost

No port accepts a transfer while the logic behind it is in reset. After a reset
of both the mclk and pmc_clk domains the block's voltage code is 0 until the PMC
sends one, so the PMC should then send its current code. ``scan_mode`` and
``scan_en`` must be held at 0 in functional operation. The Bourne-AVS interface
specification (Resets) gives the exact sequence.

Configuration ring
------------------

Each copy is one node of the chip's 8-bit configuration ring. Its ring input
connects to the ring output of the node before it, and its ring output to the
next node. A request is addressed by the hop count in bits 7:4 of its header. A
node takes a request whose hop count is 0 and forwards any other with the count
less one, so the node at position n after the ring controller (counting from 0)
is reached with a hop count of n. If the four copies follow each other from
position p on, copy k (0 to 3) answers to hop count p + k, and every copy must lie
within the first 16 nodes. Responses return with a hop count of 0 and pass every
later node unchanged.

Every node delays each forwarded byte by one ring_clk cycle. The controller may
have one request on the ring at a time. The ``ID`` register reads the same in
every copy, so the controller tells the copies apart by position only. The path
from one copy's ring output to the next copy's ring input must be timed at chip
level with the Liberty models. The packet format and status codes are given in
the Bourne-AVS interface specification (Configuration ring).

PMC handshake
-------------

Each copy has its own connection to the PMC, with two valid and ready handshakes
in pmc_clk. A transfer takes place at a rising ``pmc_clk`` edge at which both
valid and ready are high. The block sends a 16-bit request word and keeps at most
one request outstanding. The PMC sends the 8-bit voltage code that it has applied
to the cluster, which the block uses to calibrate its thresholds, and should send
one after each change of the cluster's voltage. The word formats are given in the
Bourne-AVS interface specification (Voltage loop).

Scan
----

Each copy has 18 scan chains, each within one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 16 24

   * - chain
     - clock
     - flops
     - data inverted
     - source
   * - ``scan_in[0..15]`` to ``scan_out[0..15]``
     - mclk
     - 727 each
     - yes
     - scan shift check, run 35
   * - ``scan_in[16]`` to ``scan_out[16]``
     - pmc_clk
     - 43
     - yes
     - scan shift check, run 35
   * - ``scan_in[17]`` to ``scan_out[17]``
     - ring_clk
     - 116
     - no
     - scan shift check, run 35

``scan_mode`` is held at 1 for the whole test. It bypasses the reset
synchronizers, so the tester drives each domain's reset straight from its pin.
``scan_en`` is 1 while the chains shift, which selects the scan input of every
flop and opens every clock gate. Shift runs at 100 MHz on all three clocks. The
scan flops have only an inverting output, so a chain may invert its data, as the
table gives. How the chains of the four copies are joined or brought out is a
chip-level choice.

Power
-----

The block has one supply, VDD and VSS, with no power gating. The chip grid must
connect to every M9 strap of both nets. M8 and M9 carry nothing but the supply
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 56 20 24

   * - figure
     - value
     - source
   * - block power in the sustained workload, TT
     - 96.1 mW
     - sign-off, run 35
   * - standard-cell power in the workload, TT
     - 23.215 mW
     - idle power report, run 35
   * - standard-cell power at idle (valids low, ring quiet), TT
     - 0.890 mW
     - idle power report, run 35
   * - idle over workload, standard cells
     - 3.83% (at most 14%)
     - idle power report, run 35
   * - static drop, VDD and VSS
     - 1.39% and 1.26% (block share 1.5%, limit 3%)
     - sign-off, run 35

The drop analysis feeds each net at the block's M9 straps. Each macro draws the
power of its Liberty view in the workload plus an assumed 3 mW for each
``fakeram_256x64``, 2 mW for the ``fakeram7_256x32`` and 1.5 mW for each
``fakeregfile_32x46`` (a register file 7.33 mW in all), with the cells at the
workload's activity. The SRAM figures are assumed, so the drop is an estimate. Drops
of the block and chip grids add, and the limit of 3% of each rail covers both. The
design specification (Power grid) gives the block half of it, 1.5%, and the block
holds 1.39%, so the chip grid has 1.5% of each rail down to the M9 straps. The
M9 straps and the pins moved with the smaller outline of release 1.4, which has 12
M9 straps of each net where releases 1.0 to 1.3 had 13 of VSS.

Not checked at chip level
-------------------------

- Timing of the four copies with the chip's clock tree, flat or with the Liberty
  models, and the chip-level paths between copies on the ring.
- Hold at the chip level with the fast model. The models were written with one
  corner loaded, but no chip-level run has used them.
- The static drop with the chip's bumps and grid as sources, and the drop of the
  four copies together.
- DRC and LVS of the chip with the block's GDS, and antenna rules on nets that
  cross the block's edge.
- The insertion delays of ``pmc_clk`` and ``ring_clk``, which are not measured.
