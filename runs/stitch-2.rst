Trial stitch-2: scan chains walked in the order of the clock tree
=================================================================

Scan hops were the largest class of hold buffers in route-3 to route-7, and grouping the chains by clock gate before the tree (``stitch-1.rst``) did not cut them.
This trial reads why on route-7's tree and walks each chain again once the tree stands.
It ran beside route-7 at 3 threads, on copies of route-7's databases, and it is not part of the flow that route-7 runs.

Cause
-----

On route-7's ``4_1_cts.odb``, before hold repair, 4,519 endpoints lay under the 5 ps hold margin at the fast corner: 3,506 scan inputs, 530 SRAM inputs, 390 register inputs behind a port and 93 other register inputs.
No failing scan hop stays under one gated leaf.
The table counts the failing scan hops by how many levels of the capturing flop's clock path are not shared with the launching flop's (1 means two gate copies on one leaf buffer).

.. list-table::
   :header-rows: 1

   * - levels not shared
     - scan inputs under the margin
     - mean slack (ps)
     - worst slack (ps)
   * - 1
     - 234
     - +3.3
     - -2.5
   * - 2
     - 2,172
     - +0.2
     - -23.3
   * - 3 to 5
     - 666
     - -3.3
     - -28.7
   * - 6 to 12
     - 434
     - -10.2
     - -40.0

In the paths read, a hop from QN to the next SI took 30 to 43 ps at FF, and the hold time (4 to 6.5 ps) and the 10 ps uncertainty leave about 15 to 25 ps of it.
The late and early derates on the unshared part of the clock paths and the skew between the leaves take that and more as soon as the hop leaves its gate copy.
The gate copies themselves are not the cause: at FF their delays spread by 2.2 ps (standard deviation), against 5.2 ps for the tree's arrival at their clock pins.

Change
------

Each chain keeps its flops and its last flop, and each clock domain segment of it is walked again in the order of the clock tree.
The flops of one gate copy follow each other, and the branches below each tree net follow each other from the latest mean arrival to the earliest, so a hop between leaves mostly goes to an earlier clock.
Lockup latches move to the new last flop of their segment and take its clock.
In this trial the new order (``flow/scan_order.tcl``) was applied to route-7's ``4_1_cts.odb`` after the tree stage, and the hold repair of ``flow/hold.tcl`` followed with the same settings.
``make scan_order_trial THREADS=3`` on that database gives the figures of the first table again (2,249 buffers, +3.5 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-7 (serpentine)
     - stitch-2 (tree order)
   * - endpoints under the hold margin before repair
     - 4,519
     - 1,080
   * - hold buffers after ``4_2_hold``
     - 3,375, stopped at the 3% bound (RSZ-0060)
     - 2,249, repair finished
   * - by class: scan only, functional only, both, SRAM inputs
     - 1,269, 1,545, 190, 371
     - 82, 1,785, 7, 375
   * - hold at FF after repair
     - -13.6 ps
     - +3.5 ps
   * - setup at SS before hold repair
     - +1.6 ps
     - -15.5 ps
   * - scan wire, flop to flop, Manhattan
     - 36 mm
     - 102 mm

The scan class nearly vanished, and the repair finished inside its bound, so the functional class grew by the paths that route-7's repair had left open.
The scan wire tripled, as with ``stitch-1``, since a gate copy's flops spread over up to 30 um.
Its load on QN nets costs setup: the worst path at SS after the new order starts at ``sweep_active``, whose QN now also drives a long scan wire (6.3 fF, 96 ps at SS).
In the flow the new order belongs ahead of the tree stage's setup repair, which would buffer those nets.

The shift simulation (``scripts/scan_shift.tcl``) on the netlist of the trial's ``4_2_hold`` passed on all 12 chains (1,565 or 1,566 flops, 256 or 257 bits each, 0 wrong).

A variant that kept the leaf groups in their stitched order and sorted only the gate copies inside each group by arrival gave 2,272 buffers and 103 mm of scan wire, so it was not carried on.

Both changes in the tree stage
------------------------------

A second trial ran ``flow/cts.tcl`` and ``flow/hold.tcl`` from route-7's ``3_3_place.odb`` at 3 threads, with commit ``ca2b7cd`` (a delay chain for each SRAM) applied and ``order_scan_chains`` called after the scan-enable tree, ahead of the stage's setup repair.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - both changes
   * - SRAM clock pins from their clock's mean (``4_1_cts``)
     - -9.6 to +76.5 ps
     - -9.9 to +6.3 ps
   * - setup at SS after ``4_1_cts``
     - +1.6 ps
     - +1.2 ps
   * - endpoints under the hold margin before repair
     - 4,519
     - 886
   * - hold buffers after ``4_2_hold``
     - 3,375, stopped at the bound
     - 1,297, repair finished
   * - by class: scan only, functional only, both, SRAM inputs
     - 1,269, 1,545, 190, 371
     - 83, 1,115, 6, 93
   * - hold at FF, setup at SS after ``4_2_hold``
     - -13.6 ps, -6.5 ps
     - +3.5 ps, -6.5 ps (the same path, ``score_tready`` to a gate enable)
   * - scan wire
     - 36 mm
     - 102 mm

Setup repair in the tree stage took up the new QN loads, and the worst setup path after hold repair is the same port path as in route-7.
Neither change has been through routing, so route-7, which repeats route-6's flow for the release, keeps both out.

What is left
------------

Of the 1,297 buffers, 622 sit behind input ports (``m_axi_`` 464, ``feat_tdata`` 99, ``s_axil_`` 43, ``sen_tdata`` 16).
There the minimum input delay of 0 at the mean clock arrival meets the late capture clock with its derate over the whole insertion delay (a mean of 213 ps at FF), with no common path to remove, so the ``m_axi_`` inputs missed by 42 ps on average before repair.
Clocking the input registers ahead of the mean, within the 50 ps that the port registers may lie from it, would take most of that, and their setup has over 400 ps to spare.
It was not tried.
