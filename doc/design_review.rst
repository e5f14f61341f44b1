Bourne-AVS design review
========================

The plan of Bourne-AVS was reviewed against the requirements before design work
began, and again after the first fixes. Each finding below was shown with a
concrete failing case. D1 to D10 are the findings of the first review and R1 to R5
those of the second. Every fix is part of the Bourne-AVS design specification. A
run name refers to the testbench's runs listed there, and a flow item to the clock
report, the floorplan check or the first synthesis.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - First valid code after idle with the input gate at the hub. The OR of the
       valids, its wire and the gate's 175 to 220 ps lead on the leaves leave
       the enable 50 to 250 ps late in RVT and LVT cells, so the code is never
       captured.
     - high
     - Eight capture gates at leaf level on the ungated branch, one in each
       core's pin stretch, each enabled by its own core's valids. The regional
       input gate serves edge 2 onward.
     - wake, clock report
   * - D2
     - One valid code after idle. The bank reads its bin at edge 5, the gate is
       closed at edge 6 and the increment is never written. With codes on
       alternate cycles nothing is ever counted.
     - medium
     - The histogram enable covers the read and the write edge of every sample,
       and only a valid read is written.
     - hist, wake
   * - D3
     - Loop period of 2^10 cycles with a 5-cycle droop while the loop region is
       closed. The worst slack of the period is missed, the loop lowers the
       voltage and request bits 10 and 11 stay clear.
     - high
     - The period accumulators sit beside the cluster minimum in the reduction
       region and are handed to the loop at each tick. A period without a
       sample changes nothing.
     - loop
   * - D4
     - One core asleep among running ones. Its monitors show the largest slack,
       bin 31 of its bank fills, and at wake every window mean is so high that
       all its monitors flag a droop and fire the trace and request bit 10.
     - medium
     - A valid bit travels with every slack and minimum, and windows, banks and
       the loop take only valid samples.
     - wake, droop, hist
   * - D5
     - A core at level 2 one dwell count short of a fall when the cluster goes
       idle. At wake the throttle evaluates the stale minimum twice and drops
       to level 1 for two cycles.
     - medium
     - Valid bits are the load enables of the minimum, throttle and cluster
       registers, and the dwell counts valid samples only.
     - wake, throttle
   * - D6
     - Trace armed while the cores sleep. The closed gate loses the write and the
       trace never records. A triggered trace whose codes stop keeps its
       post-trigger records outstanding, and every readout is refused until the
       cores wake.
     - high
     - Every region opens for every ring access to it, reads and writes alike.
       A stop command ends a trace in any state (R5).
     - trace, hist, ring
   * - D7
     - mclk reset while a request crosses to pmc_clk. The held word is cleared,
       the PMC takes a request of 0x0000, and ``pmc_volt_ready`` stays high long
       enough to accept and lose a voltage code.
     - high
     - Each reset reaches the far side of every crossing before the resetting
       domain's logic resets, the far side drives its ready, valid and status
       low, and held data registers have no reset.
     - reset_mclk, reset_pmc, reset_ring
   * - D8
     - A PMC ramp of 20 codes 25 cycles apart. Each change restarts the pass
       after monitor 17, so monitors 18 to 63 keep old thresholds for 546
       cycles and no level can fall meanwhile.
     - high
     - A rolling pass takes the newest fraction at once and continues until 64
       monitors in a row hold it.
     - recal
   * - D9
     - At a window of 16 the droop filters need at least 21,100 cells against
       16,000 planned, and a window step costs about 1,140 placed instances
       rather than 840.
     - medium
     - Size table and outline rebuilt at about 50,100 placed instances.
     - first synthesis
   * - D10
     - Each core's valid pins were placed both in the middle of its stretch and
       grouped at the hub's position. No pin script can meet both.
     - medium
     - The valids stay in the middle of their core's stretch beside its capture
       gate.
     - floorplan check
   * - R1
     - A single valid code after idle. The capture gate closes after edge 1, so
       the capture rank keeps its valid bits at 1, and the next open edge of the
       input region takes the same sample again. Every later stage counts it
       twice.
     - high
     - Every valid-wave gate opens for one closing edge after its last valid,
       at which valid bits and flags load 0. The capture enable adds the
       registered ``core_enable_q[c]``.
     - wake, hist
   * - R2
     - The cores go idle for several loop periods after a period with samples.
       The reduction region stays closed at the ticks, so the accumulators are
       never cleared, and the loop takes the stale period again at every tick,
       adding its error to the integral and sending a request each time.
     - high
     - The loop tick is part of the reduction region's enable, so the
       accumulators are handed over and cleared at every tick.
     - loop
   * - R3
     - mclk reset just before a pmc_clk edge at which the PMC offers a code.
       The far-side copy of the reset asserts asynchronously, so
       ``pmc_volt_ready`` can fall inside the PMC's setup window and the two
       sides disagree on whether the code was taken. The far-side register
       would also need an asynchronous reset that no ASAP7 scan flop has.
     - high
     - Each reset is synchronized, assertion and release, into every far
       domain by a two-flop synchronizer of the far clock, and the resetting
       domain's logic resets only after a fixed delay of 40 mclk, 4 pmc_clk or
       2 ring_clk cycles. Far ports are driven from the far-side copy.
     - reset_mclk, reset_pmc, reset_ring
   * - R4
     - A reset of the mclk domain alone. The voltage code returns to 0 and no
       pass runs until the PMC happens to change voltage, so the thresholds stay
       at their reset values and the throttle misreads every slack.
     - high
     - ``pmc_if`` keeps the last accepted code through an mclk-only reset and
       sends it again when mclk leaves reset, which starts a pass.
     - reset_mclk, recal
   * - R5
     - A triggered trace with codes that pause for one cycle. The wave ends,
       the trace stops at its closing edge, and most post-trigger records are
       never written.
     - medium
     - A gap only pauses the post-trigger count. A trace stops at the end of
       its count or by the stop command, in any state.
     - trace

Items found to hold
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - item
     - figure
     - covered by
   * - code-to-throttle latency
     - 5 cycles against 6
     - wake
   * - recalibration
     - 3 + 64 + 4 = 71 cycles, 76 with the crossing and wake, against 80
     - recal
   * - histogram read-modify-write loop
     - about 788 of 943 ps in RVT cells (estimate)
     - first synthesis
   * - capture-gate enable window
     - at least 116 ps of margin in RVT cells
     - clock report
   * - regional enable window from hub registers
     - about 570 ps, at least 523 ps
     - clock report
   * - gate arrival
     - about 97 ps against 110 ps (estimate)
     - clock report
   * - macro sizes and core outline
     - 2,572.8 um2 of macros, core near 206 x 103 um
     - floorplan check
   * - pin counts against edge lengths
     - every edge holds its pins at four tracks a pin
     - floorplan check

The static IR drop was not recomputed in review, because it depends on the
workload's cell power. The sign-off run measures it.

Found by the runs
-----------------

These faults of the plan were not found in review but by the first synthesis, the
clock report and the sign-off run. Each was fixed in the design as the table says.

.. list-table::
   :header-rows: 1
   :widths: 34 12 34 20

   * - failing case
     - severity
     - fix
     - covered by
   * - At a window of 16 without entry clock gates, synthesis gave 72,743 cells,
       with a hold multiplexer on each window bit and an inverter behind most
       flops (ASAP7's scan flops have only an inverted output).
     - medium
     - Each window entry gets its own clock gate, and the window is set by the
       measured count.
     - first synthesis
   * - At a window of 8, the size nearest 50,000 placed instances, only 89.8% of
       the mclk flops sat behind a regional gate, because the capture rank and the
       ungated branch do not scale with the window.
     - high
     - The window is built as 9 (90.5%).
     - clock report
   * - The three reset inputs took their input delay from the tree's mean
       arrival while their bound ignores clock latency, so ``mclk_rst_n`` missed
       by 164 ps after the tree.
     - medium
     - Their delay counts from the clock edge.
     - sign-off run
   * - The grid's stacked vias from M6 to M9 broke V6 spacing and M7 width, and
       one M5 strap over each register file left 7.3% of drop.
     - high
     - M7 straps with spaced cuts, and dense M5 and M6 straps over the SRAMs
       (2.8% at the routed layout).
     - sign-off run
   * - The scan chains were stitched by position before the tree, so 4,524 links
       joined flops of different units whose clock paths share only the root. The
       derate opened 32 ps of skew on them, and hold repair put 6,483 buffers on
       scan inputs (run 11).
     - medium
     - The chains are stitched again in leaf order once the tree is built
       (2,419 hold buffers in all at run 13).
     - hold census, scan shift
   * - The platform's ``*xp*`` pattern barred the kit's delay cells, so hold
       repair built two to four BUFx2 into each monitor input (2,576 buffers).
     - low
     - The repairs from the tree on take HB2xp67 to HB4xp67, and not BUFx2 or
       HB1xp67.
     - hold census
   * - Fourteen of the sixteen register-file clock buffers hung on one branch net
       of their region's tree, which made those pins up to 34 ps late and the
       skew 52.9 ps at SS (run 11).
     - medium
     - Each region's SRAMs get a branch of their own, balanced against the
       region's flops (31.3 ps at run 14).
     - clock report
   * - The register files' feed points drop 2.79% on VDD and 2.48% on VSS (run 15),
       above the 1.5% share of the block; the standard cells stay within 1.24%.
       Two thirds of it lies above M6: one M7 strap of each net over each register
       file, fed over one M8 strap per 16 um.
     - medium
     - Release 1.1: a metal-only ECO adds M8 straps over the bank and cut stacks
       down to the register files' M6 straps; 1.31% VSS and 1.22% VDD (run 16).
     - sign-off run, ECO configuration
   * - The capture gates' enable setup read 1.4 ps in the clock report and +15.2 ps
       in sign-off on run 15. The report picked the monitor inputs' reference
       register before reading the parasitics.
     - medium
     - The report reads the parasitics first (8.5 ps on run 15, 10.8 ps on run 16);
       sign-off's +12.7 ps on run 16 is the margin, and it moves by up to 2.8 ps with
       the choice between two registers that tie for the mean clock arrival.
     - clock report, sign-off run

Release 1.2 review
------------------

The plan of release 1.2 (area and power recovery) was reviewed against the
requirements apart from its author, after the census and the power-grid trial and
before the RTL and constraint changes. V1 to V12 are its findings. Runs 17 to 20 are
listed in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The power targets need 1.0 mW less. The polarity inverters draw 1.2 mW in the
       workload, but most of it is the switching of the nets they drive, which stays
       when QN drives those loads itself, and the monitor-input hold buffers draw
       0.1 mW. The plan saves 0.2 to 0.3 mW.
     - high
     - The threshold bank's 1,024 flops, clocked every cycle and written only by a
       calibration pass, move to the calibration region's clock and get a clock gate
       for each monitor's pair of words. Their clock pins were 1.3 mW of run 16's
       flop power.
     - idle power and sign-off power of runs 18 to 20
   * - V2
     - The synthesized-cell target is out of reach by polarity alone: 44,866 less
       every inverter behind a QN is still 40,234, and the 640 inverters from the
       slack register to the window entries also close the slack register's own
       hold loop.
     - high
     - Hold loops go where a clock gate or a load at every edge can replace them:
       the threshold words, and the slack, core and cluster minima, whose readers
       all qualify them by their valid bits. The target stays open if this is not
       enough.
     - synthesis, sign-off size and goals
   * - V3
     - A delay cell in the port buffer of a ``mon_valid`` input also slows the
       capture-gate enable, the block's worst setup path (+12.7 ps at SS in run 16).
     - high
     - An input whose port buffer also feeds logic gets its delay cell before its
       register loads only; the port buffer stays fast.
     - sign-off setup at SS, clock report capture-gate row
   * - V4
     - No single delay cell covers every input's hold need with the flow's 10 ps
       margin, so repair would chain buffers again where HB4xp67 is short.
     - high
     - The delay cell is the smallest of HB2xp67 to HB4xp67 that meets the margin;
       what is left is repaired on the routed layout with extracted parasitics.
     - hold census
   * - V5
     - A register renamed for its complement would break the names of the
       crossing entries in the sign-off configuration.
     - high
     - Only the droop window entries hold their complement; no register named in a
       crossing entry is renamed.
     - sign-off crossings
   * - V6
     - ``[limits] ir_drop_pct = 1.5`` cannot stand beside the locked limits' 3.0,
       since included files add up in sign-off and none overrides another.
     - high
     - The block share of the drop is a goal of the configuration.
     - sign-off goals
   * - V7
     - The constraints picked the budgets' reference register before the clock
       wires were estimated, and the placement estimates read the monitor inputs'
       hold below the extracted figures, so repair chained buffers behind the
       sized cells.
     - medium
     - The clock wires are estimated before the constraints are read again, the
       delay cells are held against the repair's sizing for area, and the sized
       inputs wait for the repair on the routed layout.
     - hold census, sign-off hold at FF
   * - V8
     - Nothing shows that release 1.2 behaves like 1.1 at its ports: sign-off
       compares the 1.2 netlist with the 1.2 RTL, and the locked testbench cannot
       take new tests for a surviving mutant.
     - medium
     - The locked testbench, coverage and mutants run on the 1.2 RTL; registers
       that now load at every edge are read only behind their valid bits. No
       port-level proof between the two RTL versions was made, because their
       registers no longer pair.
     - bench, coverage, mutants
   * - V9
     - The release run fails ``record`` unless the new figures are recorded first;
       the release 1.0 and 1.1 commits predate the export of ``FLOW_HOME``.
     - high
     - A recording run preceded the release run (on run 22); one figure moved with
       run 23's reset change, failed the release run's record check and was recorded
       again afterwards. The README says how to rebuild the older releases.
     - record, README
   * - V10
     - The 2.0 um M8 straps sit at the rules' widest M8 and at the wide-metal
       spacing, and sign-off's DRC runs on a sample of windows.
     - medium
     - The straps keep the spacing that release 1.1's ECO used; sign-off's DRC
       passes on run 23, and the flow's deck on the whole die was not run (open item).
     - sign-off drc
   * - V11
     - Nothing compares the pins of 1.2 with those of 1.1.
     - medium
     - The pins come from the unchanged pin script and outline; ``make
       check-views`` reads the LEF back against the RTL ports and the pin plan, and
       the 1,004 pins and the size of run 23's LEF equal run 16's.
     - check-views, layout check
   * - V12
     - The plan's figures mixed sign-off's standard-cell power (25.97 mW) with the
       idle power check's (26.413 mW), and counted inverters twice.
     - low
     - Each figure names the tool and run that made it.
     - run records

Release 1.3 review
------------------

The plan of release 1.3 gives a clock gate to each settings word of the register
access, to each monitor's pointer, fill bit and sum in the droop filters, and to each
stage of the calibration pipeline, so that these registers hold without a multiplexer.
It was reviewed against the requirements apart from its author, before the RTL landed.
The reviewer wrote the plan into a scratch copy of the 1.2 RTL, ran the locked
testbench on it in both simulators and synthesized it with the project's script. W1 to
W5 are the findings. Runs 24 to 30 are listed in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The clock trunk script knew leaf gates only by the names ``u_entry_gate`` and
       ``u_word_gate``. The 64 droop state gates and the 6 calibration stage gates
       would have stayed ``ICGx1``, hung as flops on their region's direct root and
       got no tree: 19 flops behind an unbuffered ``ICGx1`` take about 180 ps of
       edge at TT against 60 ps, and 400 to 450 ps of insertion at SS.
     - high
     - Every gate that is neither a regional nor a capture gate is a leaf gate, and
       the script stops on a clock gate that fits none of the three kinds. Run 24
       found 745 leaf gates.
     - clock report, sign-off clocks
   * - W2
     - Two calibration stage gates drive 40 and 44 flops, and the flow gave a leaf
       gate leaf buffers only for a spread over 45 um. Placed compactly, such a gate
       would reach its flops with a 71 to 104 ps edge at TT.
     - medium
     - A leaf gate with more than 24 flops also drives them through leaf buffers
       (``CLOCK_LEAF_GATE_SINKS``); in runs 24 and 25 every such gate already had
       them for its spread. The finding also held for smaller gates: sign-off of run
       24 read 62.5 ps of edge at TT on 15 threshold flops behind an ``ICGx4`` that
       drives 16, a class that release 1.2 had passed narrowly. A leaf gate that
       drives more than 12 flops itself now takes ``ICGx8DC_ASAP7_75t_R``.
     - sign-off clocks and electrical
   * - W3
     - The clock report would have listed the 35 settings word gates among the
       threshold word gates, and given no enable slack for the 70 other new gates.
     - low
     - The report groups the leaf gates by unit (window entry, droop state,
       threshold word, settings word, calibration stage), gives each group its
       enable slack, and fails on a leaf gate that fits no group.
     - clock report
   * - W4
     - The synthesized-cell goal is met by only 192 to 254 cells, and only at the
       highest effort of synthesis: the plan gives 40,925 cells at the default
       effort. A later change of the text draws the cells anew.
     - medium
     - The count is taken from the final RTL at the effort the flow uses (39,746,
       run 30) and stated with its margin in the design specification, Size.
     - sign-off size and goals
   * - W5
     - The design specification named leaf gates only in the droop and calibration
       regions, and its shift-mode list left out the threshold word gates.
     - low
     - Clocking (Regions, Trunk, Shift mode) and Size give the 759 gates, 745 of
       them leaf gates, and the direct roots of the reduction, histogram and trace
       regions.
     - this specification

The review found the change sound at the ports. The locked testbench passed all 12 runs
on the reviewer's copy in the simulator and in Verilator. The reset values and the cycle
in which a word loads them, writes while a region's gate is closed, the band words
against the 1.2 case statement, the read-back of the settings, the calibration stages
against a change during a pass and a ring access during a pass, and the droop sum across
a reset and across sample gaps behave as in release 1.2. The gate enables stay
glitch-free, no setting is read in another clock domain, and the gated share stays at
90.5%. Layout, sign-off and a formal proof at the ports were outside the review. The
lockstep benches (``make lockstep``) later ran each changed unit beside its 1.2 copy on
the same random traffic (design specification, Verification).

Release 1.4 review
------------------

The plan of release 1.4 sizes the outline again from release 1.3's netlist, at 54%
starting utilization, and moves every pin, macro, strap and the mclk trunk with it
(design specification, Floorplan, Power grid and Clocking). It was reviewed against the
requirements apart from its author, on the specification, the floorplan, macro, pin and
grid scripts, the floorplan and a first global route of the new outline (run 31), and
run 30's clock report and drop tables. For its measurements the review placed the
macros and drew the grid again on copies of that floorplan. F1 to F11 are the findings. Runs 31 to 35 are listed
in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan said M8 and M9 keep their strap counts. Release 1.3 had 17 VSS M8
       straps and 13 VSS M9 straps, the last over the trace SRAMs, ending 0.3 um
       inside the east edge. The smaller core fits 16 and 12 of each net at the same
       pitches, and the last M9 strap ends 9.3 um inside the east edge.
     - medium
     - The pitches stay, because the register files' straps set the drop and keep
       their places. Power grid gives the counts and edges. Each trace SRAM keeps one
       VDD and one VSS M9 strap, and its drop is measured on the new layout.
     - ``make drop`` and sign-off, run 35
   * - F2
     - The integration notes still gave release 1.3's outline, die area, supply pins,
       ``mclk`` position and pin spans.
     - medium
     - The tables give the LEF of run 35.
     - integration notes, ``make check-views``
   * - F3
     - The plan gave the east order from the top, but the pins run from the south
       with ``thr_level[15]``, and the pin script's comment named the cores in the
       wrong order.
     - low
     - Pins gives the order from the south, and the comment names cores 7 to 4 first.
     - ``make pin-order`` against release 1.3's LEF
   * - F4
     - The span above ``mclk`` holds 20 pins, not 19, at 3.5 tracks a pin.
     - low
     - Pins gives 20 pins, 3.23 um and 0.162 um (3.4 tracks) with the clearance of F5.
     - this specification, LEF of run 35
   * - F5
     - The pin spans counted 2 um from the macros' nominal corners, and the macros
       move by up to 0.06 um onto tracks: ``ring_out_data[0]`` lay 1.992 um from the
       calibration SRAM.
     - low
     - The spans keep 2.1 um from the nominal corners.
     - LEF of run 35 (nearest pin 2.09 um from a macro)
   * - F6
     - The pin channel east of the fourth register-file column has no neighbour, and
       its outer 2 um holds rows, against the plan's text.
     - low
     - Keep-outs says so. The rows there are those of release 1.3.
     - this specification
   * - F7
     - The first global route of the new outline had 25 gcells over the adjusted
       capacity, worst by 3 tracks, all over the east register-file column, carrying
       the data and tie nets of ``g_hist[5]`` and ``g_hist[6]``.
     - medium
     - None in the floorplan. Run 30 had the same hot spot (19 gcells, at x = 34.2 to
       36.5 um) and routed clean, and every such edge has free tracks. Run 35 has 28
       such edges and no edge short of tracks, and routes without a marker. The one
       fault that these channels caused, an ECO hold cell into a 24 um wire to a
       register file pin at 321 ps of slew (run 33), is fixed in the routed repair.
     - global and detailed route, run 35
   * - F8
     - The trunk estimate used the 98 um route, and left out the capture root and the
       five direct roots that the trunk also carries (28.1 fF, not 16.5 fF). The same
       sum then gives 105.9 ps, not 97 ps.
     - low
     - Trunk gives the sum with the full load, as a bound, beside the routed figures.
     - clock report, run 35 (58.7 ps at SS)
   * - F9
     - The capture gates' table claims 116.5 to 159.1 ps of enable margin. Sign-off of
       run 30 read 40.2 ps, with 222.6 ps from pin to ENA and L - G at 106.6 ps, so a
       rank 40 ps early would leave about 7 ps.
     - medium
     - Capture gates gives the measured path and margin beside the plan's estimate.
     - sign-off and clock report, run 35 (25.1 ps at SS, see the run record)
   * - F10
     - The plan said only M5 and M7 move on the trace and calibration SRAMs. The
       calibration SRAM keeps its vertical straps and moves under M6 and M8, and the
       odd trace SRAM moves under every layer.
     - low
     - Power grid lists the layers that move on each macro.
     - this specification
   * - F11
     - On run 30 the layout tool read 1.618% and 1.543% of VDD drop at the register
       files of the fourth column, over the block's 1.5% share, where sign-off read
       1.392% and 1.319%. The plan quoted sign-off's figure alone.
     - low
     - Power grid gives both programs' readings of run 35 and where their gap lies,
       and states that sign-off's figure is the one that the goal judges.
     - ``make drop``, run 35

The review also worked the outline's arithmetic (358 rows and 3,580 sites, 53.98% in
the floorplan check with the tie cells), the macro places after the move onto tracks,
the register files' cuts before and after the rows stood apart, the straps over the
register files (M7, M8 and M9 unchanged), the pin counts, edges, layers and order
against release 1.3, ``mclk`` at y = 49.404 um, the trunk and the hub-to-capture-gate
distances against the insertion and gate-arrival limits (every distance equal or
shorter), the west edge and the gap between the trace SRAMs for congestion, and the
first try's setup at SS, and found no fault in them.
