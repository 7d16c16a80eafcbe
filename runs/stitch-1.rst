Trial stitch-1: scan chains grouped by clock gate
=================================================

Half of the hold buffers in route-3 to route-5 sit on scan hops, so we tried stitching the chains so that neighbours share a gated leaf.
The trial ran the flow of ``9b31c11`` from route-5's global placement (``3_1_gplace.odb``) through ``4_2_hold`` at 3 threads, with one change in ``flow/scan_stitch.tcl``.
The flops of each clock gate follow each other in a serpentine over their own extent, and the gates take their turn in the domain's serpentine at their centres.
Flops on no gate keep their place in the serpentine.
The change was not landed.

Results
-------

Hops are counted from each SI pin back through hold buffers to the launching flop, on the tree stage's database, and a hop is under one leaf when both flops' clock pins are on the same net.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5 (serpentine)
     - stitch-1 (by gate)
   * - hops under one leaf
     - 4,486
     - 13,332
   * - hops across leaves
     - 14,250
     - 5,372
   * - scan wire, flop to flop, Manhattan
     - 36 mm
     - 105 mm
   * - hold endpoints found by ``4_2_hold``
     - 4,518
     - 2,490
   * - hold buffers after ``4_2_hold``
     - 3,375, stopped at the 3% bound (RSZ-0060)
     - 3,111, repair finished
   * - scan hops with a hold buffer
     - 1,458 (one buffer each)
     - 1,461 (one buffer each)
   * - by class: scan only, functional only, both, SRAM inputs
     - 1,269, 1,545, 190, 371
     - 1,324, 1,465, 138, 184
   * - setup SS and hold FF after ``4_2_hold``
     - -6.5 ps, -13.6 ps
     - -1.5 ps, +4.8 ps

No hop under one leaf took a hold buffer in either run.
Every buffered hop crosses leaves, and their number did not move: 10% of route-5's hops across leaves needed a buffer, and 27% of the trial's.
So grouping by gate cuts the hops across leaves but not the buffers, and it triples the scan wire.
The trial's lower totals were not traced to a cause. Route-5's repair stopped at its bound, and the placement differs after ``3_3_place``, so they need not come from the chains.

A second variant split each gate's flops into the clusters that the tree stage copies gates for (at most 16 flops within 30 um) before ordering.
At the stitch it left 2,361 hops across gates, with 83 mm of scan wire, and it was not carried on to the tree stage.

What follows
------------

A hop needs a buffer when its capturing leaf is clocked later than its launching leaf by more than the hop's delay.
The remaining fix is to order the flops after the tree by clock arrival, so that each hop across leaves goes from a later leaf to an earlier one, or to bring the gate copies' own insertion delays closer together.
Neither was tried.
