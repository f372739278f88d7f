Runs
====

Each row is a run that decided something. The record beside it gives the
cause, the fix and the figures. The account of each release that the README
once carried is in Release history. Timing is the worst setup slack (WNS), its
total (TNS) and the worst hold slack at ss_100C_1v60, unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``channel-trial``
     - before 752cbc7
     - synthesis of ``sova_channel``
     - +3.63
     - 0
     -
     -
     -
     - 98,713
     - Channel trial synthesis
   * - ``synth-windows``
     - 0711c7f
     - synthesis at windows 12, 16, 24
     -
     -
     -
     -
     -
     - 2,080,772 at 24
     - Synthesis at windows 12, 16 and 24
   * - ``place-1``
     - 0711c7f
     - detailed placement
     - +0.184 (ch0)
     - 0
     - +0.267
     -
     -
     - 2,245,909
     - First placement
   * - ``cts-1``
     - 139e139
     - global route
     - -1.952 (ch0)
     - -1068.976 (ch0)
     - +0.281
     - 41
     -
     - 2,261,892 after the tree
     - First clock trees and global route
   * - ``groute-d50``
     - after 74d07a3, not committed (place density 0.50)
     - global route, stopped in antenna repair
     - -5.37 (ch0, after repair)
     -
     -
     - 216
     -
     -
     - Second placement, clock trees and global route
   * - ``groute-2``
     - e07527e
     - global route, stopped in antenna repair (DPL-0036)
     - -1.224 (ch0, after repair)
     - -7.0
     - +0.227 after the tree
     - 62
     -
     -
     - Second placement, clock trees and global route
   * - ``groute-3``
     - 05cd895
     - global route; detailed route started
     - -2.045 (ch0)
     - -14.706 (ch0)
     - +0.244
     - 62 before repair
     -
     -
     - Second placement, clock trees and global route
   * - ``groute-4``
     - bb14ef8, f211755
     - global route; detailed route stopped in its first pass
     - -25.309 (ch0)
     - -980.507 (ch0)
     - +0.306
     - 248
     -
     - 2,306,123 after global route
     - Frozen RTL: global route, detailed route and sign-off
   * - ``route-1``
     - 821add6 to global route, d739f0f detailed route, 3fb1164 after it
     - whole sign-off run, antenna repair and ECO skipped
     - -4.851 (sign-off)
     - -4,736 (sign-off, 4,836 endpoints)
     - -2.296 (shift mode)
     - 371
     - 175 (router), 34 (deck)
     - 2,302,685 after global route
     - Frozen RTL: global route, detailed route and sign-off
   * - ``groute-5``
     - 821add6 with routability-driven global placement, not committed
     - global route
     - -6.287 (ch0)
     - -200.088 (ch0)
     - +0.270
     - 850
     -
     -
     - Frozen RTL: global route, detailed route and sign-off
   * - ``groute-6``
     - 821add6 with two sites of padding in global placement, not committed
     - global route
     - -7.625 (ch1)
     - -451.365 (ch0)
     - +0.240
     - 1,202
     -
     -
     - Frozen RTL: global route, detailed route and sign-off
   * - ``groute-7``
     - d739f0f with timing-driven placement buffers dropped
     - global route
     - -3.576 (core)
     - -70.506 (core)
     - +0.308
     - 570
     -
     - 2,310,699 after global route
     - Frozen RTL: global route, detailed route and sign-off
   * - ``groute-8``
     - bc50c37, c9c1873 to global route, d739f0f detailed route, a03023c after it
     - whole sign-off run, antenna repair and ECO skipped
     - -3.527 (sign-off, from scan_en)
     - -8,484 (sign-off, 5,049 endpoints)
     - -2.767 (shift mode)
     - 0
     - 1 (router), 2 (deck)
     - 2,308,605 after global route
     - Frozen RTL: global route, detailed route and sign-off
   * - ``route-2``
     - b9c4240
     - whole sign-off run, antenna repair on the routed wires and ECO skipped
     - -0.510 (sign-off, rewrite queue)
     - -132.1 (sign-off, 1,313 endpoints)
     - -0.092 (shift mode, ff)
     - 0
     - 13 (router), 6 (deck)
     - 2,320,255 after global route
     - Frozen RTL: global route, detailed route and sign-off
   * - ``cts-t1`` to ``cts-t4``
     - 66dc6ca
     - clock trees on the placement of ``route-2``
     - -0.074 (core, after the tree)
     -
     - +0.186
     -
     -
     - 2,312,358 after the tree
     - Core tree trials on the placement of route-2
   * - ``route-3``
     - b59d882
     - detailed route stopped after 19 of 30 passes
     - -0.322 (core, global route)
     - -1.259 (5 endpoints)
     - +0.244
     - 0
     - 223 (router, pass 19)
     - 2,344,052 after global route
     - Run route-3: scan_en by mode, buffer chains, rebuilt core tree
   * - ``cts-u1`` to ``cts-u4``
     - 8d69e51
     - clock trees on the placement of ``route-3``, judged on global routes
     - +0.206 (core, after the tree)
     -
     - +0.054 (ff)
     -
     -
     -
     - Core tree upper levels on global routes
   * - ``route-4``
     - 5524c2e to 9a78f00
     - detailed route stopped in pin access
     - +0.189 (core, global route)
     - 0
     - +0.308
     - 0
     -
     -
     - Runs route-4, route-5 and route-6: padded placement, branch delays
   * - ``route-5``
     - 05aa4d1 (flow of 4339d9f), ECO of 7e50677
     - whole sign-off run
     - -0.734 (sign-off, buffer_manager1 ``update_slot``)
     - -28.2 (sign-off, 102 endpoints)
     - +0.002 (ff, before the ECO)
     - 0
     - 0 (router), 2 npc.2 (deck)
     - 2,349,492 after global route
     - Runs route-4, route-5 and route-6: padded placement, branch delays
   * - ``route-6``
     - 7176f4a to be9daa2, stages to the tree from ``route-5``
     - whole sign-off run
     - -0.509 (sign-off, buffer_manager1 ``update_slot``)
     - -8.246 (sign-off, 48 endpoints)
     - passes (sign-off, both modes)
     - 0
     - 0 (router), 2 npc.2 (deck)
     - 2,347,991 after global route
     - Runs route-4, route-5 and route-6: padded placement, branch delays
   * - ``route-7``
     - b5ccee5 (clean checkout, ``make signoff``); sign-off runs on
       e9111e0 and later, which change no flow file
     - whole sign-off run
     - +0.250 (sign-off, ss); +0.263 / +0.257 / +0.414 (ch0 / ch1 / core,
       extracted)
     - 0
     - +0.055 (sign-off); +0.244 / +0.074 (ss / ff, extracted)
     - 0
     - 0 (router), 0 (deck)
     - 591,020 (cell area, sign-off)
     - Runs route-7 and route-8
   * - ``route-8``
     - 2bd9a3d (clean checkout, ``make signoff``)
     - stopped in the antenna stage
     - +0.111 (core, global route)
     - 0
     - +0.256 (global route)
     - 0
     - 0 (router)
     -
     - Runs route-7 and route-8
   * - ``review-1.0``
     - e11c099 (clean checkout, ``make signoff``, another machine)
     - whole sign-off run, SIGNOFF FAIL (electrical)
     - +0.168 (sign-off, ss)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     -
     - Release 1.0.1: repeatable builds and an ECO that closes what it finds
   * - ``profile-1``
     - e11c099, lines time-stamped
     - first timing-driven pass of global placement
     -
     -
     -
     -
     -
     -
     - Release 1.0.1: repeatable builds and an ECO that closes what it finds
   * - ``twin-1``, ``twin-2``
     - c657666 (two clean checkouts side by side)
     - detailed placement, checkpoints equal
     - +0.074 (core)
     - 0
     - +0.229
     -
     -
     -
     - Release 1.0.1: repeatable builds and an ECO that closes what it finds
   * - ``gpl-t1``, ``gpl-ss-t1``, ``gpl-late``
     - c657666, global placement changed in a scratch copy
     - detailed placement (``gpl-late``: stopped in global placement)
     - +0.097 (core, ``gpl-t1``), +0.114 (core, ``gpl-ss-t1``)
     - 0
     - +0.204, +0.268
     -
     -
     -
     - Release 1.0.1: repeatable builds and an ECO that closes what it finds
   * - ``undo-all``, ``eco-fail``
     - 28de10b, on copies of ``route-7``'s databases
     - ECO stage
     - +0.256 (``undo-all``, extracted)
     - 0
     - +0.074 (ff)
     -
     -
     -
     - Release 1.0.1: repeatable builds and an ECO that closes what it finds
   * - ``route-9``
     - d9a1db1 (clean checkout, ``make signoff``) through the antenna
       stage; ECO and later at 05b6ced in the same folder
     - whole sign-off run
     - +0.429 (sign-off, ss); +0.413 / +0.467 / +0.588 (ch0 / ch1 / core,
       extracted)
     - 0
     - +0.057 (sign-off); +0.252 / +0.083 (ss / ff, extracted)
     - 0
     - 0 (router), 0 (deck)
     - 591,347 (cell area, sign-off)
     - Release 1.0.1: repeatable builds and an ECO that closes what it finds
   * - ``route-10``
     - 406b697 (clean checkout, ``make signoff``)
     - stopped at the ECO; checkpoints equal to ``route-9``'s through the
       antenna stage
     - as ``route-9``
     - 0
     - as ``route-9``
     - 0
     - 0 (router)
     -
     - Release 1.0.1: repeatable builds and an ECO that closes what it finds
   * - ``reset-eco-1`` to ``reset-eco-3``
     - 406b697, on copies of ``route-7``'s final database
     - release 1.1 ECO stage and physical sign-off checks
     - +0.250 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (router)
     -
     - Release 1.0.1: repeatable builds and an ECO that closes what it finds
   * - ``route-12``
     - 6171844 (clean checkout, ``make signoff``)
     - whole sign-off run, on a later machine
     - +0.429 (sign-off, ss); +0.413 / +0.467 / +0.588 (ch0 / ch1 / core,
       extracted)
     - 0
     - +0.057 (sign-off); +0.252 / +0.083 (ss / ff, extracted)
     - 0
     - 0 (router), 0 (deck)
     - 5.9135e+05 (cell area, sign-off)
     - Release 1.1: reset synchronizer ECO
   * - ``reset-eco-4``
     - c7c41a7, check at e726af0, on ``route-12``'s final database
     - release 1.1 ECO stage, its views, the ECO configuration's sign-off
       (SIGNOFF OPEN, 30 passed, open ``crossings``) and the project's
       checks
     - +0.428 (sign-off, ss); +0.413 / +0.466 / +0.588 (extracted)
     - 0
     - +0.057 (sign-off); +0.252 / +0.083 (ss / ff, extracted)
     - 0
     - 0 (router), 0 (deck)
     - 591,397 (cell area, sign-off)
     - Release 1.1: reset synchronizer ECO
   * - ``route-13``
     - 745e562 (clean checkout, ``make signoff``)
     - whole flow, the ECO stage, both configurations' sign-off and the
       project's scripts on both databases; base SIGNOFF PASS, ECO
       configuration SIGNOFF OPEN (30 passed, open ``crossings``);
       checkpoints byte-identical to ``route-12``'s and ``reset-eco-4``'s
     - +0.428 (ECO sign-off, ss); +0.413 / +0.466 / +0.588 (extracted)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 591,397 (cell area, ECO sign-off)
     - Release 1.1: reset synchronizer ECO
   * - ``single-load-1``
     - f07be71 (check again at a489637), on a copy of ``route-13``'s final
       database
     - the single-load synchronizer tried for release 1.1.1, placed and
       judged before routing; ``crossings`` still fails each first stage
     - +0.291 (placement estimates, ss)
     - 0
     - +0.197 (placement estimates, ff)
     -
     - not routed
     -
     - Release 1.1.1 trial: one load on each reset synchronizer first stage
   * - ``route-14``
     - da2718e (clean checkout, ``make signoff``)
     - whole flow, the ECO stage and the base configuration's sign-off
       (SIGNOFF PASS, 30 passed); every checkpoint and the ECO database
       byte-identical to ``route-13``'s; stopped with the machine while the
       ECO configuration's sign-off ran, so no verdict of the released
       design and no trial part
     -
     -
     -
     - 0
     - 0 (router), 0 (deck)
     -
     - Release 1.1.1 trial: one load on each reset synchronizer first stage
   * - ``route-15``
     - da2718e (clean checkout, ``make signoff``)
     - whole flow, both ECO structures and both configurations' sign-off;
       checkpoints and both databases byte-identical to ``route-13``'s;
       base SIGNOFF PASS (30 passed), ECO configuration SIGNOFF OPEN (30
       passed, open ``crossings``), every project script passing on the
       released database; the trial's ``crossings`` still fails each first
       stage
     - +0.428 (ECO sign-off, ss); +0.413 / +0.466 / +0.588 (extracted)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 591,397 (cell area, ECO sign-off)
     - Release 1.1.1 trial: one load on each reset synchronizer first stage
   * - ``single-load-2``
     - 8b68cf3's working tree, on a copy of ``route-15``'s build folder
     - release 1.1.1's ECO routed, its check, the ECO configuration's
       sign-off and the project's scripts; fixes for routing against held
       wires, met1 shorts under the new flip-flops and tied presets in the
       clock-tree check
     - +0.428 (ECO sign-off, ss); +0.413 / +0.465 / +0.588 (extracted)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 591,337 (cell area, ECO sign-off)
     - Release 1.1.1: one load on each reset synchronizer first stage
   * - ``route-16``
     - 8b68cf3 (clean checkout, ``make signoff``)
     - whole flow, release 1.1.1's ECO, both configurations' sign-off and
       the project's scripts on both databases; checkpoints byte-identical
       to ``route-15``'s, the ECO database to ``single-load-2``'s; base
       SIGNOFF PASS (29 passed), ECO configuration SIGNOFF OPEN (29 passed,
       open ``crossings``); ``lock`` not applicable in the clean checkout's
       folder, passed from the project's checkout
     - +0.428 (ECO sign-off, ss); +0.413 / +0.465 / +0.588 (extracted)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 591,337 (cell area, ECO sign-off)
     - Release 1.1.1: one load on each reset synchronizer first stage
   * - ``route-17``
     - 879693b (clean checkout, ``make signoff``)
     - release 1.2: stop handling mended, the single-load synchronizer
       built from the RTL; whole flow (ECO in three rounds), sign-off and
       the project's scripts; SIGNOFF FAIL on ``record`` alone
       (``excepted_endpoints`` 652 against 672), then ``--record`` on the
       same database: SIGNOFF OPEN (28 passed, open ``crossings``); every project script passes
     - +0.213 (sign-off, ss); +0.244 / +0.219 / +0.496 (extracted)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 591,700 (cell area, sign-off)
     - Release 1.2: stop handling at every channel period
   * - ``route-18``
     - fdccbb4 (clean checkout, ``make signoff``)
     - release 1.3: a stop ends a soft reset; whole flow (ECO in one
       round), sign-off and the project's scripts; SIGNOFF FAIL on
       ``record`` alone (``excepted_endpoints`` 748 against 652, from 25
       antenna diodes on ``rst_n``), then ``--record`` on the same
       database: SIGNOFF OPEN (28 passed, open ``crossings``); every project script passes
     - +0.200 (sign-off, ss); +0.200 / +0.180 / +0.497 (extracted)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 593,770 (cell area, sign-off)
     - Release 1.3: a stop ends a soft reset
   * - ``route-19``
     - 330d105 through antenna, then d135eb0 from the ECO stage (``make signoff``)
     - release 1.4: a stop seen at any edge ends a soft reset; the first
       ECO stopped with RSZ-0074 after the shift-mode hold repair had
       buffered ``ch0_lock``'s chain (setup -0.279); with the chain kept
       out of that repair, ECO in one round, sign-off and the project's
       scripts; SIGNOFF FAIL on ``record`` alone (``excepted_endpoints``
       724 against 748), then ``--record`` on the same database:
       SIGNOFF OPEN (28 passed, open ``crossings``); every project script passes
     - +0.068 (sign-off, ss); +0.348 / +0.099 / +0.418 (extracted)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 593,730 (cell area, sign-off)
     - Release 1.4: a stop seen at any edge ends a soft reset
