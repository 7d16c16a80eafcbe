Trial eco-2: the ECO's changed nets estimated from their placement
==================================================================

Release 1.1's ECO (``flow/eco.tcl`` at ``9faef42``) reads the extracted SPEF and then repairs with no parasitics source set, so the resizer times every net that it creates or changes without a wire and warns ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``
In route-11 and route-12 the ECO's own figures (setup +20.0 ps at SS, hold +6.0 ps at FF) moved to -1.7 ps and +2.8 ps after its route.
This trial set a source for the changed nets and measured the same ECO up to its route and the SLVT swaps.

It ran in a scratch clone of ``9faef42`` on route-11's ``5_2_route.odb`` and ``5_3_extract.spef``, the same files as route-12's, with one line added after ``read_spef`` in ``flow/eco.tcl``.
The ECO ran at three threads beside route-12's placement and tree stages, and the ECO route and ``5_5_eco_vt`` at twelve threads after route-12 had ended.
None of its files are on ``main``.

Two sources
-----------

``est::set_parasitics_src detailed_routing``, the source that ``repair_timing`` itself picks for a routed design, builds each changed net from the incremental global route.
Slew repair stopped at its first buffer::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7079/Y' and net 'net7079' at grid (61845, 98325): found route to 1 pins, expected 2

``repair_timing`` takes that source only while the design counts as routed, and the buffers of slew repair end that, so in 1.1's ECO it never applied.

``est::set_parasitics_src placement`` estimates a changed net from its Steiner tree, as the tree stage does.
A probe read the routed database and the SPEF, set this source and ran the ECO's slew repair: 110 drivers had no parasitics before and after (``report_parasitic_annotation``), so the 101 new buffers' nets were estimated, and the worst setup slack stayed at -14.5 ps, so the SPEF of the untouched nets was kept.
The ECO then ran with no EST-0027 warning.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-11 and route-12, no source
     - eco-2, placement
   * - slew repair
     - 34 resized, 95 buffers
     - 34 resized, 101 buffers
   * - setup repair
     - 206 resized (162 to SLVT), 1 buffer
     - 133 resized (95 to SLVT), 40 buffers
   * - hold buffers
     - 301
     - 304
   * - cells changed, nets routed again
     - 620, 1,384
     - 604, 1,294
   * - ECO, before its route: setup SS, hold FF
     - +20.0 ps, +6.0 ps
     - +20.0 ps, +6.0 ps
   * - ECO route
     - 1,604 s, 0 violations
     - 1,599 s, 0 violations, 0 unrouted nets
   * - after the ECO route: setup SS, hold FF
     - -1.7 ps, +2.8 ps
     - -4.4 ps, -6.3 ps
   * - SLVT swaps of ``5_5_eco_vt``
     - 14, setup +20.2 ps
     - 21, setup +21.0 ps, hold still -6.3 ps

With the placement estimate both figures moved further in the route, not less.
The hold miss is one path, read at FF on the trial's final database::

    Startpoint: sen_tvalid (input port clocked by clk)
    Endpoint: u_sen_in.capture_valid$_SDFF_PP0_
         4   11.1   30.9   18.3  223.8 v input14033/Y (BUFx2_ASAP7_75t_L)
         1    0.6    5.5   21.0  244.7 v _171552_/Y (AND3x1_ASAP7_75t_L)
                                 -6.2   slack (VIOLATED)

Which estimate put this path at +6 ps before the route was not read.
The trial does not meet the aim of 2 ps, so ``flow/eco.tcl`` stays as in 1.1.
What would be tried next: estimate the changed nets from the incremental global route once the ECO's edits are placed (``global_route -end_incremental`` first, then the source), and run a hold-only repair on the routed wires after the ECO route, as ``5_5_eco_vt`` does for setup.
