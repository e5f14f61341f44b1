Release runs
============

Each release is judged by one run of ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout with an empty ``build/`` folder, followed by ``make handoff``. The release
itself is the commit that records the run. No release is tagged.

Release 1.4
-----------

Release 1.4 was judged from a clean checkout of commit deb0a35 with an empty ``build/``
folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage from synthesis, ran
the whole sign-off with the release bars and then the project's checks; it took 56
minutes (3,390 s). ``make handoff`` then wrote the hand-off set in 4 minutes. The
rebuilt layout is run 35 (``release_1_4.rst``): its netlist, DEF, LEF, timing views and
SDCs equal run 35's byte for byte, and its SPEF differs only in the date line. The
record check compared the run with run 35's figures in ``runs/signoff.csv`` and passed on
all 23. The floorplan check ran with no waived item.

Sign-off
~~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    6 of 6 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  parasitics   3 of 3 items passed, 347 s
    PASS  electrical   13 of 13 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  corners      11 of 11 items passed, 352 s
    PASS  slack        36 of 36 items passed, 353 s
    PASS  crossings    6 of 6 items passed, 501 s
    PASS  routing      6 of 6 items passed, 1036 s
    PASS  rtl          7 of 7 items passed, 1424 s
    PASS  coverage     3 of 3 items passed, 1634 s
    PASS  macros       15 of 15 items passed, 1704 s
    PASS  power        5 of 5 items passed, 1723 s
    PASS  bench        17 of 17 items passed, 1764 s
    PASS  ir           2 of 2 items passed, 1852 s
    PASS  gatesim      24 of 24 items passed, 1968 s
    PASS  drc          3 of 3 items passed, 1981 s
    PASS  mutants      2 of 2 items passed, 2274 s
    PASS  clocks       22 of 22 items passed, 2422 s
    PASS  constrained  19 of 19 items passed, 2422 s
    PASS  exceptions   3 of 3 items passed, 2422 s
    PASS  sdc          22 of 22 items passed, 2424 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bourne_avs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks
~~~~~~~~~~~~~~

::

    clock_report SS: PASS insertion 307.6 ps (at most 350), skew 33.2 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report TT: PASS insertion 233.5 ps (at most 350), skew 27.6 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report FF: PASS insertion 192.7 ps (at most 350), skew 28.0 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    workload 18956.8 to 34611.1 ns: 23.215 mW standard cells
    idle     34620.6 to 36978.1 ns: 0.890 mW standard cells
    idle_power: PASS idle 3.83% of workload standard-cell power (target: at most 14%)
    slvt_share: PASS 8.6% SLVT of 45587 standard cells (target: at most 32%)
    scan_shift: PASS 4608 bits through 18 chains of 11791 flops, 0 mismatches (target: no mismatch)
    reset_xcheck: PASS 0 unknown control outputs after reset in 3 runs on the RTL and the netlist (target: none)
    layout_check: PASS bourne_avs.def held to the floorplan and scan targets
    hist_saturation: PASS 192 bin reads, 2^46 - 3 plus samples holds at 2^46 - 1

Hand-off
~~~~~~~~

::

    check_views: passed on bourne_avs.lef and bourne_avs_slow.lib
    check_views: passed on bourne_avs.lef and bourne_avs_fast.lib
    handoff: PASS 11 files in /work/rel14/build/handoff, commit deb0a3525128c0c86a70c6436e8d852a418d106c

    commit deb0a3525128c0c86a70c6436e8d852a418d106c

    file                       bytes  sha256
    bourne_avs.gds          73558550  3f40a00821d1ade912d8e9b760800e3b8e98a88fc313027320b7a65ea352e680
    bourne_avs.def          63071091  3845fe8e5b7d100959290273b7df99b79aeb4294f0911bba619332bc50e084cb
    bourne_avs.v             6063581  9a1ae914da5b83dd11e059d6a151133ac45fefb84d52c99d8395cb14d63b0ae6
    bourne_avs.spef         95605245  5d80ddcfc5f59c7c77a6ed0904b1d6cc7a5db2c76a9c6d51f702efe9ac6b5512
    bourne_avs.lef            156045  a6c4324b1f60fb4db3eafb3f0c3fad4442bb935197fc76787818420876ec9737
    bourne_avs_slow.lib      2852398  a703b1495871c2af1ce864d51b990f39bc53b74a8c5018549b89259239a8af48
    bourne_avs_fast.lib      2804594  9b31478a8e61d5246a11a2c3d1637163373f30eca9ec57815e80693850775bf9
    bourne_avs_func.sdc       461302  c987eb2d0dc27c2ffda91df89bb71e837c70b351f2fce8505c652bc4c7e4d434
    bourne_avs_shift.sdc      462925  92edcb98532291b43f2cb5f753bb35bc76f2f3cd8451aa2fec4654306ff818fa
    clock_report.rst           10031  4fe7e395afd950b7f93811339f7bbb4debf7b4e7718b6d0a149cf03aba37b41c
    idle_power.log              3309  b9478a9bc443ac4059c0999a4d3c96ae12a2dec41c7851e8906b8105b3be5725

Release 1.3
-----------

Release 1.3 was judged from a clean checkout of commit 4774a65 with an empty ``build/``
folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage from synthesis, ran
the whole sign-off with the release bars and then the project's checks; it took
57 minutes (3,449 s). ``make handoff`` then wrote the hand-off set. The rebuilt layout is
run 30 (``release_1_3.rst``): its netlist, DEF and LEF equal run 30's byte for byte, and
its SPEF differs only in the date line. The record check compared the run with run 30's
figures in ``runs/signoff.csv`` and passed on all 23.

Three earlier attempts were discarded. Two were stopped for the changes that followed
them (the hold repair's option moved into ``tools/``, and the floorplan check's waiver),
and a sign-off process of the second outlived the stop and wrote into the third's output
folder, which sign-off then refused to use. The run below is a fourth, on the third's
commit, from a new clone and an empty folder.

Sign-off
~~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  structure    6 of 6 items passed, 85 s
    PASS  crossings    6 of 6 items passed, 181 s
    PASS  lvs          7 of 7 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  electrical   13 of 13 items passed, 739 s
    PASS  parasitics   3 of 3 items passed, 739 s
    PASS  slack        36 of 36 items passed, 744 s
    PASS  corners      11 of 11 items passed, 744 s
    PASS  routing      6 of 6 items passed, 1482 s
    PASS  bench        17 of 17 items passed, 1493 s
    PASS  macros       15 of 15 items passed, 1546 s
    PASS  coverage     3 of 3 items passed, 1572 s
    PASS  gatesim      24 of 24 items passed, 1961 s
    PASS  drc          3 of 3 items passed, 1976 s
    PASS  rtl          7 of 7 items passed, 2156 s
    PASS  mutants      2 of 2 items passed, 2358 s
    PASS  power        5 of 5 items passed, 2369 s
    PASS  ir           2 of 2 items passed, 2460 s
    PASS  constrained  19 of 19 items passed, 2633 s
    PASS  clocks       22 of 22 items passed, 2633 s
    PASS  exceptions   3 of 3 items passed, 2633 s
    PASS  sdc          22 of 22 items passed, 2634 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bourne_avs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks
~~~~~~~~~~~~~~

::

    clock_report SS: PASS insertion 309.9 ps (at most 350), skew 41.7 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report TT: PASS insertion 242.5 ps (at most 350), skew 44.2 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report FF: PASS insertion 204.6 ps (at most 350), skew 45.1 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    workload 18956.8 to 34611.1 ns: 23.098 mW standard cells
    idle     34620.6 to 36978.1 ns: 0.897 mW standard cells
    idle_power: PASS idle 3.88% of workload standard-cell power (target: at most 14%)
    slvt_share: PASS 8.1% SLVT of 45680 standard cells (target: at most 32%)
    scan_shift: PASS 4608 bits through 18 chains of 11791 flops, 0 mismatches (target: no mismatch)
    reset_xcheck: PASS 0 unknown control outputs after reset in 3 runs on the RTL and the netlist (target: none)
    layout_check: PASS bourne_avs.def held to the floorplan and scan targets
    hist_saturation: PASS 192 bin reads, 2^46 - 3 plus samples holds at 2^46 - 1

Hand-off
~~~~~~~~

::

    check_views: passed on bourne_avs.lef and bourne_avs_slow.lib
    check_views: passed on bourne_avs.lef and bourne_avs_fast.lib
    handoff: PASS 11 files in /work/rel13/build/handoff, commit 4774a65d44b0ac3c0b30b98fde2fffa685922ef0

    commit 4774a65d44b0ac3c0b30b98fde2fffa685922ef0

    file                       bytes  sha256
    bourne_avs.gds          74450216  40bee7fba76292ebce0a3345283629528165ec8d00451ecfe4a21ac02bc53ce2
    bourne_avs.def          63864142  f2190d903b7ceb2a86d2fc5c5a950c652bafb7c2a8cd896af8d98a12788e9319
    bourne_avs.v             6067463  11b9c0acbff9759717c079d7b74f43ce717283104230d97ab411f1631b8dbd5c
    bourne_avs.spef         96754832  df3ef8539445ad891a2fe03cb0d9bcb6fd1ad64e78189a37a7ac505cb4b5cd29
    bourne_avs.lef            156962  6b60b6db763c742a67a90cacf1eaf2cfc9946edd4f0218f491f0195fbd7e1323
    bourne_avs_slow.lib      2860858  b62513d2f357c8a7dca4feccd49ad1f96f631fbb0c14fb89395579a955c430c7
    bourne_avs_fast.lib      2794752  10f624f7441d0df02f473a22fecd69dc96cf64d71bdda4e8b389e7aca6b71338
    bourne_avs_func.sdc       516014  b0e4af590b4f5472229a2ed7f46760298243559203d70f314fe9838b250b1913
    bourne_avs_shift.sdc      517813  3a2a7167c7a88a5cd47533914d105b98192096a90553f73bfff9d47a3fa11127
    clock_report.rst           10017  8791ae0266b65a3297b364133b26e74dabe5f4260ec8c150486752ef3b0e5fda
    idle_power.log              3309  4ad320c9e116d2c0f901663ca226457539a929c163b1a2098fd116ad2dedee75

Repeat on a new machine
~~~~~~~~~~~~~~~~~~~~~~~

The build machine was replaced after the release run, and its cache with it. The release
run was repeated on 2026-12-21 from a clean clone of commit 60eeb11, whose code equals
4774a65's, with an empty ``build/`` folder and the same tool versions (sign-off 1.6d;
``tools/README.rst`` for the rest). ``make signoff SIGNOFF_FLAGS=--release`` took 53 minutes
(3,187 s) and ended as before::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bourne_avs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed with the figures above, and ``make handoff`` ended
``handoff: PASS 11 files``. The netlist, DEF, LEF, both timing views and both SDCs equal
those of the release run byte for byte. The SPEF differs in its date line. The GDS, whose
header carries the date of the run, was not compared further. CI (``.ci/run``) passed on
a second clean clone of 60eeb11 in 17.9 minutes, with only PATH, an empty HOME,
PYTHON_EXE and FLOW_HOME set, and again on a clean clone of commit 30831dd, which adds
the port proof, in 17.9 minutes with PATH, an empty HOME and PYTHON_EXE.

Release 1.2
-----------

Release 1.2 was judged from a clean checkout of commit 0fb73ac with an empty ``build/``
folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage from synthesis, ran
the whole sign-off with the release bars and then the project's checks; it took
57 minutes in all. ``make handoff`` then wrote the hand-off set. The rebuilt
layout is run 23 (``release_1_2.rst``). The sign-off ended with the synthesized-cell goal
open and one record figure stale, so release 1.2 is not signed off with the release bars.
The stale figure, the count of endpoints that exceptions cover, had been recorded on run
22, whose reset synchronizers' bypass had merged into the logic behind it; it was recorded
again on the release layout (``signoff run --only exceptions --record``) afterwards.

Sign-off
~~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  structure    6 of 6 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 375 s
    PASS  electrical   13 of 13 items passed, 377 s
    PASS  lvs          7 of 7 items passed, 377 s
    PASS  slack        36 of 36 items passed, 380 s
    PASS  corners      11 of 11 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 548 s
    PASS  crossings    6 of 6 items passed, 761 s
    PASS  macros       15 of 15 items passed, 1393 s
    PASS  routing      6 of 6 items passed, 1827 s
    PASS  exceptions   3 of 3 items passed, 1913 s
    PASS  constrained  19 of 19 items passed, 1913 s
    PASS  clocks       22 of 22 items passed, 1913 s
    PASS  sdc          22 of 22 items passed, 1915 s
    PASS  bench        17 of 17 items passed, 2043 s
    PASS  coverage     3 of 3 items passed, 2061 s
    PASS  rtl          7 of 7 items passed, 2238 s
    PASS  gatesim      24 of 24 items passed, 2301 s
    PASS  drc          3 of 3 items passed, 2323 s
    PASS  power        5 of 5 items passed, 2503 s
    PASS  mutants      2 of 2 items passed, 2603 s
    PASS  ir           2 of 2 items passed, 2645 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        7 of 8 items passed, 0 s
            fail synth_cells: 41996 (at most 40000) [open: 41,996 cells after synthesis against 40,000 (run 23) after three attempts: synthes...
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       22 of 23 items passed, 0 s
            fail excepted_endpoints: 622, recorded as 1424 (within 0.02)
    SIGNOFF FAIL bourne_avs (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks
~~~~~~~~~~~~~~

::

    clock_report SS: PASS insertion 308.5 ps (at most 350), skew 42.7 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report TT: PASS insertion 233.2 ps (at most 350), skew 32.9 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report FF: PASS insertion 191.6 ps (at most 350), skew 30.4 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    workload 18956.8 to 34611.1 ns: 24.237 mW standard cells
    idle     34620.6 to 36978.1 ns: 0.885 mW standard cells
    idle_power: PASS idle 3.65% of workload standard-cell power (target: at most 14%)
    slvt_share: PASS 8.4% SLVT of 48687 standard cells (target: at most 32%)
    scan_shift: PASS 4608 bits through 18 chains of 11791 flops, 0 mismatches (target: no mismatch)
    reset_xcheck: PASS 0 unknown control outputs after reset in 3 runs on the RTL and the netlist (target: none)
    layout_check: PASS bourne_avs.def held to the floorplan and scan targets
    hist_saturation: PASS 192 bin reads, 2^46 - 3 plus samples holds at 2^46 - 1

Hand-off
~~~~~~~~

::

    handoff: PASS 11 files in build/handoff, commit 0fb73ac
    check_views: passed on bourne_avs.lef and bourne_avs_slow.lib
    check_views: passed on bourne_avs.lef and bourne_avs_fast.lib

    commit 0fb73ace2f059afc61d4560b2fea13057d5a44a1

    file                       bytes  sha256
    bourne_avs.gds          76939708  c425d2f69614ff6d3a5b3f587644cce306b1bcb69ce137f97ee33d0b15e04d05
    bourne_avs.def          65933091  2f336ec93d8c7717e132c20437f4dff470627c9177c22068cf0ada15edc0dde7
    bourne_avs.v             6387387  594cd6739a672d63cdc6f25f19ad408b96b3e98705c0827ec58a10224d9e7c60
    bourne_avs.spef         72614825  f07d5b5218091362ea172fbc28a1284ad968c68301e44b3c24e840aae7699003
    bourne_avs.lef            156962  6b60b6db763c742a67a90cacf1eaf2cfc9946edd4f0218f491f0195fbd7e1323
    bourne_avs_slow.lib      2852741  dc8ae667545702ba12c52e0197fe55542f93e29a99a1cbf4b98426ff95318f7f
    bourne_avs_fast.lib      2788920  2085c483c5a070cc72425480a1cb4a1b67af1e236445b15acd20025ddfd8355e
    bourne_avs_func.sdc       516254  3dbf46cfcc1f592300574e71a9acc711ffef2ec08b77af05a65192a672005be3
    bourne_avs_shift.sdc      518061  120f3021b7420ba9697a5ab8ad53cf3388b1227218d62e00ca8c0a382a509c14
    clock_report.rst            8486  9b5c27f3b7c5bd772c17ac5de2fdd5a6c1bb64ce2cda240e12ef336a0a1072be
    idle_power.log              3335  cdd64f3b8f8a3bd40ec6e03c70943089959a001f0627eb543ccac60fbc6d8425

Release 1.1
-----------

Release 1.1 was judged from a clean checkout of commit dcceb72 with an empty ``build/``
folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage of the release 1.0
layout from synthesis, ran the metal-only ECO on it (``make power-eco``), ran the whole
sign-off with the release bars on both configurations, the release 1.0 one on the
rebuilt run 15 layout and the ECO one on the ECO layout, and then the project's checks
on the ECO layout; it took 114 minutes in all. ``make handoff`` then wrote the hand-off
set of the ECO layout.

The rebuilt layouts are runs 15 and 16: the 119 figures of the release 1.0
configuration equal those of the release sign-off run of run 15, and the 124 figures of
the ECO configuration those of the sign-off of run 16, each but the RTL simulation time.
The ECO's DEF is the same file as run 16's (SHA-256 38c419ee...).

Sign-off, release 1.0 configuration, rebuilt run 15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 61 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    6 of 6 items passed, 99 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  parasitics   3 of 3 items passed, 400 s
    PASS  electrical   13 of 13 items passed, 400 s
    PASS  corners      11 of 11 items passed, 404 s
    PASS  slack        36 of 36 items passed, 404 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  crossings    6 of 6 items passed, 823 s
    PASS  power        5 of 5 items passed, 1260 s
    PASS  bench        17 of 17 items passed, 1480 s
    PASS  ir           2 of 2 items passed, 1482 s
    PASS  coverage     3 of 3 items passed, 1488 s
    PASS  macros       15 of 15 items passed, 1706 s
    PASS  routing      6 of 6 items passed, 1902 s
    PASS  drc          3 of 3 items passed, 2153 s
    PASS  gatesim      24 of 24 items passed, 2191 s
    PASS  rtl          7 of 7 items passed, 2302 s
    PASS  mutants      2 of 2 items passed, 2522 s
    PASS  clocks       22 of 22 items passed, 3033 s
    PASS  constrained  19 of 19 items passed, 3033 s
    PASS  exceptions   3 of 3 items passed, 3033 s
    PASS  sdc          22 of 22 items passed, 3036 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bourne_avs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off, ECO configuration, run 16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 73 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  size         2 of 2 items passed, 100 s
    PASS  structure    6 of 6 items passed, 117 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  crossings    6 of 6 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 348 s
    PASS  frozen       19 of 19 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 359 s
    PASS  electrical   13 of 13 items passed, 359 s
    PASS  slack        36 of 36 items passed, 362 s
    PASS  corners      11 of 11 items passed, 362 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  routing      6 of 6 items passed, 1526 s
    PASS  bench        17 of 17 items passed, 1713 s
    PASS  macros       15 of 15 items passed, 1751 s
    PASS  coverage     3 of 3 items passed, 2045 s
    PASS  gatesim      24 of 24 items passed, 2091 s
    PASS  rtl          7 of 7 items passed, 2112 s
    PASS  drc          3 of 3 items passed, 2122 s
    PASS  power        5 of 5 items passed, 2331 s
    PASS  exceptions   3 of 3 items passed, 2380 s
    PASS  constrained  19 of 19 items passed, 2381 s
    PASS  clocks       22 of 22 items passed, 2381 s
    PASS  sdc          22 of 22 items passed, 2383 s
    PASS  ir           2 of 2 items passed, 2471 s
    PASS  mutants      2 of 2 items passed, 2501 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bourne_avs-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO configuration's own items: ``frozen`` compared the ECO layout with the release
DEF (0 cells added, removed, resized or moved; 2 nets rerouted, VDD and VSS), ``ir`` found
1.31% on VSS and 1.22% on VDD, and ``goals`` held the drop to the 1.5% share.

Project checks, ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    clock_report SS: PASS insertion 303.9 ps (at most 350), skew 32.2 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report TT: PASS insertion 230.4 ps (at most 350), skew 29.6 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    clock_report FF: PASS insertion 188.2 ps (at most 350), skew 26.2 ps (at most 80), gates at most 110 ps, gated share 90.5% (at least 90%)
    idle_power: PASS idle 3.56% of workload standard-cell power (target: at most 14%)
    slvt_share: PASS 8.1% SLVT of 53059 standard cells (target: at most 32%)
    scan_shift: PASS 4608 bits through 18 chains of 11791 flops, 0 mismatches (target: no mismatch)
    reset_xcheck: PASS 0 unknown control outputs after reset in 3 runs on the RTL and the netlist (target: none)
    layout_check: PASS bourne_avs.def held to the floorplan and scan targets
    hist_saturation: PASS 192 bin reads, 2^46 - 3 plus samples holds at 2^46 - 1

Hand-off set, ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` read the LEF and both Liberty views of the ECO layout back against the
RTL ports and the pin plan (``check_views: passed`` at both corners) and wrote
``build/handoff`` with this manifest. The LEF is the same file as release 1.0's::

    commit dcceb726f9f1f0b5900b8a1e75ba89d15ac00931
    
    file                       bytes  sha256
    bourne_avs.gds          81804616  1e7b60417e7a699fb57368fee448054e59be4c65b0751b2d8d9ce48d052b984b
    bourne_avs.def          70084767  38c419eeb7987e02d37bd8eb0a83bee7373b8531dcccb56c5a6eea0a0e3cff5c
    bourne_avs.v             7093972  cc9d317635bfada8f45e98e02fc4c2dfd79eb3db90b01095391ba3c6efac84b5
    bourne_avs.spef         77703193  8286ca3e9b8ae3ba72044910a0bd1d1597a7a265a3fa169d6b7d4443ea155183
    bourne_avs.lef            156962  6b60b6db763c742a67a90cacf1eaf2cfc9946edd4f0218f491f0195fbd7e1323
    bourne_avs_slow.lib      2716255  41eb5813bf12d217a659137717964e6c1f9eaf95ea3657ab3ca60112d1f6fc59
    bourne_avs_fast.lib      2723573  09052372337c3059a97b51b251628d64aa827170a7e571f4371b9f657383c784
    bourne_avs_func.sdc       463090  a31e5f502ba3783e105f6c90ce985dbb94a44e8bf84ac33971234f49b4ee4f9b
    bourne_avs_shift.sdc      464719  94dc6d5b1425b5dbb24ef734da53dde65a0120ee3f7685dcbab54d1d90b1b650
    clock_report.rst            7911  32bec58c2a06f101740c5a49aef2f8f419f6d4fbfa4c8f303ce3321e6edb17a4
    idle_power.log              3344  f99a1e96dd47d1c24b0b1c91ffd244ab04fe67656cb9948e248e39e71179237a

Release 1.0
-----------


Release 1.0 was judged from a clean checkout of commit 7c9367b with an empty ``build/``
folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage from synthesis (9
minutes), ran the whole sign-off with the release bars (46 minutes) and then the
project's checks (6 minutes); ``make handoff`` then wrote the hand-off set. The rebuilt
layout is run 15's: all 119 sign-off figures are equal to run 15's but the RTL
simulation time, and the layout picture is the same file.

Sign-off
~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
