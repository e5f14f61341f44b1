Bourne-AVS interface specification
==================================

Bourne-AVS (block ``bourne_avs``) gathers the 64 critical-path monitors of one
eight-core cluster, turns their thermometer codes into a 2-bit throttle level
for each core every mclk cycle, records slack in histograms and a trace, and
runs a slow proportional-integral voltage loop with the power-management
controller (PMC). This document gives everything that is seen at the ports and
through the configuration ring, to the precision that a testbench needs. The
plan, floorplan and clocking are in the Bourne-AVS design specification.

Ports
-----

Monitor ``m`` (0 to 63) belongs to core ``m / 8``. Its code is
``mon_code[12m+11:12m]``, and its valid and edge-phase bits are
``mon_valid[m]`` and ``mon_edge[m]``. Core ``c`` owns ``thr_level[2c+1:2c]``.

================== ===== ====== ========== ===============================================
port               dir   width  clock      function
================== ===== ====== ========== ===============================================
``mclk``           in    1                 main clock, 943 ps
``mclk_rst_n``     in    1      async      mclk domain reset, active low
``mon_code``       in    768    mclk       thermometer codes, 12 bits a monitor
``mon_valid``      in    64     mclk       code of that monitor is valid this cycle
``mon_edge``       in    64     mclk       edge phase of the code, 0 rising, 1 falling
``thr_level``      out   16     mclk       throttle level of each core, 0 to 3
``pmc_clk``        in    1                 PMC clock, 2 ns, asynchronous to mclk
``pmc_rst_n``      in    1      async      pmc_clk domain reset, active low
``pmc_req_valid``  out   1      pmc_clk    voltage request offered
``pmc_req_data``   out   16     pmc_clk    voltage request word
``pmc_req_ready``  in    1      pmc_clk    PMC takes the request
``pmc_volt_valid`` in    1      pmc_clk    PMC offers a voltage code
``pmc_volt_code``  in    8      pmc_clk    voltage code now applied to the cluster
``pmc_volt_ready`` out   1      pmc_clk    block takes the voltage code
``ring_clk``       in    1                 configuration ring clock, 10 ns, asynchronous
``ring_rst_n``     in    1      async      ring_clk domain reset, active low
``ring_in_valid``  in    1      ring_clk   byte on ``ring_in_data``
``ring_in_data``   in    8      ring_clk   ring byte from the previous node
``ring_out_valid`` out   1      ring_clk   byte on ``ring_out_data``
``ring_out_data``  out   8      ring_clk   ring byte to the next node
``scan_mode``      in    1      static     1 in scan test: reset synchronizers bypassed
``scan_en``        in    1      static     1 during scan shift: every clock gate open
``scan_in``        in    18     shift      scan chain inputs
``scan_out``       out   18     shift      scan chain outputs
================== ===== ====== ========== ===============================================

In functional operation ``scan_mode`` and ``scan_en`` are held at 0. A transfer
on either PMC interface takes place at a ``pmc_clk`` rising edge at which both
its valid and its ready are high. A valid, once raised, stays high with its data
held until the transfer, except once a reset of the logic behind the port has
been made known to the port's own clock domain (see Resets).

Number formats
--------------

============== ======================= ==============================================
quantity       format                  range
============== ======================= ==============================================
position       unsigned integer        0 to 12
threshold      unsigned 4.4            0 to 15.9375 positions (0x00 to 0xFF)
slack          signed 6.4, 10 bits     -32 to 31.9375 positions
voltage code   unsigned 8 bits         PMC's code, larger is higher voltage
reciprocal     unsigned 4.12, 16 bits  0 to 15.9998
fraction f     unsigned 1.8, 9 bits    0 to 1 (0 to 256)
============== ======================= ==============================================

Monitor path
------------

Position
~~~~~~~~

Bit ``i`` of a code is 1 when stage ``i`` of the delay line has passed the
edge. With ``t[-1] = 1`` and ``t[12] = 0`` taken as fixed, each bit is first
replaced by the majority of itself and its two neighbours,
``c[i] = maj(t[i-1], t[i], t[i+1])`` for ``i`` = 0 to 11. The position ``p`` is
the index of the lowest 0 in ``c``, or 12 when ``c`` is all ones. A single
bubble is so removed; a code with more disorder still gives a position from
the rule above.

Slack
~~~~~

The slack of monitor ``m`` is ``s = 16 p - T[m][e]``, in units of 1/16
position, where ``e`` is the code's ``mon_edge`` bit and ``T`` the threshold of
that monitor and phase. Thresholds are written only by the calibration unit.
Only valid codes have slack; an invalid monitor takes part in nothing below.

Core and cluster minimum
~~~~~~~~~~~~~~~~~~~~~~~~

For each core with at least one valid monitor in a cycle, the core sample is
the smallest slack of its valid monitors and that monitor's index within the
core (0 to 7). The cluster sample, present when any core has a sample, is the
smallest core slack and the monitor index ``8c + i`` (0 to 63). Among equal
slacks the lowest index wins.

Throttle
~~~~~~~~

Each core has a level ``L`` (0 to 3) and a dwell count ``n``. At each core
sample with slack ``s``:

1. The rise target is 3 if ``s < UP3``, else 2 if ``s < UP2``, else 1 if
   ``s < UP1``, else 0 (signed comparisons).
2. If the target is above ``L``, ``L`` takes the target at once and ``n`` is
   cleared.
3. Otherwise, if ``L > 0``, ``s >= DOWN[L]`` and no recalibration is active,
   ``n`` counts up. When ``n + 1`` reaches or passes ``DWELL`` (a ``DWELL`` of
   0 acts as 1), ``L`` falls by one and ``n`` is cleared.
4. In every other case ``n`` is cleared.

A core without a sample holds ``L`` and ``n``. ``thr_level`` is the level
register itself. A recalibration is active, for this rule, from the edge at
which the calibration unit registers an operating-point change to the edge at
which it writes the last threshold of its pass, both included.

Latency
~~~~~~~

A code at the pins in cycle 0 (with its valid bit high) acts on
``thr_level`` from cycle 5: the level register that it changes is loaded at the
fifth mclk rising edge after cycle 0 began. This holds for every code,
including the first valid code after any idle time, and is the figure
``code_to_throttle_cycles`` of the testbench (limit 6). Codes may arrive in
every cycle, so the throughput is 64 codes a cycle.

Droop filter
~~~~~~~~~~~~

Each monitor has a window of the last ``W`` slack samples of its valid codes,
``W = DROOP_WINDOW`` (8 to 32, built as 9), with a fill count and a running
sum ``S``. At each valid sample ``s`` of the monitor:

- a droop is flagged if the window is full and ``W (s + DEPTH) < S``, which is
  ``s`` below the window mean by more than ``DEPTH``;
- then ``s`` enters the window, pushing out the oldest sample once it is full.

The window of a monitor is emptied only by a reset of the mclk domain. A core's
droop flag for a cycle is the OR over its monitors.

Histograms
~~~~~~~~~~

Bank ``c`` counts the core samples of core ``c`` while its bit of
``HIST_RUN`` is set. A sample with slack ``s`` counts in bin
``min(31, (s - HIST_BASE) >> HIST_SHIFT)`` when ``s >= HIST_BASE``, and in bin 0
otherwise. Counts are 46 bits and saturate at 2^46 - 1. Every sample counts
exactly once, however samples follow each other; the bank's internal
forwarding makes back-to-back samples of one bin count correctly. A sample
counts if the run bit is set when its bin is read (cycle 5 of the pipeline). A
sample that reaches its bank within two cycles of a write of ``HIST_RUN`` may
count or not; that order is free.
Counts are unknown after a reset until the bank is cleared with
``HIST_CLEAR``.

Trace
~~~~~

The trace holds 512 records of 64 bits. States:

===== =========== ===========================================================
code  state       meaning
===== =========== ===========================================================
0     idle        after reset; records may be read
1     armed       recording, waiting for a trigger
2     triggered   recording the post-trigger records
3     stopped     recording ended; records may be read
===== =========== ===========================================================

Writing ``TRACE_CMD`` with the arm bit clears the write pointer, the wrapped
flag, the sample count and the causes, and enters the armed state. In the armed
and triggered states every cluster sample counts; every ``TRACE_RATE + 1``-th
of them (the first, then each ``TRACE_RATE + 1`` later) is written as a record
at the pointer, which then advances modulo 512. Record ``n`` lies in the even
SRAM for even ``n`` and the odd SRAM for odd ``n``, at word ``n / 2``.

In the armed state a cluster sample triggers the trace when any of the enabled
conditions holds: a droop flag of any core in that sample (``TRACE_MASK`` bit
0), cluster slack below ``TRACE_LEVEL`` (bit 1), or any core's throttle level
changed by that sample (bit 2). Writing ``TRACE_CMD`` with the trigger bit
triggers an armed trace at once, with or without samples. On a trigger the
trace enters the triggered state, records the cause, and loads the post-trigger
count from ``TRACE_POST``. The triggering sample is recorded only when the
rate selects it. Each record written after the triggering sample decrements the
count; when it is zero the trace stops. A gap in the samples
only pauses the count. Writing ``TRACE_CMD`` with the stop bit stops the trace
in any state, so a trace can be ended and read while the cores sleep. A
``TRACE_POST`` of 0 stops the trace at the trigger. A trigger command to a
trace that is not armed is ignored, a stop command always sets the stop-command
cause, and a command at the edge of a sample acts after that sample.

Record format:

========= =================================================================
bits      content
========= =================================================================
9:0       cluster slack of the sample
15:10     cluster monitor index
31:16     ``thr_level`` after this sample (core ``c`` at ``2c+17:2c+16``)
39:32     droop flag of each core for this sample
40        this sample triggered the trace
63:41     cluster samples since arm before this one (wrapping)
========= =================================================================

Calibration
-----------

The calibration SRAM holds one 32-bit word for each monitor ``m`` and band ``b``
at word ``64 b + m``:

======= ===============================================
bits    content (unsigned 4.4 failure positions)
======= ===============================================
7:0     ``PL_R``, rising edge at the band's low voltage
15:8    ``PL_F``, falling edge at the low voltage
23:16   ``PH_R``, rising edge at the high voltage
31:24   ``PH_F``, falling edge at the high voltage
======= ===============================================

With ``V`` the current voltage code and the registers of the current band
``b``, the interpolation fraction is

- ``f = 0`` when ``V <= CAL_VLOW[b]``,
- ``f = 256`` when ``V >= CAL_VHIGH[b]``,
- otherwise ``f = min(256, ((V - CAL_VLOW[b]) * CAL_RECIP[b]) >> 4)``,

and each threshold is
``T = clamp(PL + (((PH - PL) * f) >>> 8) + CAL_GUARD, 0, 255)``, with the
rising pair for phase 0 and the falling pair for phase 1. The shift ``>>>`` is
arithmetic (floor). This follows the two-voltage interpolation of the POWER6
critical-path monitor (A. Drake et al., "A Distributed Critical-Path Timing
Monitor for a 65nm High-Performance Microprocessor", ISSCC 2007, paper 22.1,
the paragraph on calibration at two voltages).

An operating-point change is a voltage code taken from the PMC or a ring write
of ``CAL_BAND``. At each change the unit computes ``f`` afresh and rewrites all
128 thresholds in a rolling pass, one monitor a cycle. A change during a pass
does not restart it: the newest ``f`` is used from then on, and the pass goes
on from the current monitor, wrapping round, until 64 monitors in a row have
been written with it. Every threshold therefore holds the newest value within
80 mclk cycles of the latest change, counted from the first mclk cycle in which
the change is seen, however fast changes follow each other. During a pass a
threshold holds either its old or its new value. ``CAL_STATUS`` gives the
length of the last pass in cycles, measured in that way; the testbench reports
the largest as ``recalibration_cycles``.

Until the first voltage code after a reset of both domains, ``V`` is 0. The
pmc_clk side keeps the last code it took through a reset of the mclk domain
alone and sends it again when that reset ends, which starts a pass.

Voltage loop
------------

The loop is enabled by ``LOOP_CTRL`` bit 0. It divides time into periods of
``2^P`` mclk cycles (``P`` from ``LOOP_CTRL``, taken as 4 when below 4 and as
20 when above 20), counted from the last write of ``LOOP_CTRL``. Over each
period it keeps the worst cluster slack, whether any cluster sample was seen,
whether any core's droop flag was set, and whether any core's level was
non-zero after a sample. At the end of a period (a tick):

- If the period saw no sample, or a request is still outstanding, nothing
  changes and no request is sent.
- Otherwise, with the error ``e = LOOP_TARGET - worst`` (1/16 position), the
  integral becomes ``I = sat16(I + KI * e)``, and the requested code is
  ``clamp((16 * LOOP_VBASE + KP * e + I) >>> 4, LOOP_VMIN, LOOP_VMAX)``;
  a value below ``LOOP_VMIN`` gives ``LOOP_VMIN``, otherwise one above
  ``LOOP_VMAX`` gives ``LOOP_VMAX``.
  ``sat16`` saturates to a signed 16-bit value. The request word is sent to the
  PMC and stays outstanding until the PMC has taken it and the block has seen
  the acknowledgement.

In every case the period's figures start afresh, with the sample of the tick's
own edge as the first of the new period. A write of ``LOOP_CTRL`` clears the
integral, the period's figures and the period count, and the sample at the
write's edge is the first of the new period.

Request word on ``pmc_req_data``:

====== ==================================================
bits   content
====== ==================================================
7:0    requested voltage code
9:8    current band
10     a droop was seen in the period
11     some core was throttled in the period
15:12  sequence number, 0 after reset, +1 each request
====== ==================================================

Configuration ring
------------------

The block is one node of a daisy-chained 8-bit ring in ``ring_clk``. A packet
is 7 bytes on consecutive cycles with the valid bit high, at least one idle
cycle between packets:

====== =====================================================================
byte   content
====== =====================================================================
0      header: bits 7:4 hop count, bits 3:2 status (responses), bits 1:0 op
1      address bits 15:8
2      address bits 7:0
3 to 6 data bits 31:24, 23:16, 15:8, 7:0
====== =====================================================================

Op 0 is a read, 1 a write, 2 a response; op 3 is reserved and forwarded. A
read or write with a non-zero hop count is forwarded with the count less one.
One with a hop count of 0 is taken by the node, which performs the access in
the mclk domain and then sends a response: op 2, hop count 0, the status, the
address, and the read data (the write data for a write; 0 when the status is
not 0). Responses and op 3 packets are forwarded unchanged. Every forwarded
byte leaves on ``ring_out`` one ``ring_clk`` cycle after it arrived. A packet
cut short by a fall of ``ring_in_valid`` is forwarded as far as it came and
otherwise ignored. A packet longer than seven bytes ends only where
``ring_in_valid`` falls, so a forwarded one is forwarded whole, and one taken by
the node is read from its first seven bytes and answered after its last byte.

======= ============ ===================================================================
status  name         meaning
======= ============ ===================================================================
0       ok           done
1       refused      the resource is busy (see Conflicts); nothing was changed
2       not ready    the mclk domain is in reset; nothing was changed
3       bad address  no register there, or a write to a read-only register
======= ============ ===================================================================

The ring carries one request at a time: the controller sends the next request
only after the response to the last one has passed. A request for this node
that arrives while it still has an access in progress is dropped without a
response. A response leaves as soon as the access is done and the node is not
forwarding a packet; a packet arriving before it starts is forwarded first, and
bytes arriving while the node sends its own response are dropped.

Registers
---------

All registers are 32 bits wide at word addresses; unused bits read 0. Signed
fields are 10-bit slacks. Each access opens the clock region of its register,
so setup written while the cores sleep is never lost.

======== =============== ==== ========== =====================================================
address  name            acc  reset      fields
======== =============== ==== ========== =====================================================
0x0000   ID              r    0x41565331 block identifier
0x0001   STATUS          r    0          [0] recalibration active, [1] request outstanding,
                                         [2] voltage code received, [15:8] voltage code ``V``,
                                         [17:16] current band
0x0002   CAL_STATUS      r    0          [7:0] cycles of the last complete pass
0x0010   THR_UP1         rw   0x200      [9:0] signed, rise to level 1 below this slack
0x0011   THR_UP2         rw   0x200      [9:0] signed, rise to level 2
0x0012   THR_UP3         rw   0x200      [9:0] signed, rise to level 3
0x0013   THR_DOWN1       rw   0x200      [9:0] signed, fall from level 1 at or above this slack
0x0014   THR_DOWN2       rw   0x200      [9:0] signed, fall from level 2
0x0015   THR_DOWN3       rw   0x200      [9:0] signed, fall from level 3
0x0016   THR_DWELL       rw   16         [7:0] samples at or above the release slack to fall
0x0020   DROOP_DEPTH     rw   0x20       [7:0] unsigned 4.4, depth below the window mean
0x0030   HIST_BASE       rw   0          [9:0] signed, slack of the low edge of bin 0
0x0031   HIST_SHIFT      rw   4          [2:0] bin width is 2^HIST_SHIFT / 16 positions
0x0032   HIST_RUN        rw   0          [7:0] bank c counts while bit c is set
0x0033   HIST_CLEAR      w    -          [7:0] clears every bin of each bank named
0x0040   TRACE_CMD       w    -          [0] arm, [1] stop, [2] trigger
0x0041   TRACE_RATE      rw   0          [7:0] record every (TRACE_RATE + 1)-th sample
0x0042   TRACE_MASK      rw   0          [0] droop, [1] slack below level, [2] level change
0x0043   TRACE_LEVEL     rw   0          [9:0] signed
0x0044   TRACE_POST      rw   256        [8:0] records after the trigger
0x0045   TRACE_STATUS    r    0          [1:0] state, [7:4] trigger cause (droop, slack,
                                         level change, command), [9:8] stop cause
                                         (post count, stop command), [24:16] write pointer,
                                         [25] pointer has wrapped
0x0050   CAL_BAND        rw   0          [1:0] current band; every write starts a pass
0x0051   CAL_GUARD       rw   0          [7:0] unsigned 4.4 guard band added to thresholds
0x0060+4b CAL_VLOW[b]    rw   0          [7:0] low calibration voltage of band b
0x0061+4b CAL_VHIGH[b]   rw   0          [7:0] high calibration voltage of band b
0x0062+4b CAL_RECIP[b]   rw   0          [15:0] 1 / (VHIGH - VLOW), unsigned 4.12
0x0070   LOOP_CTRL       rw   0          [0] enable, [12:8] P; a write clears the loop state
0x0071   LOOP_TARGET     rw   0          [9:0] signed slack target
0x0072   LOOP_GAIN       rw   0          [3:0] KP, [7:4] KI
0x0073   LOOP_VBASE      rw   0          [7:0]
0x0074   LOOP_VMIN       rw   0          [7:0]
0x0075   LOOP_VMAX       rw   0xFF       [7:0]
0x0076   LOOP_STATUS     r    0          [7:0] last requested code, [11:8] next sequence
                                         number, [31:16] integral
0x1000+w CAL_SRAM[w]     rw   -          calibration word w (0 to 255)
0x2000+  HIST_BIN        r    -          bank c, bin k, half h at 0x2000 + 64c + 2k + h;
                                         h = 0 gives count bits 31:0, h = 1 bits 45:32
0x3000+  TRACE_RECORD    r    -          record n, half h at 0x3000 + 2n + h;
                                         h = 0 gives bits 31:0, h = 1 bits 63:32
0x4000+  THRESHOLD       r    0          monitor m, phase e at 0x4000 + 2m + e, [7:0]
======== =============== ==== ========== =====================================================

Register writes take effect at the mclk edge of the write and act on every
sample registered after it. Reads return the value before that edge. Reads of
the write-only registers return 0 with status 0.

Conflicts
---------

Where two requests meet on one resource, the outcome is fixed:

================================================ =============================================
case                                             outcome
================================================ =============================================
ring read or clear of a histogram bank that is   refused (status 1), nothing changed
running (its ``HIST_RUN`` bit set)
clear of several banks, any of them running      refused, no bank cleared
increment in flight when ``HIST_RUN`` falls      it completes; a read after the stop returns
                                                 every counted sample
ring access to the calibration SRAM while a      refused (status 1)
recalibration is active
operating-point change during a pass             pass continues with the newest fraction
                                                 (Calibration)
voltage code and ``CAL_BAND`` write in one cycle one change; the pass uses both
trace record read while armed or triggered       refused (status 1)
``TRACE_CMD`` with several bits set              arm, then trigger, then stop, in that order
tick while a request is outstanding              period dropped (Voltage loop)
threshold read during a pass                     old or new value, as written so far
second request to the node while one is pending  dropped without a response
================================================ =============================================

Resets
------

Each clock domain has its own reset input, asserted asynchronously and
released at any time. Hold each reset low for at least 100 ns. The block
resets its registers synchronously, so each clock must run during reset.

A reset of one domain alone returns that domain to its reset state and leaves
the others' state, except as listed here. It is first made known to every other
domain that shares a crossing with it, through a synchronizer of that domain's
clock, and only then does the resetting domain's logic reset: the mclk domain's
logic resets 40 mclk cycles after ``mclk_rst_n`` falls, the pmc_clk domain's 4
pmc_clk cycles after ``pmc_rst_n`` falls, and the ring_clk domain's 2 ring_clk
cycles after ``ring_rst_n`` falls (each plus two cycles of synchronization), and
each leaves reset the same number of cycles after its input rises. No port
accepts a transfer while the logic behind it is in reset:

======================== ==============================================================
reset                    effect at the other domains' ports
======================== ==============================================================
mclk domain              ``pmc_volt_ready`` and ``pmc_req_valid`` low from two pmc_clk
                         edges after ``mclk_rst_n`` falls; requests for the node are
                         answered with status 2 from two ring_clk edges after it falls;
                         the pmc_clk side sends its last code again when the reset ends
pmc_clk domain           ``pmc_volt_ready`` and ``pmc_req_valid`` low from two pmc_clk
                         edges after ``pmc_rst_n`` falls (own synchronizer); an
                         outstanding request is dropped in mclk, and the loop goes on
ring_clk domain          ``ring_out_valid`` low from two ring_clk edges after
                         ``ring_rst_n`` falls; an access already passed to mclk
                         completes there and its response is lost
======================== ==============================================================

An access whose last byte arrives in the ring_clk cycle just before ``ring_rst_n``
falls may be dropped without taking effect. One whose last byte came earlier has
passed to mclk and completes there.

Requests for the node are answered with status 2 from the time an mclk reset is
made known to the ring_clk domain until the mclk logic has left reset. An
access already passed to mclk before that is either completed and answered
with its own status, or answered with status 2; that order is free.

Every control output (``thr_level``, ``pmc_req_valid``, ``pmc_volt_ready``,
``ring_out_valid``) has a known value once its domain's reset has acted.
