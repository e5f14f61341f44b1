Bourne-AVS design specification
===============================

Bourne-AVS (``bourne_avs``) is the critical-path monitor aggregator and
adaptive-voltage controller of one eight-core cluster. It registers the 64
monitor codes of the cluster every mclk cycle, turns them into a 2-bit throttle
level for each core, filters them for droops, counts them in per-core histograms,
records them in a trace, and runs a slow proportional-integral voltage loop with
the power-management controller (PMC). The block is implemented flat in ASAP7 at
943 ps (1.06 GHz), with about 50,000 placed instances and 11 SRAM macros. The die
carries four copies, and all four use the same views.

The block is not partitioned. Its six clock regions hang off one mclk trunk, and a
single flat tree is the only way to hold one skew figure over every sink, gated or
not. What is seen at the ports and registers is defined in the Bourne-AVS
interface specification. This document gives the implementation, and where the
two differ the interface specification wins.

Figures that rest on the SRAM macros are marked as estimates. The kit gives each
macro a single timing view for every corner, and the constraints derate it by 10%.
Library figures below are read from the ASAP7 NLDM Liberty files at the SS corner
(0.63 V, 100 C), at 20 ps input slew unless another slew is named.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 44 16

   * - instance
     - module
     - function
     - clock region
   * - ``u_input``
     - ``mon_input``
     - capture rank behind eight capture gates ``g_core[c].u_capture_gate``,
       majority bubble correction, position encoder
     - input
   * - ``u_thresh``
     - ``threshold_bank``
     - 128 thresholds (monitor by edge phase, unsigned 4.4), written one
       monitor a cycle by calibration
     - reduction
   * - ``u_slack``
     - ``slack_calc``
     - slack of each valid monitor
     - reduction
   * - ``u_core_min``, ``u_cluster_min``
     - ``core_min``, ``cluster_min``
     - minimum trees with index, period accumulators of the voltage loop
     - reduction
   * - ``u_throttle``
     - ``throttle``
     - per-core level, dwell count and hysteresis
     - reduction
   * - ``g_droop[c].u_droop``
     - ``droop_filter``
     - ``DROOP_WINDOW`` samples per monitor with running sums
     - droop
   * - ``g_hist[c].u_hist``
     - ``hist_bank``
     - 32 bins of 46-bit counts around one ``fakeregfile_32x46``
     - histogram
   * - ``u_trace``
     - ``trace_unit``
     - 512 records of 64 bits in two ``fakeram_256x64``
     - trace
   * - ``u_cal``
     - ``calibration``
     - interpolation fraction and rolling threshold pass, one
       ``fakeram7_256x32``
     - calibration and loop
   * - ``u_loop``
     - ``volt_loop``
     - integral and proportional terms, request word
     - calibration and loop
   * - ``u_pmc``, ``u_ring``
     - ``pmc_if``, ``ring_if``
     - pmc_clk side of the PMC handshakes, ring node in ring_clk
     - own clocks
   * - ``u_regs``
     - ``reg_access``
     - register and SRAM access in mclk, region enable requests
     - ungated and per region
   * - ``u_hub``
     - ``clock_hub``
     - six regional gates, valid wave, tick counter, reset synchronizers and
       delay lines
     - ungated

The SRAMs, clock gates and synchronizers sit behind the wrappers ``hist_ram``,
``trace_ram``, ``cal_ram``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. Each
SRAM wrapper holds its macro as ``u_macro``, and each ``clock_gate`` holds one
``ICGx1_ASAP7_75t_R`` as ``u_icg``, which the clock tree step sizes up to
``ICGx4_ASAP7_75t_R``. The flow scripts find all of these by query.

Pipeline
~~~~~~~~

Edges are counted from cycle 0, the cycle in which a code is at the pins.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - edge
     - unit
     - registers loaded
   * - 1
     - ``mon_input``
     - code, valid and edge phase of every monitor (896 flops), and
       ``core_enable_q[c]``
   * - 2
     - ``mon_input``
     - position 0 to 12, ``valid2``, edge phase
   * - 3
     - ``slack_calc``
     - signed 10-bit slack where ``valid2`` is set, ``valid3`` at every open edge
   * - 4
     - ``core_min``, ``droop_filter``
     - core minimum and 3-bit index, core valid, window update, droop flag
   * - 5
     - ``throttle``, ``cluster_min``, ``hist_bank``
     - level (the ``thr_level`` register) and dwell, cluster minimum and 6-bit
       index, cluster droop flags, period accumulators, histogram read
   * - 6
     - ``hist_bank``, ``trace_unit``
     - histogram write, trace record write

A code at the pins in cycle 0 reaches ``thr_level`` at edge 5. The limit is 6
cycles, so one edge is left for a wire stage if the east-side routes need it. The
hysteresis update runs from the level register back to itself through the
comparisons with the edge-4 core minimum, in one cycle.

A valid bit travels with every slack and minimum. The slack register and the core
and cluster minima load at every open edge of their region, and their readers take
them only behind their valid bits; the later stages that must hold a sample (the
windows, sums, histograms and trace) take the valid bit as their load enable. The
valid bits themselves load at every open edge of their region, so the edge after a
sample loads a 0 and no stage ever takes a sample twice. An invalid monitor has no slack and takes part in no minimum,
window, histogram or trace record.

Histogram loop
~~~~~~~~~~~~~~

Each bank reads its bin at edge 5 and writes the incremented count at edge 6. Read
and write ports are both clocked by the histogram region's gated clock. When two
samples of one core fall into the same bin on consecutive cycles, the second read
returns the old count (the macro returns old data on a read of the address being
written at the same edge), and a forwarding multiplexer selects the count just
written instead. The critical path runs from the macro output through that
multiplexer and the saturating 46-bit incrementer to the write data pins.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step (RVT cells, 4 fF loads)
     - ps
     - source
   * - ``fakeregfile_32x46`` rclk to ``rdata_out``, 218 ps plus 10%
     - 239.8
     - macro view (estimate)
   * - forwarding multiplexer, ``AO22x1_ASAP7_75t_R``
     - 58.9
     - Liberty, SS
   * - carry of 46 bits, six levels of ``NAND2x1`` and ``NOR2x1``
     - 243.9
     - Liberty, SS
   * - saturation, sum and clear (``AND2x2``, ``XOR2x1``, ``AND2x2``) and 3 ps of wire
     - 139.7
     - Liberty, SS
   * - cell and net derate of 5% on the logic
     - 22.1
     - constraints
   * - ``wdata_in`` setup, 50 ps plus 10%
     - 55.0
     - macro view (estimate)
   * - setup uncertainty (3% of 943 ps)
     - 28.3
     - constraints
   * - total
     - 787.7
     - of 943 ps

The loop closes with about 155 ps to spare in RVT cells (estimate). In LVT cells
the same path totals about 686 ps. The rise delays are summed at every stage, which
is the slower direction for these cells.

Recalibration
~~~~~~~~~~~~~

An operating-point change (a voltage code taken from the PMC or a ring write of
``CAL_BAND``) starts a rolling pass over all 128 thresholds. The fraction ``f`` is
computed in 3 cycles, the 64 calibration words are read at one a cycle, and the
multiply and threshold write add 4 cycles, which gives 3 + 64 + 4 = 71 cycles
against the limit of 80. A change that arrives during a pass is taken at once and
the pass goes on, wrapping round, until 64 monitors in a row hold the newest
fraction, so the 71 cycles count from the latest change however fast changes
follow each other.

A change seen by the calibration unit must first open its region. The hub learns
of the pending change one edge ahead and opens the gate at the next, which adds 2
cycles, 73 in all counted from the first mclk cycle in which the change is seen.
A voltage code reaches mclk through a two-flop synchronizer, which takes up to 3
mclk cycles (two edges and up to one cycle of phase), so even counted from the
pmc_clk edge that took the code, the pass ends within 76 cycles. The testbench
reports the worst pass as ``recalibration_cycles``.

Throttle levels may rise during a pass but never fall. A threshold holds its old
or its new value while the pass runs.

Clocking
--------

mclk enters at the middle of the west edge. A trunk on M6, with M7 for any
vertical step, runs along the horizontal centre line to the clock hub at the
centre of the core. The hub holds the six regional gates, each a ``clock_gate``
placed by script, and the root of the ungated branch. Each regional gate drives
its own region, and the tree builder balances the leaves below it. The eight
capture gates are leaf-level gates on the ungated branch, one in the middle of
each core's pin stretch.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - plan
   * - clock arrival at every regional gate at most 110 ps
     - about 97 ps (see Trunk below)
   * - insertion delay at most 350 ps
     - leaves at 260 to 310 ps
   * - skew at most 80 ps over register and SRAM clock pins, gated or not
     - one trunk, balanced by hand at the region roots
   * - at least 90% of mclk flops behind a regional gate
     - about 94%
   * - idle standard-cell power at most 14% of the sustained workload's
     - every gate closed within 7 cycles of the last valid code

Regions
~~~~~~~

Every regional enable is a hub register loaded on the ungated branch, except the
input region's ``v1``. The valid wave is ``v1``, the OR of the eight
``core_enable_q`` registers formed at the hub, and ``v2`` to ``v6``, each loaded
from the one before it at every edge. ``vK`` is high when some stage-K valid bit is
1. Every region also opens for any ring access to its registers or macros, reads
and writes alike, and is forced open by a reset.

.. list-table::
   :header-rows: 1
   :widths: 15 14 29 24 18

   * - region
     - gate
     - contents
     - enable
     - edges of a sample, then the closing edge
   * - input
     - ``u_gate_input``
     - positions, ``valid2``, edge phases
     - ``v1 | v2``
     - 2, then 3
   * - reduction
     - ``u_gate_reduce``
     - slack, minimum trees, throttle, cluster minimum, period accumulators and
       their registers
     - ``v2 | v3 | v4 | v5``, threshold write, loop tick, loop-state clear
     - 3 to 5, then 6
   * - droop
     - ``u_gate_droop``
     - windows, sums, fill counts, droop flags, ``DROOP_DEPTH``
     - ``v3 | v4``
     - 4, then 5
   * - histogram
     - ``u_gate_hist``
     - banks and their macros, ``HIST_*`` registers
     - ``v4 | v5 | v6``, held for a whole access such as the 32-cycle clear
     - 5 and 6, then 7
   * - trace
     - ``u_gate_trace``
     - trace unit and its macros, ``TRACE_*`` registers
     - ``(armed | triggered) & (v5 | v6)``
     - 6, then 7
   * - calibration and loop
     - ``u_gate_cal``
     - ``calibration``, ``volt_loop``, ``CAL_*`` and ``LOOP_*`` registers, and the
       threshold words, each pair behind a gate that a write or the reset opens
     - change pending or pass active, loop tick, request outstanding
     - as needed

The closing edge of each region loads its valid bits and flags with 0. Without it a
valid bit left at 1 would be seen again at the next open edge and the old sample
would be counted twice. The loop tick is part of the reduction enable, so the
period accumulators are handed over and cleared at every tick, even in a period
without samples. A unit that needs its region open at edge t signals the hub, which
registers the request at edge t-1.

The ungated branch clocks ``core_enable_q``, the hub (wave registers, tick counter,
enable registers), the reset synchronizers and delay lines, the mclk ends of the
crossings with their handshake state, and the request-outstanding flag.

Capture gates
~~~~~~~~~~~~~

The capture gate of core c is enabled by the OR of that core's eight ``mon_valid``
pins and ``core_enable_q[c]``. The registered term keeps the gate open for one
closing edge after the last valid code. The valid pins sit in the middle of the
core's pin stretch beside the gate, so the path is a few micrometres long.

The valid pins carry an input delay of 471.5 ps (50% of the period), counted from
the mean clock arrival L at the registers. An enable must reach the gate's ENA pin
before the gate's own clock edge at G, so the window for the path from pin to ENA
is 471.5 - (L - G) - t_setup - 28.3 ps. The capture gate drives its 112 flops
through one level of leaf buffers. ``ICGx1_ASAP7_75t_R`` into four buffers (5 fF)
takes 51.4 ps, and ``BUFx8_ASAP7_75t_L`` into 28 clock pins and their wire (20 fF)
takes 42.5 ps, so L - G is about 95 ps. Early derate on the gate's clock path
takes about 10 ps more.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - item (ps)
     - enable rising
     - enable falling
   * - half cycle left after the input delay
     - 471.5
     - 471.5
   * - gate-to-leaf offset L - G
     - -95.0
     - -95.0
   * - early derate on the gate's clock path
     - -10.0
     - -10.0
   * - ENA setup of ``ICGx1_ASAP7_75t_R`` (30 ps slews)
     - -65.4
     - -48.3
   * - setup uncertainty
     - -28.3
     - -28.3
   * - window
     - 272.8
     - 289.9
   * - port driver ``BUFx4_ASAP7_75t_R`` into 1.5 fF
     - 36.0
     - 42.2
   * - ``OR5x1_ASAP7_75t_R`` (5 valids), into 2 fF
     - 41.9
     - 85.1
   * - ``OR2x2_ASAP7_75t_R`` with the other 3 valids and ``core_enable_q``
     - 30.4
     - 37.8
   * - path with 5% late derate
     - 113.7
     - 173.4
   * - margin
     - 159.1
     - 116.5

The table is the plan's estimate. As built the path is longer and L - G larger: the
gate is an ``ICGx4_ASAP7_75t_R`` behind the tree's capture root, the valid pins reach
it through their port buffers and the wire along the stretch, and on run 30 sign-off
read 222.6 ps from pin to ENA with L - G at 106.6 ps. Sign-off's worst capture-gate
enable setup at SS was 40.2 ps on run 30, 50.4 ps on run 34 and is 25.1 ps on run 35
(``u_input.g_core[7]``), where the repairs gave the enable's OR gates LVT and RVT
cells. The clock report gives the same margin for each layout. The margin is timed with
the capture ranks' real arrivals, which on run 35 lie from 16.7 ps before to 15.7 ps
after the mean at SS, so the plan's allowance for a rank 40 ps early is not needed.

Why a hub gate misses
~~~~~~~~~~~~~~~~~~~~~

A gate at the hub sees its edge at G = 90 to 110 ps while the leaves see theirs at
260 to 310 ps, so L - G is 150 to 220 ps instead of 95 ps. Its enable would also
gather the valids of all eight cores. Core 0's stretch lies about 72 um west of the
hub and 51.5 um north of it, which takes about 124 um of wire in two buffered
segments (Elmore delay about 6.4 ps each with the kit's M5 values).

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - hub gate, L - G = 175 ps (ps)
     - RVT
     - LVT
   * - window, enable rising (471.5 - 175 - 5 - 65.4 - 28.3)
     - 197.8
     - 197.8
   * - window, enable falling (setup 48.3 ps)
     - 214.9
     - 214.9
   * - port driver, OR4x1 and OR2x2 at the stretch, buffer, two wire segments,
       OR4x1 and OR2x2 at the hub, OR2x2 with reset, rising, derated
     - 313.8
     - 249.8
   * - the same path falling, derated
     - 415.9
     - 314.3
   * - miss, rising and falling
     - 116, 201
     - 52, 99

The gate misses in every threshold voltage, and by 45 ps more at L - G = 220 ps.
The first code after idle would then not be captured, and the 6-cycle latency could
not hold. The capture gates exist for that reason.

Regional enables
~~~~~~~~~~~~~~~~

A regional enable is launched by a hub flop on the ungated branch at leaf time L
and captured by the gate at G. Its window is 943 - 1.05 (L - G) - t_cq - t_setup -
28.3 ps. With ``SDFHx1_ASAP7_75t_R`` clock-to-output of 90.7 ps (95.2 ps derated)
and the gate setup of 65.4 ps, this is about 570 ps at L - G = 175 ps and 523 ps at
the worst planned 220 ps. An enable register placed beside its gate uses a few
picoseconds of that. The longest regional enable path is ``v1``, from the
``core_enable_q`` flops at the pin stretches to the input gate, about 124 um of
buffered wire and an OR of 8 and of 3. It takes about 301 ps falling in RVT cells
with derate, which leaves at least 222 ps.

Trunk
~~~~~

The trunk is one ``BUFx24_ASAP7_75t_L`` beside the mclk pin, driving a 98 um route
on M6 straight to the hub. The six gate clock pins (2.06 fF each) and the root of
the ungated branch load its far end with about 16.5 fF. The constraints put a
``BUFx4_ASAP7_75t_R`` driver on the mclk port, which takes 41.2 ps into 4 fF. The
BUFx24 takes about 39 ps into 34 fF, and the route (1.16 kOhm and 17.2 fF with the
kit's M6 values) adds 29 ps by the Elmore sum. That gives 109 ps against 110 ps, too
close to rely on. The trunk route is therefore drawn at double width, which halves
its resistance and, with about a quarter more capacitance, brings the arrival to
about 97 ps (estimate).

As built, the trunk also carries the root of the capture gates and the roots of the
five regions' direct sinks, ``BUFx12f_ASAP7_75t_L`` of 2.26 fF each, so its far end
holds 28.1 fF. Release 1.4's route runs 95.7 um, from the root at 1 um inside the
core to the hub. By the same sum at double width (0.57 kOhm and 21.1 fF), the port
driver's 41.2 ps, the BUFx24's 42.7 ps into about 49 fF and 22.0 ps of route give
105.9 ps, a bound 4 ps under the limit. The routed layouts read far less (57.9 ps at
SS on run 30's 97.6 um route, 58.7 ps on run 35's 95.7 um), and the clock report of
each layout gives the figure that the target judges.

As built, the hub also holds the root buffers of the ungated branch, of the capture
gates and of the direct sinks of each region with leaf gates, and every gate is sized to
``ICGx4_ASAP7_75t_R``. A leaf gate is any gate behind a regional one. Every region but
the input region has some: each settings word of the register access (35 gates in the
reduction, droop, histogram, trace and calibration regions), the droop window entries
(576) and each monitor's pointer, fill bit and sum (64) in the droop region, and the
threshold words (64) and the six stages of the calibration pipeline in the calibration
region. Of the 759 gates, 6 are regional, 8 capture and 745 leaf gates. A leaf gate
whose flops spread over more than 45 um, or that has more than 24 flops, drives them
through leaf buffers, and one that drives more than 12 flops itself is sized to
``ICGx8DC_ASAP7_75t_R``, because 16 flops behind an ``ICGx4`` saw up to 62.5 ps of
edge at TT against the 60 ps that clock pins allow (run 24). The SRAM clock pins of a region are driven by one buffer per
macro beside its pins, and these buffers hang on a branch buffer of their own that is
fed from the region's gate and stands beside the root of the region's tree. The
regions, the SRAM branches and the roots at the hub are balanced against each other
with delay buffers, which stand beside the buffers they delay, so that the route from
the hub is driven by a gate or a root buffer. The SRAM branches are delayed until
their latest pin arrives just before the mean of their region's flops, because an
SRAM clocked late needs more hold buffers on its inputs.

The sinks of the tree are the clock pins of registers and SRAMs. The clock pins of
the gates are nodes of the tree, and sign-off times their enables. The window entry
gates see their edge 40 to 80 ps before their flops. The clock report of the routed
layout gives 58.7 ps of gate arrival, 307.6 ps of insertion and 33.2 ps of skew at SS
(run 35).

Gated share and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the planned window of 16, of about 16,800 mclk flops, the 896 capture flops
(5.3%) would sit behind the capture gates and about 150 (under 1%) on the ungated
branch, about 94% behind a regional gate. As built at a window of 9 there are
11,632 mclk flops, of which 896 are capture flops and 211 are on the ungated
branch, so 10,525 (90.5%) sit behind a regional gate (target at least 90%). With valids low and the ring
quiet, the last valid code closes the capture gate after edge 2 and the last
regional gate after edge 7. Only the trunk, the ungated branch, the loop tick (one
edge in ``2^P`` for the reduction and loop regions) and leakage then draw power.
The idle ratio is measured on the testbench's workload run, between its idle and
workload windows, and is set by that run.

Shift mode
~~~~~~~~~~

In the ``shift`` mode ``scan_en`` drives the test enable (SE) of every clock gate
(the six regional gates, the eight capture gates and the 745 leaf gates), so every
gate is open while the chains shift. A reset also forces every regional
gate open, so synchronous resets reach gated registers.

Resets and crossings
--------------------

Each domain has its own active-low reset, asserted asynchronously and released at
any time. It is synchronized in its own domain by a ``reset_sync``, which is
bypassed when ``scan_mode`` is high. Functional registers reset synchronously,
because no ASAP7 scan flop has an asynchronous reset.

Before a domain's own logic resets, every domain that shares a crossing with it
must know. Each reset is therefore also synchronized, assertion and release, into
each far domain by a plain two-flop synchronizer of the far clock. The resetting
domain's logic resets only after a fixed delay, a shift register of its own
synchronized reset, and leaves reset the same number of cycles after the input
rises. The delay must exceed the far synchronizer's time, two far edges and up to
one far period of phase.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - reset
     - far domains
     - far synchronizer time
     - own delay after its synchronizer
   * - ``mclk_rst_n``
     - pmc_clk, ring_clk
     - 3 x 2 ns = 6 ns, 3 x 10 ns = 30 ns
     - 40 mclk cycles = 37.7 ns
   * - ``pmc_rst_n``
     - mclk
     - 3 x 0.943 ns = 2.8 ns
     - 4 pmc_clk cycles = 8 ns
   * - ``ring_rst_n``
     - mclk
     - 2.8 ns
     - 2 ring_clk cycles = 20 ns

The far-side copies drive the far ports directly (``pmc_volt_ready`` and
``pmc_req_valid`` for an mclk reset, the ring node's not-ready answer), so those
ports change only at their own clock's edges and accept nothing once the reset is
known. For an mclk reset a second far-side copy, synchronized from the end of the
delay line, keeps the far ports closed until the mclk logic has left reset. The longest own path from a reset pin to reset logic is 4 ring_clk cycles
(40 ns), and the specification asks each reset to be held low for 100 ns.

Every crossing is a four-phase request and acknowledge, with ``sync_2ff`` on both
signals and data held until the acknowledge. The held data registers have no reset,
so a request that the far side has already seen still carries its data.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - crossing
     - data
   * - ring_clk to mclk
     - register or SRAM access (address, write data, command)
   * - mclk to ring_clk
     - read data and status
   * - pmc_clk to mclk
     - accepted voltage code
   * - mclk to pmc_clk
     - 16-bit request word

``pmc_if`` keeps the last accepted voltage code, and a flag that one was taken,
through a reset of the mclk domain alone. It sends the code again when the mclk
domain leaves reset. That arrival is an operating-point change and starts a pass,
so the thresholds never stay at their reset value while the PMC holds a voltage.

Constraints
-----------

The constraints follow the budgets of the specification's limits: each port delay is
a share of its clock's period counted from the mean clock arrival at the block's
registers. After the clock tree the constraints take that arrival as the clock pin of
the register nearest the mean at every corner (``at_mean_arrival``), and before it as
the ideal clock. The monitor inputs have at most 50% of the mclk period and at least
0%, the throttle outputs the same, and the PMC, ring and scan ports 40% and 0% of their
own clock's period.

The minimum of 0% makes the monitor inputs the block's hardest hold paths. The
reference register's clock path carries the early derate and the capture flop's the
late one, and the timer gives the reference path of an input delay no reconvergence
credit against the capture path. On run 16 at FF the reference register saw its
clock at 156.9 ps and the capture flop of ``mon_code[0]`` at 183.2 ps, against a mean
of 171.5 ps. With 8 ps of hold uncertainty and 6.1 ps of hold time, an input needs
about 40 ps from its pin to the flop's D.

That delay is a design element, one cell for each input. After the clock tree the
port buffer of an input that feeds only capture flops becomes the smallest of
``HB2xp67``, ``HB3xp67`` and ``HB4xp67`` (33 to 50 ps at FF) that meets hold with 10 ps
and keeps setup. A ``mon_valid`` input keeps a fast port buffer, because it also
drives its core's capture-gate enable, the block's worst setup path, and gets its
cell in front of the capture flop. After routing each cell is sized again on
extracted parasitics, and where the largest falls short of 6 ps a second cell goes in
front of the flop. The repairs leave these cells and nets alone.

The routed repair reads the layout's parasitics from the same open extractor, rules and
via resistances that sign-off uses, so that its hold agrees with sign-off's. The layout
tool's own extractor gave about 15% more capacitance per net, which let the repair read
the monitor inputs up to 6 ps better than sign-off (run record, Hold correlation of
the routed repair). The repair keeps 7 ps of hold on the inputs' registers and 5 ps
elsewhere. The 2 ps more on the inputs covers the choice of the reference register,
which put the flow's reading of these inputs from 1.6 ps above to 1.9 ps below
sign-off's in runs 29, 34 and 35. The reset inputs have a hold check in the shift mode alone, which the
shift-mode repair after the clock tree pads on placement estimates. It keeps 10 ps,
because routing took 1.6 ps from the ring reset input's hold in run 25 and 3.1 ps in
run 34, which left 4.9 ps.

The constraint's form stays. An input delay given as the mean arrival itself, with
no reference register, would carry no derate on a reference path, but one number
cannot serve both corners of the layout tool's two-corner session, so the flow would
repair hold at SS against the FF mean. A reference register inside each capture rank
earns no reconvergence credit either, and it would break the 0% bound wherever the
rank's clock arrives after the mean. The reference therefore stays the register
nearest the mean, and the capture gates' enable margin moves by up to 2.8 ps with the
choice between registers that tie for that mean.

Test
----

Scan replaces every functional flop with an ASAP7 scan flop after the floorplan.
The 18 chains stay within one clock domain: chains 0 to 15 in mclk, chain 16 in
pmc_clk and chain 17 in ring_clk. They are stitched by location after global
placement, and no chain ends on a synchronizer's first stage (``meta_q``). The
scan flops have only an inverting output, so a chain may invert its data.

The ``shift`` mode runs all three clocks at 100 MHz with ``scan_mode`` and
``scan_en`` high. ``scan_mode`` bypasses the reset synchronizers and the delay
lines, so the tester drives each reset from its pin. ``scan_en`` selects the scan input of every flop and
forces every clock gate open. Every port has a budget of 40% of the 10 ns shift
period. With about 16,800 mclk flops in 16 chains, an mclk chain holds about 1,050
flops, and the first synthesis sets the exact lengths.

Floorplan
---------

The outline is a rectangle twice as wide as tall, at 54% starting utilization of
cells and macros over the core area. The macro area is 8 x 6.08 x 16.80 + 2 x
16.72 x 42.00 + 8.36 x 42.00 = 2,572.8 um2 (LEF sizes). The plan estimated 8,900 um2
of cells and a core of 206.1 by 103.1 um. Releases 1.0 to 1.3 kept an outline sized
once from the netlist of the window of 9 (7,934 um2 of cells), a die of 199.26 by
100.71 um, which release 1.3's smaller netlist filled to only 51.9%.

Release 1.4 sizes the outline from release 1.3's netlist. Its 7,496.7 um2 of cells,
each flop at the area of its scan twin, and the 2,572.8 um2 of macros at 54% need
18,647 um2 of core. With W = 2H, H is 96.56 um, which rounds to 358 rows of 0.27 um,
and W to 3,580 sites of 0.054 um. The core of 193.32 by 96.66 um (18,686 um2) starts
at 53.9%, and at 53.98% in the floorplan check, which also counts the tie cells. Four
rows of margin on every side leave room for the pins and the ends of the power straps,
so the die is 195.48 by 98.82 um (19,317 um2). The outline is frozen as these
coordinates, and any change of the netlist that moves the utilization out of 53% to
55% sizes it again.

::

    north pins:   core 0  |  core 1  |  core 2  |  core 3
   +------+--------------------------------------------------+-------+
   | CAL  | input, thresholds, slack, core min  (cores 0-3)  | TRACE |
   | SRAM | droop filters cores 0-3                          |  odd  |
   | ring |                                                  | thrtl |
   mclk ==== trunk ===== cluster min ==== HUB ===========      PMC    east pins
   |      | droop filters cores 4-7                          | vloop |
   | HIST | input, thresholds, slack, core min  (cores 4-7)  | TRACE |
   | x8   |                                                  | even  |
   +------+--------------------------------------------------+-------+
    south pins:   core 4  |  core 5  |  core 6  |  core 7

Each core's tile runs from its edge toward the centre line in pipeline order:
capture gate and capture rank in the middle of its pin stretch, bubble correction,
thresholds and slack, core minimum, droop filter.

Macros
~~~~~~

Positions are the lower-left corners in core coordinates for the 193.32 x 96.66 um
core. Every macro is flush with the core edges, because row pieces under 14 um
beside a macro get no tap cells. No macro is rotated. The macros have their signal
pins on M4 along their west side, so a macro that faces east is mirrored (MY). The
placement script puts each macro's pins on tracks, which moves it by up to 0.06 um.

.. list-table::
   :header-rows: 1
   :widths: 36 18 16 14 16

   * - instance
     - master
     - position (um)
     - orientation
     - pins face
   * - ``u_cal.u_ram.u_macro``
     - ``fakeram7_256x32``
     - 0, 54.66
     - MY
     - east
   * - ``u_trace.u_ram_odd.u_macro``
     - ``fakeram_256x64``
     - 176.6, 54.66
     - R0
     - west
   * - ``u_trace.u_ram_even.u_macro``
     - ``fakeram_256x64``
     - 176.6, 0
     - R0
     - west
   * - ``g_hist[c].u_hist.u_ram.u_macro``, c = 0 to 3
     - ``fakeregfile_32x46``
     - 10.08 c, 16.896
     - MY
     - east
   * - ``g_hist[c].u_hist.u_ram.u_macro``, c = 4 to 7
     - ``fakeregfile_32x46``
     - 10.08 (c - 4), 0
     - MY
     - east

The register files form two rows of four in the south-west corner, 40.3 um wide
and 33.7 um tall, each with a pin channel of 4.0 um to its east. In releases 1.0 to
1.3 the rows abutted, and the lowest VSS stripe of each upper file lay 0.048 um above
the M4 obstruction of the file below. The grid generator dropped the cuts from that
stripe to M5 for their spacing, so 1 of the 11 VSS stripes of each upper file reached
the grid only through the macro. The upper row now stands 0.096 um above the lower,
which is M4's wide-metal spacing of 0.072 um rounded up to whole M4 pitches so that
the pins stay on tracks. At one pitch (0.048 um) the two files' M4 obstructions broke
that spacing. The floorplan check requires a cut on every M4 supply stripe of every
macro.

Keep-outs
~~~~~~~~~

Every macro has a keep-out of 2 um on each side, in which the rows are cut, so
the halo holds no cells and leaves no short row pieces. The 4.0 um pin channels
east of the register files lie wholly within the halos of their neighbours and hold
no cells, except east of the fourth column, where nothing stands beyond the halo and
the outer 2 um of the channel holds rows. The gap between the two trace SRAMs, 12.66
um less the halos, stays open because its rows reach the rest of the core. Pins keep
2.1 um clear of a macro's edge.

Pins
~~~~

Pins on the north and south edges use M5 and pins on the east and west edges use
M4, both at a 0.048 um track pitch. The free edge leaves out the macros and 2.1 um
beside each, which is the keep-out and 0.1 um for the macros' move onto tracks. The
pins of a stretch are spread evenly over it, and each takes the track nearest its
place. The last column gives the pitch in tracks, and a pitch of three or more leaves
at least two free tracks between neighbours.

.. list-table::
   :header-rows: 1
   :widths: 12 36 10 26 16

   * - edge
     - ports
     - pins
     - free edge (um)
     - pitch (um, tracks)
   * - north
     - monitors 0 to 31 (cores 0 to 3), 112 pins a core
     - 448
     - 193.32 - 8.36 - 16.72 - 4.2 = 164.04, 41.01 a core
     - 0.366, 7.6
   * - south
     - monitors 32 to 63 (cores 4 to 7), 112 pins a core
     - 448
     - 193.32 - 40.32 - 16.72 - 4.2 = 132.08, 33.02 a core
     - 0.295, 6.1
   * - east
     - ``thr_level``, both PMC handshakes, ``pmc_clk``, ``pmc_rst_n``
     - 46
     - 96.66 - 2 x 42.0 - 4.2 = 8.46
     - 0.184, 3.8
   * - west, below ``mclk_rst_n``
     - ``scan_out``, ``scan_in``, ``scan_en``, ``scan_mode``
     - 38
     - from the register files to 1 um below ``mclk``: 11.53
     - 0.304, 6.3
   * - west, above ``mclk``
     - ring, ``ring_clk``, ``ring_rst_n``
     - 20
     - from 1 um above ``mclk`` to the calibration SRAM: 3.23
     - 0.162, 3.4

Each core's 112 monitor pins (96 code, 8 valid and 8 edge bits) lie in one
contiguous stretch of its edge, cores in index order from west to east, with the 8
``mon_valid`` pins in the middle of the stretch beside the capture gate. The east
pins pass between the two trace SRAMs, in the order of release 1.3, which from the
south is ``thr_level[15]`` down to ``[8]`` (cores 7 to 4), the PMC ports, and
``thr_level[7]`` down to ``[0]`` (cores 3 to 0).
``mclk`` sits at the middle of the west edge (y = 49.41 um in die coordinates),
inside the free span from 36.88 to 53.64 um, with ``mclk_rst_n`` 0.5 um below it.
Every side and every order is that of release 1.3, and only the positions move. The
integration notes give each pin's position.

Power grid
----------

Signals use M1 to M7. The supply grid is built from these layers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - layers
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - role
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - vertical straps, joining the macros' M4 supply stripes
   * - M6
     - 0.288
     - 5.4
     - horizontal straps
   * - M7
     - 0.544
     - 10.8
     - vertical straps between M6 and M8
   * - M8
     - 2.0
     - 6.0
     - upper straps, 1.0 um apart, the widest M8 and its wide-metal spacing
   * - M9
     - 1.6
     - 16.0
     - upper straps, which are the block's supply pins
   * - M5 over the SRAMs
     - 0.312
     - 1.536
     - a VDD and a VSS strap on either side of each register file's middle
   * - M6 over the SRAMs
     - 0.288
     - 2.7
     - horizontal straps joined to the M7 straps

M8 and M9 carry nothing else. Every pair of layers is joined where they cross, with
cuts at a pitch of 0.078 um between M6 and M7 and 0.114 um above, because the kit's
default via arrays break the cut spacing rules there. A stack of vias from M6 straight
to M9 would leave M7 pads wider than M7 allows across its direction, so M7 carries
straps of its own. The macros bring VDD and VSS out as M4 stripes across their full
width. A register file is 6.08 um wide, so the M5 pitch must stay below 6.08 um to put
a VDD and a VSS strap over every register file, and 5.4 um does. The drop analysis
feeds each SRAM at one point in the middle of its M4 pins, so the SRAM straps stand on
either side of that point. With the core straps alone a register file dropped 7.3%.

Every core strap counts its offset from the core's lower-left corner, where the
register files stand, so the 193.32 by 96.66 um core of release 1.4 keeps the files'
M5 to M9 straps where they were. The pitches are kept for that reason, because the
register files' feed points set the drop. In core coordinates M8 holds 16 VSS straps
from y = 0 and 16 VDD straps from y = 3 um, the last ending at 95 um, and M9 holds 12
VSS straps from x = 3.2 um and 12 VDD straps from x = 6.4 um, the last ending at
184.0 um, 9.3 um inside the east edge. Over release 1.3's larger core each layer had
one VSS strap more, the 17th M8 strap at the north edge and the 13th M9 strap over
the trace SRAMs, which a pitch of 6 and 16 um no longer fits. Each trace SRAM now
has one VDD and one VSS M9 strap. On the other macros the straps fall at other
places: the calibration SRAM moved down 1.89 um, so its M6 and M8 straps moved, and
the trace SRAMs moved 3.78 um west, so their M5, M7 and M9 straps moved, and the odd
one also its M6 and M8 straps.

For the IR analysis each macro draws the power of its Liberty view in the workload run
plus 3 mW (``fakeram_256x64``), 2 mW (``fakeram7_256x32``) or 1.5 mW
(``fakeregfile_32x46``); a register file draws 7.33 mW in all, 10.5 mA. The standard
cells draw what the workload run gives. The static drop limit is 3% of each rail. Drops
of the block grid and of the chip grid above it add, so the limit is shared between the
two levels. The block grid holds its own drop, measured from its M9 pins, to half the
limit (1.5%), which leaves the other half to the chip grid.

The grid as first built, with M8 at 1.6 um on a 16 um pitch, met that share at the
standard cells but not at the register files, which dropped 2.79% on VDD and 2.48% on
VSS in release 1.0 (run 15). Each register file took its current through the one M7
strap of each net that crosses it, fed over one M8 strap per 16 um from M9 straps up to
9 um away; M8, the M7 strap and the cut array between them gave two thirds of the drop.
Release 1.1 added M8 straps over the register files as a metal-only change of the routed
layout. Because M8 carries no signals, release 1.2 draws M8 as dense as its wide-metal
spacing allows over the whole core, which serves the register files and the standard
cells alike and needs no coordinates. On run 35 sign-off reads 1.39% on VDD, at a
register file's feed point, and 1.26% on VSS, at an SRAM clock buffer beside the
register files, within the block's share. The layout tool's own analysis reads 1.62%
and 1.37%. The goal judges sign-off's figure, and most of the two programs' gap lies
in the layers where a load's current enters the grid (the run record of release 1.4, Drop in both programs).

Size
----

The plan estimated 42,100 cells and 50,100 placed instances at a window of 16,
with 21,100 cells in the droop filters. The first synthesis at 943 ps counted
more, because ASAP7's scan flops have only an inverted output and the
polarity-keeping synthesis puts an inverter behind most registers. The counts in
this table are those of release 1.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``DROOP_WINDOW``
     - cells after synthesis
     - registers
     - placed instances
   * - 8
     - 40,689
     - 11,023
     - 47,670
   * - 9 (built)
     - 44,877
     - 11,791
     - 52,194
   * - 10
     - 46,219
     - 12,431
     - 53,984
   * - 16
     - 51,986
     - 16,271
     - 61,087

``DROOP_WINDOW`` (8 to 32, planned 16) is the sizing parameter. Each step adds 640
window bits (64 monitors of 10 bits) and 64 entry clock gates with their
oldest-sample multiplexer inputs, about 1,000 to 1,700 cells. Each window entry
has its own clock gate, so an entry is clocked only in the cycle in which it is
written and needs no hold multiplexer. Without those gates the window of 16 took
72,743 cells. The window of 8 comes nearest 50,000 placed instances, but it
leaves 89.8% of the mclk flops behind a regional gate, because the 896 capture
flops and the 211 flops of the ungated branch are a fixed count. The window is
therefore built as 9 (90.5%), the smallest that meets the 90% target. SLVT cells
must stay at or below 32% of the cells.

A register that holds its value needs a multiplexer from its own output, and with
the kit's flops and the cells that the platform allows this costs an AO32x1 and an
INVx1 for every bit. Releases 1.2 and 1.3 take that loop away where the design allows it.
The slack register and the core and cluster minima are read only behind their valid
bits, so they load at every open edge of their region. The droop window entries
store the complement of the slack they load (``entry_q_n``), because the slack flop
gives only its inverted output and the entries' one reader takes them inverted. The
threshold words are written only by a calibration pass and sit behind a clock gate
for each monitor's pair of words (``u_thresh.g_word[m].u_word_gate``) on the
calibration region's clock. In release 1.3 the registers that hold between writes
get clock gates too: each settings word of the register access (``config_word``,
35 words and 313 bits, which store their complement so that the reader and the
write data both take a flop's QN), each monitor's pointer, fill bit and sum in the
droop filters (64 gates, 1,216 bits, whose synchronous reset stays a gate in front
of D), and each stage of the calibration pipeline (6 gates). The loops that remain
are in the voltage loop, the ring interface, the throttle, the trace unit, the
histogram banks and the PMC interface.

Synthesis runs at its highest effort. The release 1.3 RTL then gives 39,746 cells
(39,735 without the SRAMs, against the goal of 40,000), where the default effort
gives 40,929 and the release 1.2 RTL at the highest effort 41,513. The margin of 265
cells is small, and any change of the RTL draws the netlist anew, so the count is
taken again after every RTL change.

The layout adds the clock tree, the repairs' buffers and the hold delay to the
netlist. The counts below leave out taps, edge cells and fill.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - stage
     - run 15 (release 1.0, 1.1)
     - run 23 (release 1.2)
     - run 30 (release 1.3)
     - run 35 (release 1.4)
     - hold buffers, runs 15, 23, 30, 35
   * - synthesis
     - 44,877
     - 42,007
     - 39,746
     - 39,746
     - 0, 0, 0, 0
   * - final
     - 53,059
     - 48,687
     - 45,680
     - 45,587
     - 2,332, 1,189, 500, 405

Release 1.2 also gives each monitor input one delay cell inside that count: 832 port
buffers are HB2xp67 to HB4xp67, and 10 inputs had a second cell in run 23, 46 in
run 30 and 88 in run 35. Release 1.3 lets no repair pad an end that meets its hold
margin, which the layout tool otherwise does for coupling and variation that sign-off
does not model, so run 30 has 500 hold buffers where run 23 had 1,189. Run 35 has 405,
65 of them from the shift-mode repair, which keeps 10 ps for the reset inputs.

Verification
------------

The reference model and the self-checking testbench are written from the Bourne-AVS
interface specification, the testbench by an engineer other than the RTL's author.
The testbench has the following runs.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - checks
     - figure
   * - workload
     - all 64 codes valid every cycle with varied codes, then an idle stretch
       for the idle power window
     - ``codes_per_cycle`` (64)
   * - wake
     - idle and wake, sleeping cores among running ones, single and
       alternate-cycle codes, first code after idle
     - ``code_to_throttle_cycles`` (at most 6)
   * - recal
     - operating-point changes singly and as a fast ramp, ``CAL_BAND`` writes,
       thresholds read back
     - ``recalibration_cycles`` (at most 80)
   * - throttle
     - hysteresis, dwell in valid samples, no fall during a pass
     -
   * - droop
     - window filling, depth, droop flags in the trace and the request word
     -
   * - hist
     - setup with the cluster idle, single, alternate and same-bin samples,
       readout, clear, refusals while running
     -
   * - trace
     - setup and arm while idle, each trigger, gaps in the post-trigger count,
       stop while the cores sleep, refused readout
     -
   * - loop
     - request words, mid-period droop, idle periods, outstanding requests
     -
   * - reset_mclk
     - mclk reset alone in mid-traffic, access in the first cycle after it,
       resent voltage code
     -
   * - reset_pmc
     - pmc_clk reset alone in mid-traffic, access in the first cycle after it
     -
   * - reset_ring
     - ring_clk reset alone in mid-traffic, access in the first cycle after it
     -
   * - ring
     - packet format, hop counts, responses, bad addresses, dropped second
       request
     -

The sign-off command checks the testbench on the RTL and the netlists, coverage,
mutants, equivalence, crossings, timing in both modes at SS and FF, the layout, the
power grid and the static IR drop. The project's own scripts cover the rest: a scan
shift simulation through every chain, a four-state simulation of the testbench in
which no control output is unknown once its domain's reset has acted, the
per-region clock report with the idle power ratio, the SLVT share, and the
floorplan and scan check that holds the placed design to the outline,
utilization, keep-outs, pin sides and stretches, macro positions and orientations,
chains and routing layers.

Units whose clocking changes without a change of function are run beside their
earlier release in lockstep benches (``make lockstep``, ``tests/lockstep``). For release
1.3 the droop filter, the calibration unit and the register access of 1.3 and of 1.2
(taken from the repository's history) share clocks and random inputs for 10 seeds of
100,000 cycles each, with resets at random moments and the region clocks free, opened
as the hub opens them, or gated at random, and every output is compared at every
cycle. ``make lockstep-bad`` shows each bench failing on a planted fault: a changed
reset value, a gate enable without the reset, and a stage gate with the wrong enable.
The benches compare the ports only, with ``scan_en`` low and without delays. A gate
enable that is wider than needed passes them, because it changes nothing at the
ports.

``make port-proof`` proves the same three units equal at their ports to their release
1.2 copies with the equivalence checker, with ``scan_en`` held low, registers not
paired and one reset tick at the start. The 1.3 unit is synthesized, and its netlist
is proved equal to both releases' RTL. ``make port-proof-bad`` shows each planted fault
of the lockstep benches refuted with a difference. The proof leaves out scan mode,
glitches and crossings between the register access's clocks, and droop windows other
than the block's.
