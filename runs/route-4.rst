Run route-4: ECO with margins, routed again
============================================

RTL of ``a49a799``, flow of ``92b0ce5`` for ``5_3_eco`` and ``5_4_eco_route``, from route-3's detailed route (``5_2_route``).
The run decides whether the ECO stage converges when it repairs with margins and the whole design is then routed again from the updated guides.

What ran
--------

``5_3_eco`` repaired route-3's detailed route on extracted parasitics with margins of 5 ps for setup, 6 ps for hold and 25% for slew::

    [INFO RSZ-0034] Found 114 slew violations.
    [INFO RSZ-0038] Inserted 119 buffers in 79 nets.
    [INFO RSZ-0094] Found 35 endpoints with setup violations.
    cells changed or added 2479
    nets routed again 4919

``5_4_eco_route`` then destroyed every signal wire and routed the design again from the guides, at 12 threads, in 2,424 s and 39.1 GB::

    router violations 1
    unrouted nets 0

``6_final`` ran with the flow of ``4f488d3``, whose stages time hold from ``scan_en`` (see below), and extracted the routed design.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (route-3's detailed route)
     - route-3 after its ECO, signed off
     - route-4 after its ECO and full route
   * - setup, SS
     - -9.0 ps
     - -7.5 ps (3 endpoints)
     - +12.5 ps
   * - hold, FF, functional and scan paths
     - -10.6 ps
     - -3.8 ps (2 scan inputs)
     - +5.8 ps
   * - worst SE pin slew, SS
     - not read
     - 391.0 ps (21 pins over 320 ps)
     - 310.2 ps (none over 320 ps)
   * - router violations
     - 1
     - 1
     - 1, the same wire end at the notch

The route-4 figures come from the finish stage's own report (``6_final.rpt``, OpenRCX parasitics of the routed design) and, for the slew, from an OpenSTA session on ``6_final.odb`` and ``6_final.spef`` with the shift SDC.
On route-3 the finish report matched the sign-off run to 0.1 ps in setup and FF hold.
The sign-off command was not run on route-4's database.

The finish report's hold line reads -30.2 ps at SS, and its worst hold paths all start at ``scan_en``: this finish stage timed hold from ``scan_en`` on the old scan enable tree, whose shortest branch reaches an SE pin 35 ps too early.
Those paths are timed in shift mode from ``4f488d3`` on, where the new tree is built (run route-5).
Every other hold path has +5.8 ps or more.

Diagnosis
---------

- The margins cover what routing the whole design again moves: setup ended 7.5 ps above the ECO's 5 ps margin, hold within 0.2 ps of its 6 ps margin, and the worst SE slew 3% under the limit.
  The ECO as two stages (repair, then a full route from the guides) is kept.
- The slew result is narrow, and it rests on the old scan enable tree, whose nets of up to 93 pins ran 100 um.
  The planned tree of route-5 keeps every leaf net local.
- The router's one violation is the wire end against the notch's obstruction that route-3 also left, since the placement is route-3's.
  The keep-out along the notch's inner edges needs a new placement (route-5).
- Routing only the changed nets against the kept wires, which a metal-only ECO needs, was not tried again in this run.
  In route-3 that attempt reached 3.9 million violations in its first iteration.
  It stays open.

Hold buffers by path class
--------------------------

Each hold buffer (``hold*``) was followed through any further hold buffers to the pins it feeds, on route-3's databases:

.. list-table::
   :header-rows: 1

   * - loads of the buffer chain
     - after hold repair (``4_2_hold``)
     - final (``6_final``)
   * - scan input (SI) of a scan flop only
     - 1,625
     - 2,289
   * - functional pins only
     - 1,344
     - 1,437
   * - both
     - 181
     - 182
   * - SRAM inputs
     - 182
     - 191
   * - total
     - 3,332
     - 4,099

Scan hops are half of the hold buffers after the tree stage and grow most in the ECO.
The chains are stitched by location after global placement (``3_2_stitch``), before the clock gates are copied into clusters, so neighbouring flops on a chain often sit on different gated leaves whose arrivals differ.
Stitching again after the gate copies, so that a chain runs through one leaf's flops before it moves on, is the fix that follows from this table, and it has not been made yet.
