Trial stitch-4: stitch-3 and eco-1 together on one branch
=========================================================

Stitch-3 (tree-order scan walk and a delay chain for each SRAM in the tree stage) and eco-1 (extraction in a stage of its own, ECO route on the kept wires) were each tried on their own clone.
This trial puts both into one flow, on a branch from ``760850a`` that is not on ``main``, so that a whole run can judge them together:

- ``ca2b7cd`` (a delay chain for each SRAM) applied again;
- ``order_scan_chains`` (``flow/scan_order.tcl``) called in ``flow/cts.tcl`` after the scan enable tree and before setup repair, and ``flow/scan_order.tcl`` added to the tree stage's stamp;
- a stage ``5_3_extract`` (``flow/extract.tcl``) that writes only the SPEF of ``5_2_route``, with a stamp of its own, read by ``flow/eco.tcl`` in place of its own extraction;
- ``flow/eco_route.tcl`` no longer destroys the kept wires.

The clone took route-9's databases up to ``3_3_place``, whose stamps are unchanged on the branch, and ran ``make groute THREADS=3`` beside run route-10's first stages.

Results to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10 (flow of ``main``)
     - stitch-3 (4 threads)
     - stitch-4 (3 threads)
   * - SRAM clock pins against their clock's mean
     - -9.6 to +76.5 ps
     - -9.9 to +6.3 ps
     - -9.9 to +6.3 ps, 6 delay buffers
   * - scan inputs moved by the new order
     - none
     - 16,987
     - 16,987 in 12 chains, 5 buffers removed
   * - hold buffers at ``4_2_hold``
     - 3,375
     - 1,297
     - 1,297
   * - global route, setup SS (worst, total)
     - -1.7 ps, -2.2 ps
     - -5.2 ps, -5.2 ps
     - -5.2 ps, -5.2 ps
   * - global route, hold FF (worst, total)
     - -5.6 ps, -36.8 ps
     - +0.8 ps, 0
     - +0.8 ps, 0
   * - global route overflow, usage
     - 0, 25.47%
     - 0, 27.10%
     - 0, 27.10%
   * - stage times (tree, hold, global route)
     - 597 s, 322 s, 1,030 s at 12 threads
     - 1,552 s, 368 s, 2,028 s at 4 threads
     - 835 s, 212 s, 1,283 s at 3 threads

The branch repeats stitch-3's figures exactly, at another thread count, so the two changes sit together in the tree stage as they did alone.

Detailed route
--------------

``make droute THREADS=12`` followed once route-10 had ended, and routed the branch's global route to 0 violations in 2,388 s (38.7 GB), against route-10's 2,976 s:

.. list-table::
   :header-rows: 1

   * - iteration
     - route-10
     - stitch-4
   * - 0
     - 32,649
     - 33,741
   * - 1
     - 5,243
     - 5,355
   * - 2
     - 3,903
     - 4,186
   * - 3
     - 108
     - 111
   * - 4
     - 2
     - 7
   * - end
     - 0
     - 0, no unrouted net

The 1.6 points of extra global-route usage cost no extra iteration.

Not run
-------

The extraction stage, the ECO and its route, GDS and sign-off of the combined flow were not run, so the trial does not show how many hold buffers the ECO adds or what setup, hold and the scan inputs read after the last route.
Neither change is in the flow of ``main``.
