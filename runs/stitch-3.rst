Trial stitch-3: tree-order scan chains and SRAM delay chains, to global route
============================================================================

Stitch-2 tried both changes on route-7's tree stage and stopped at hold repair.
This trial puts them into the tree stage itself and goes on through global route, where the flow judges a change before detailed routing.
It ran in a clone of ``469f126`` on a branch, with ``ca2b7cd`` (a delay chain for each SRAM) applied again and ``order_scan_chains`` called in ``flow/cts.tcl`` after the scan enable tree and before setup repair.
``flow/scan_order.tcl`` joined the tree stage's stamp.
The clone took route-7's databases up to ``3_3_place``, whose stamps were unchanged, and ``make groute THREADS=4`` redid the tree, hold repair and global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - stitch-3
   * - SRAM clock pins against their clock's mean, tree stage
     - -9.6 to +76.5 ps
     - -9.9 to +6.3 ps, 6 delay buffers
   * - scan inputs moved by the new order
     - none
     - 16,987 in 12 chains, 5 buffers removed
   * - hold buffers at ``4_2_hold``
     - 3,375 (repair stopped at its bound)
     - 1,297 (repair ended)
   * - after hold repair, setup SS / hold FF
     - not read
     - -6.5 ps / +3.5 ps
   * - global route, setup SS (worst, total)
     - -1.7 ps, -2.2 ps
     - -5.2 ps, -5.2 ps
   * - global route, hold FF (worst, total)
     - -5.6 ps, -36.8 ps
     - +0.8 ps, 0
   * - global route overflow, usage
     - 0, 25.47%
     - 0, 27.10%
   * - global route wire length
     - 1,097,535 um
     - 1,154,882 um
   * - stage times (tree, hold, global route)
     - 1,165 s, 578 s, 1,606 s at 12 threads
     - 1,552 s, 368 s, 2,028 s at 4 threads

The hold figure after the tree stage repeats stitch-2's (1,297 buffers, +3.5 ps at FF), so the order works the same inside the stage as after it.
The longer scan wire adds 5.2% to the global route's wire length and 1.6 points of usage, without overflow.
Setup at global route is 3.5 ps worse, well inside what the ECO stage repaired in route-6 and route-7 (from -1.7 ps to +20.9 ps at the finish report), and hold at FF has no miss left before the ECO.

Not run
-------

Detailed routing, the ECO stages and sign-off were not run on this branch, so the trial does not show how many hold buffers the ECO adds, or what the shift-mode hold at the scan inputs reads after routing.
