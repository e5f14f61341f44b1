Repair of the routed layout (run 11)
====================================

Run 11 is run 10 with the repair stage on the routed database (``flow/eco.tcl``), which ``make
finish`` now runs after ``make route``. The stage extracts the routed layout, checks slew, load and
fanout at both corners against the limits of the libraries and the functional constraints, repairs
what misses, and routes again only the nets whose cells changed. Finish then takes its database in
place of the routed one.

Failing lines of run 10
-----------------------

The full sign-off of run 10 passed every item of the layout except two::

    electrical slew/func/SS   22 pins over; worst _048147_/A 0.3492 ns (at most 0.32)
    electrical slew/shift/SS  22 pins over; worst _048147_/A 0.3492 ns (at most 0.32)

Cause
-----

Timing repair at global route had strung INVx1 cells (``rebuffer7752``, ``rebuffer7789``) and a
BUFx2 (``rebuffer1841``) onto nets with six to nine loads. Extraction read the slew of these nets
about 28% above the global-route estimate that the repair had judged, so the 15% slew margin did
not cover them.

The nets are held constant by case analysis in both modes (``scan_mode`` and ``scan_en`` at 0 in
the functional mode). The flow's timer leaves constant nets out of its slew and load checks, while
sign-off checks every net. With the case analysis in place, the repair found no violation even on
the extracted parasitics, so the stage checks and repairs with the two test ports free.

Fix
---

The stage reads ``5_route.odb``, extracts it with the platform's rules and finds 41 pins over
0.32 ns at SS, worst ``_048147_/A`` at 375 ps. The flow's extraction reads these slews up to 7%
above sign-off's, so its list is longer than sign-off's 22 pins. The steps are:

#. remove the fill, start an incremental global route and run ``repair_design`` with the flow's
   margins (15% slew, 10% capacitance),
#. restore the case analysis and repair setup and hold only where either misses (neither did),
#. lock every unchanged cell, legalize, and unlock,
#. destroy the wires of each net on a new or resized cell, end the incremental global route and
   run the detailed router,
#. place the same fill masters again and write ``5_4_eco.odb``.

The repair swapped the threshold voltage of ``rebuffer7752``, ``rebuffer7789`` (INVx1, R to SL) and
``rebuffer1841`` (BUFx2, R to SL), and inserted three BUFx2 cells (``load_slew18511`` to
``load_slew18513``) that take six loads each off the long nets. Nine nets were routed again, with no
router violation, and the stage took 40 s on 8 threads. On the new extraction no pin is over, and
the worst slew at SS is 245 ps.

Figures after
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 10
     - run 11
   * - sign-off slew at SS, worst pin
     - 0.3492 ns, 22 pins over
     - 0.2397 ns at ``rebuffer1850/A``, 0 pins over
   * - sign-off setup at SS (func)
     - +20.2 ps
     - +20.2 ps
   * - sign-off hold at FF (func)
     - +3.0 ps
     - +3.0 ps
   * - flow setup at SS, hold at SS / FF
     - +14.6, +24.2 / +7.1 ps
     - +14.6, +24.2 / +7.1 ps
   * - clock insertion and skew at SS
     - 326.1 ps, 52.9 ps
     - 326.1 ps, 52.9 ps
   * - standard cells and macros
     - 59,963
     - 59,966

The sign-off of run 11 (``--only slack,electrical,clocks,routing,placement``) passed slack (36 of
36 items), clocks (22 of 22), routing (0 violations, 0 opens) and placement. Electrical passed
every slew and load item. It failed only because the two pending rows of the slew items no longer
met a failure, and those rows are removed::

    fail pending/slew/func/SS: nothing fails under the pending row bourne_avs:electrical:slew/func/SS: remove the row

Electrical was not run again after the rows were removed.

``make layout-check`` and ``make clock-report`` pass on the new hand-off views, with the clock
figures of run 10.

Not rerun
---------

DRC, LVS, IR drop, antenna and the rest of the full sign-off were not rerun on run 11. The GDS
differs from run 10 in six cells and nine nets, all inside the rows.
