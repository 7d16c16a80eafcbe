Run route-7: route-6's flow again, for the record and the release
=================================================================

RTL of ``a49a799``, flow of ``dbd14df``, whose stage scripts and settings equal those of ``82d9fa6`` (route-6).
The run is ``make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 10"`` on a clean clone with an empty build folder, started at 06:03.
Its purpose was a sign-off run with ``--record`` on the present flow, and then the release run.

The machine of this run ran each stage about twice as slowly as route-6's, with the same thread count and nothing else on it at first:

.. list-table::
   :header-rows: 1

   * - stage
     - route-6
     - route-7
   * - ``1_synth``
     - 122 s
     - 227 s
   * - ``2_3_pdn``
     - 79 s
     - 120 s
   * - ``3_1_gplace``
     - 1,063 s
     - 2,381 s
   * - ``3_3_place``
     - 91 s
     - 190 s
   * - ``4_1_cts``
     - 594 s
     - 1,165 s
   * - ``4_2_hold``
     - 274 s
     - 578 s
   * - ``5_1_grt``
     - 904 s
     - 1,606 s
   * - ``5_2_route``
     - 2,651 s, 38.4 GB
     - 4,633 s, 38.7 GB
   * - ``5_3_eco``
     - 484 s
     - 1,010 s
   * - ``5_4_eco_route``
     - 2,381 s, 39.5 GB
     - 4,339 s, 39.5 GB
   * - ``5_5_eco_vt``
     - 217 s
     - 283 s
   * - ``6_final`` and GDS
     - not read
     - 273 s and 20 s

Every figure that both runs printed is the same: one gate copy moved off a taken point, SRAM clock offsets from -9.6 to +76.5 ps, 3,375 hold buffers in the same classes (1,269, 1,545, 190, 371), -1.7 ps and -5.6 ps at global route with no overflow, 32,649 violations after the first detailed-route iteration and 0 at the end, and in the ECO 69 slew buffers in 41 nets, 2,445 hold buffers, 2,699 cells changed and 5,466 nets to route again, the SLVT swap of ``clock_delay_13`` at the same SRAM (-0.9 ps before it), and the finish report: setup +20.9 ps at SS, hold +11.9 ps at SS and +3.1 ps at FF.
So the flow repeats exactly at 12 threads on another machine of the same kind.

Sign-off
--------

The views step passed after 17,330 s from the start, and the whole sign-off run (``--record -j 10``) then ran until the session ended, about 40 minutes in, so it gave no verdict and wrote no record.
Its checks that had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, bench, design, coverage, equiv, placement, gatesim, mutants, rtl, crossings, electrical, parasitics, slack, corners
     - pass (slack 42 of 42 items, every mode and corner; gatesim 14 of 14; the same four mutants survive)
   * - drc
     - fail: 28 wires, vias or pins of the database missing from the GDS, and 42,780 markers in five M2, M3 and V1 rules, most of them between x 136 and 160 um, y 112 and 137 um
   * - lvs
     - fail: the same 28 missing wires, vias or pins
   * - routing, antenna (no rules in the kit), grid, macros, power, ir, clocks, sdc, constrained, exceptions, goals, record
     - not ended

Route-5's GDS passed drc and lvs, and route-6's GDS was never judged, so the GDS of this flow (with the ``5_5_eco_vt`` stage) is the first to fail them.
The cause, read in route-8, is the database of ``5_5_eco_vt``, written after extraction had dropped the router's patches (``route-8.rst``).
The project's own steps of ``make signoff`` did not run.

