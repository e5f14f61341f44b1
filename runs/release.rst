Release run
===========

Release 1.0 was judged from a clean checkout of commit 7c9367b with an empty ``build/``
folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage from synthesis (9
minutes), ran the whole sign-off with the release bars (46 minutes) and then the
project's checks (6 minutes); ``make handoff`` then wrote the hand-off set. The rebuilt
layout is run 15's: all 119 sign-off figures are equal to run 15's but the RTL
simulation time, and the layout picture is the same file.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  structure    6 of 6 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  slack        36 of 36 items passed, 434 s
    PASS  corners      11 of 11 items passed, 434 s
    PASS  lvs          7 of 7 items passed, 483 s
    PASS  crossings    6 of 6 items passed, 586 s
    PASS  equiv        6 of 6 items passed, 833 s
    PASS  macros       15 of 15 items passed, 970 s
    PASS  rtl          7 of 7 items passed, 1666 s
    PASS  bench        17 of 17 items passed, 1855 s
    PASS  power        5 of 5 items passed, 2123 s
    PASS  routing      6 of 6 items passed, 2219 s
    PASS  coverage     3 of 3 items passed, 2277 s
    PASS  drc          3 of 3 items passed, 2354 s
    PASS  gatesim      24 of 24 items passed, 2399 s
    PASS  ir           2 of 2 items passed, 2412 s
    PASS  mutants      2 of 2 items passed, 2711 s
    PASS  exceptions   3 of 3 items passed, 2735 s
    PASS  clocks       22 of 22 items passed, 2735 s
    PASS  constrained  19 of 19 items passed, 2735 s
    PASS  sdc          22 of 22 items passed, 2736 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bourne_avs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks
--------------

::

    clock_report SS: PASS insertion 303.9 ps (at most 350), skew 32.5 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report TT: PASS insertion 230.4 ps (at most 350), skew 29.8 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report FF: PASS insertion 188.2 ps (at most 350), skew 26.3 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    idle_power: PASS idle 3.56% of workload standard-cell power (target: at most 14%)
    slvt_share: PASS 8.1% SLVT of 53059 standard cells (target: at most 32%)
    scan_shift: PASS 4608 bits through 18 chains of 11791 flops, 0 mismatches (target: no mismatch)
    reset_xcheck: PASS 0 unknown control outputs after reset in 3 runs on the RTL and the netlist (target: none)
    layout_check: PASS bourne_avs.def held to the floorplan and scan targets
    hist_saturation: PASS 192 bin reads, 2^46 - 3 plus samples holds at 2^46 - 1

Hand-off set
------------

``make handoff`` read the LEF and both Liberty views back against the RTL ports and the
pin plan (``check_views: passed`` at both corners) and wrote ``build/handoff`` with this
manifest::

    commit 7c9367b50617689b2edb1bc9398dd3acdc30acc2
    
    file                       bytes  sha256
    bourne_avs.gds          81793292  21ecf083a59a103c0dffd75d128821d7581b3203a8b3ef369b61a40d761513bd
    bourne_avs.def          70073666  d360606bd3d34a97d0457d9f4400927630a15cb903f684bca86b2bcef12458e1
    bourne_avs.v             7093972  cc9d317635bfada8f45e98e02fc4c2dfd79eb3db90b01095391ba3c6efac84b5
    bourne_avs.spef         77727465  0e1e12790778c7d9875e358a3c06a37203add79c75b66113683124ea3210a3e6
    bourne_avs.lef            156962  6b60b6db763c742a67a90cacf1eaf2cfc9946edd4f0218f491f0195fbd7e1323
    bourne_avs_slow.lib      2717168  197295da574e2822210ae9a741c7c1cf252c5a49558c8ebb26bf6120448730a1
    bourne_avs_fast.lib      2724223  ff53981f999341269a9e67fe6613fcfd7fbb5fba602602ef01c2f948aa96e7da
    bourne_avs_func.sdc       512178  4f5c65e2361af1817b7588e20d9ffe5dc85742696f012737e4a45e96a008aa72
    bourne_avs_shift.sdc      513963  6193c4698c7cabaacf5299b2ff8a347c0af652b2a44160bd554aa19e8d386498
    clock_report.rst            7887  6d7210f81618144a528ec83b9109c2e4eaf5460963c7ec0dca74d1d4c2634749
    idle_power.log              3347  135c4b2400cb8ab35788a1624745df708fc39f0e592fb838269dd3cdf4806640
