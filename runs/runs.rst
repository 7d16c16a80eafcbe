Runs
====

Each row is one run of the flow on the full-size design at ``LANES = 8``, on the SS corner with the functional SDC.
Slack is in ps, areas in um2.
A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - place-1
     - (flow under development)
     - 3_3_place, repair stopped
     - -2,183
     - -23,104,142
     - not timed
     - not run
     - not run
     - 13,511 (synthesis)
     - ``place-1.rst``
   * - place-2
     - ``1558710``
     - 3_3_place and a trial global route
     - 0 (placement RC), -38.8 (global-route RC)
     - 0, -3,030
     - not timed (ideal clocks)
     - 0
     - not run
     - 14,820
     - ``place-1.rst``
   * - cts-1
     - backend scripts at ``HEAD``, on a copy of an earlier placement
     - 4_1_cts, setup repair stopped by the end of the session
     - -222 after the tree, -112 during repair
     - -35,014 after the tree
     - -135 (SS), -85 (FF) after the tree, before hold repair
     - not run
     - not run
     - not recorded
     - ``cts-1.rst``
   * - cts-2
     - ``8c63a93`` and ``9541a4b`` (trial of the same script in ``build/b``)
     - 4_1_cts, hold repair stopped by hand
     - -286.6 after the tree, -3.7 after setup repair (trial)
     - -20.0 after setup repair (trial)
     - -40.7 stalled (``8c63a93``), -1.4 and still adding buffers inside the margin (``9541a4b``)
     - not run
     - not run
     - not recorded
     - ``cts-2.rst``
   * - cts-3
     - ``0933e9f`` (tree and setup), ``954d958`` (hold stage)
     - 4_2_hold
     - -35.9 (placement RC, input-port paths)
     - -198
     - -1.6 (FF), +0.7 (SS)
     - not run
     - not run
     - 104,363 cells, 941 SLVT
     - ``cts-3.rst``
   * - grt-1
     - ``954d958`` on the cts-3 database
     - 5_1_grt
     - -21.0 (global-route RC, ``sen_`` and ``score_`` input paths)
     - -41.6
     - -0.4 (FF), +4.1 (SS)
     - 0
     - not run
     - 104,638 cells, 1,137 SLVT
     - ``grt-1.rst``
   * - place-3
     - ``c2ce9af`` (RTL change in ``sen_in``)
     - 3_3_place
     - 0 (placement RC), -30.2 (global-route RC, ideal clocks)
     - 0, -1,930
     - not timed (ideal clocks)
     - not run
     - not run
     - 98,657 cells synthesized, 0.555 of the L placed, 34 SLVT
     - this table
   * - route-1
     - ``c2ce9af`` RTL, backend of ``e956307`` with ``3b1e9b4``'s global route
     - 5_2_route (0 violations), then fill and GDS
     - -20.4 after the tree, -0.7 at global route (global-route RC)
     - -150.7, -0.7
     - +4.9 (SS), -7.2 (FF) at global route
     - 0 (24.94%)
     - 0 (router)
     - 104,876 cells, 1,621 SLVT
     - ``route-1.rst``
   * - route-2
     - ``0b96e7e`` (frozen RTL, fixed outline)
     - 5_1_grt
     - +0.8 after the tree, -19.5 at global route (global-route RC)
     - 0, -23.1
     - +4.0 (SS), -2.2 (FF) at global route
     - 0 (24.92%)
     - not run
     - 105,913 cells, 400 SLVT
     - ``route-2.rst``
   * - route-3
     - ``a49a799``, flow ``700c7ef``
     - 6_final, GDS, whole sign-off run
     - -1.3 at global route, -7.5 signed off
     - -2.8, -15.0
     - -3.8 (FF) signed off
     - 0 (25.12%)
     - 1 (router, against the notch obstruction); deck passes
     - 105,681 cells, 332 SLVT, 16,022 um2 (sign-off)
     - ``route-3.rst``
   * - keygate-1
     - ``a49a799`` with the key gate change (not landed)
     - 5_1_grt
     - -18.0 at global route
     - -76.2
     - +4.7 (SS), -5.5 (FF) at global route
     - 0 (25.02%)
     - not run
     - 105,050 cells, 324 SLVT
     - ``route-3.rst``
   * - route-4
     - ``a49a799``, flow ``92b0ce5``, from route-3's 5_2_route
     - 6_final and GDS (ECO and a full route from its guides)
     - +5.0 on the ECO's estimates (5 ps margin), +12.5 routed again (finish report)
     - 0
     - +5.8 (FF) routed again, all but the paths from ``scan_en`` (finish report)
     - not read
     - 1 (router, the same wire end at the notch)
     - 2,479 cells changed or added
     - ``route-4.rst``
   * - route-5
     - ``a49a799``, flow ``4f488d3``, one ``make signoff`` from an empty build folder
     - 6_final, GDS, views, whole sign-off run (SIGNOFF FAIL, open gate clock pin)
     - -0.8 at global route, -10.0 on the finish report
     - -0.8, -10.0
     - +3.9 (FF) on the finish report
     - 0 (25.44%)
     - 0 (router, both detailed routes)
     - 109,535 cells, 16,292 um2 (sign-off)
     - ``route-5.rst``
   * - stitch-1
     - flow ``9b31c11`` with chains grouped by clock gate (not landed), from route-5's global placement
     - 4_2_hold
     - -1.5 after hold repair
     - not read
     - +4.8 (FF) after hold repair, 3,111 buffers
     - not run
     - not run
     - not read
     - ``stitch-1.rst``
   * - route-6
     - ``a49a799``, flow ``82d9fa6``, one ``make signoff`` from an empty build folder
     - 6_final, GDS, views and the project's own checks; the sign-off run did not start (``--release`` with ``--record``)
     - -1.7 at global route, +20.9 on the finish report
     - not read, 0
     - +3.1 (FF) on the finish report after the SLVT swap
     - 0 (25.47%)
     - 0 (router, both detailed routes)
     - not read
     - ``route-6.rst``
   * - stitch-2
     - flow ``dbd14df`` with chains walked in clock-tree order, and with ``ca2b7cd`` as well (neither landed in the flow), from route-7's tree stage and placement
     - 4_2_hold
     - -15.5 before hold repair (order alone); -6.5 after hold repair (both)
     - not read
     - +3.5 (FF) after hold repair; 2,249 buffers (order alone), 1,297 (both)
     - not run
     - not run
     - not read
     - ``stitch-2.rst``
   * - route-7
     - ``a49a799``, flow ``dbd14df`` (route-6's), one ``make signoff`` from an empty build folder
     - 6_final, GDS, views; whole sign-off run stopped before its end (15 checks passed, drc and lvs failed)
     - -1.7 at global route, +20.9 on the finish report, slack check passed
     - -2.2 at global route, 0
     - +3.1 (FF) on the finish report, slack check passed
     - 0
     - 0 (router); sign-off drc: 42,780 markers and 28 wires missing from the GDS
     - not read
     - ``route-7.rst``
   * - stitch-3
     - ``469f126`` with ``ca2b7cd`` and the tree-order scan chains in the tree stage (branch, not landed), from route-7's placement
     - 5_1_grt
     - -5.2 at global route
     - -5.2 at global route
     - +0.8 (FF) at global route; 1,297 hold buffers at 4_2_hold
     - 0 (27.10%)
     - not run
     - not read
     - ``stitch-3.rst``
   * - route-8
     - ``a49a799``, flow ``545793c``: route-7's clone brought forward, ``5_5_eco_vt`` onward redone
     - 6_final, GDS, views; drc and lvs pass; recording run; release run SIGNOFF FAIL, 28 checks passed, record failed (no ``power_mw`` in the record)
     - +20.9 (finish report and slack check)
     - 0
     - +3.1 (FF), slack check passed
     - 0 (route-7's global route)
     - 0 (router); sign-off drc passed on 154 of 770 windows
     - 16,294.3 (sign-off)
     - ``route-8.rst``
   * - route-9
     - ``a49a799``, flow ``545793c``, ``make final views THREADS=12`` from an empty build folder, then ``make signoff`` at ``0e26f20``
     - 6_final, GDS, views; release run SIGNOFF PASS (29 checks passed, 5 N/A); the project's own checks passed; tagged ``v1.0``
     - -1.7 at global route, +20.9 (finish report and slack check)
     - -2.2 at global route, 0
     - +3.1 (FF), slack check passed
     - 0
     - 0 (router, both detailed routes); sign-off drc passed on 154 of 770 windows
     - 16,294.3 (sign-off)
     - ``route-9.rst``
   * - eco-1
     - ``0e26f20`` with extraction in a session of its own and the ECO route on kept wires (clone, not landed), from route-9's ``5_2_route``
     - 6_final
     - +20.6 (finish report)
     - 0
     - +3.6 (FF, finish report)
     - 0 (route-9's global route)
     - 0 (router, after 4 iterations against route-9's 8)
     - not read
     - ``eco-1.rst``
   * - route-10
     - ``a49a799``, flow ``545793c``, one ``make signoff`` at ``760850a`` from an empty build folder
     - 6_final, GDS, views; release run SIGNOFF PASS (29 checks passed, 5 N/A); the project's own checks passed
     - -1.7 at global route, +20.9 (finish report and slack check)
     - -2.2 at global route, 0
     - +3.1 (FF), slack check passed
     - 0
     - 0 (router, both detailed routes); sign-off drc passed on 154 of 770 windows
     - 16,294.3 (sign-off)
     - ``route-10.rst``
   * - stitch-4
     - ``760850a`` with stitch-3 and eco-1 on a branch, not on ``main``, from route-9's ``3_3_place``
     - 5_2_route
     - -5.2 at global route
     - -5.2 at global route
     - +0.8 (FF, global route)
     - 0 (27.10%)
     - 0 (router)
     - not read
     - ``stitch-4.rst``
   * - route-11
     - ``a49a799``, flow of ``e3dbf82`` to ``5_4_eco_route`` and of ``b61280b`` after it, two ``make signoff`` commands from an empty build folder
     - 6_final, GDS, views; ``--record`` run SIGNOFF PASS (28 checks passed, 6 N/A); the project's own checks passed (10 of 10)
     - -5.2 at global route, -1.7 after the ECO route, +20.2 after the SLVT swaps (finish report and slack check)
     - -5.2 at global route, 0
     - +2.2 (FF, slack check)
     - 0 (27.10%)
     - 0 (router, both detailed routes); sign-off drc passed on 154 of 770 windows, and on 11 further draws of 154
     - 15,811.7 (sign-off)
     - ``route-11.rst``
   * - route-12
     - ``a49a799``, flow of ``9faef42`` (tag ``v1.1``), one ``make signoff`` from an empty build folder
     - 6_final, GDS, views; release run SIGNOFF PASS (29 checks passed, 5 N/A); the project's own checks passed (10 of 10); the same databases as route-11
     - -5.2 at global route, -1.7 after the ECO route, +20.2 after the SLVT swaps (finish report and slack check)
     - -5.2 at global route, 0
     - +2.2 (FF, slack check)
     - 0 (27.10%)
     - 0 (router, both detailed routes); sign-off drc passed on 154 of 770 windows, and on 8 further draws of 154; 20 draws cover 438 of 583 occupied windows
     - 15,811.7 (sign-off)
     - ``route-12.rst``
   * - eco-2
     - ``9faef42`` with one line in ``flow/eco.tcl``, not on ``main``, from route-11's ``5_2_route`` and ``5_3_extract``
     - 5_5_eco_vt
     - -4.4 after the ECO route, +21.0 after the SLVT swaps
     - -25.3 after the ECO route
     - -6.3 (FF, after the ECO route and the swaps)
     - not read
     - 0 (router)
     - not read
     - ``eco-2.rst``
   * - route-13
     - ``697b8a9``, flow of ``8245d93`` to ``5_3_eco`` and of ``9dba43b`` after it, one clean clone with no build folder
     - 6_final, GDS, views; release run SIGNOFF FAIL, 28 passed, record failed on the wire length (910,706 against 942,458 um recorded); first attempt stopped in the incremental ECO route (DRT-1231); a later ``--record`` run of the same databases SIGNOFF PASS (28 passed), which renewed ``runs/signoff.csv``
     - -23.3 at global route, -37.6 after the full ECO route, +21.0 after the SLVT swaps (finish report and slack check)
     - -165.9 at global route, 0
     - +3.5 (FF, slack check)
     - 0 (26.17%)
     - 0 (router, detailed route and full ECO route); sign-off drc passed on 154 of 770 windows, and on 4 further draws of 154
     - 15,738.8 (sign-off)
     - ``route-13.rst``
   * - route-14
     - ``79a2de4`` (tag ``v1.2``), one ``make signoff`` from an empty build folder
     - 6_final, GDS, views; release run SIGNOFF PASS (29 checks passed, 5 N/A); the project's own checks passed (10 of 10); incremental ECO route stopped (DRT-1231) and the full route followed; the same databases as route-13
     - -23.3 at global route, -37.6 after the full ECO route, +21.0 after the SLVT swaps (finish report and slack check)
     - -165.9 at global route, 0
     - +3.5 (FF, slack check)
     - 0 (26.17%)
     - 0 (router, detailed route and full ECO route); sign-off drc passed on 154 of 770 windows, and on 9 further draws of 154 on route-13's GDS of the same geometry; 10 draws cover 387 of 583 occupied windows
     - 15,738.8 (sign-off)
     - ``route-14.rst``
