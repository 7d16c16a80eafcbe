Run route-9: route-8 rebuilt from an empty build folder, and the release
========================================================================

RTL of ``a49a799``, flow of ``545793c`` (unchanged up to ``4352902``).
Route-8 reused route-7's stages up to ``5_4_eco_route``, and its release run failed only its record check, because ``runs/signoff.csv`` had no ``power_mw``.
This run builds the same flow again from an empty build folder, records the missing figure and runs the release.

Build
-----

``make final views THREADS=12`` in a clean clone at ``4352902`` with an empty build folder, started at 21:47 and ended at 00:42 (2 hours 55 minutes), with nothing else on the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - route-6
     - route-9
   * - ``1_synth``
     - 122 s
     - 149 s
   * - ``2_3_pdn``
     - 79 s
     - 83 s
   * - ``3_1_gplace``
     - 1,063 s
     - 1,257 s
   * - ``3_3_place``
     - 91 s
     - 95 s
   * - ``4_1_cts``
     - 594 s
     - 710 s
   * - ``4_2_hold``
     - 274 s
     - 326 s
   * - ``5_1_grt``
     - 904 s
     - 1,009 s
   * - ``5_2_route``
     - 2,651 s, 38.4 GB
     - 2,581 s, 38.5 GB
   * - ``5_3_eco``
     - 484 s
     - 455 s
   * - ``5_4_eco_route``
     - 2,381 s, 39.5 GB
     - 2,466 s, 39.0 GB
   * - ``5_5_eco_vt``
     - 217 s
     - 228 s
   * - ``6_final`` and GDS
     - not read
     - 193 s and 13 s
   * - views (LEF, three Liberty corners, two SDC)
     - not read
     - 321 s

Every figure that route-7 and route-8 printed came out the same:

- 3,375 hold buffers at the tree stage;
- -1.7 ps setup (total -2.2 ps) and -5.6 ps hold at FF at global route, with no overflow;
- 32,649 violations after the first detailed-route iteration and 0 at the end;
- in the ECO, 69 slew buffers in 41 nets, 2,445 hold buffers, 2,699 cells changed and 5,466 nets to route again, and 0 violations after its route;
- the SLVT swap of ``clock_delay_13`` at the same SRAM (-0.9 ps before it);
- the finish report: setup +20.9 ps at SS, hold +11.9 ps at SS and +3.1 ps at FF, 109,421 cells with 460 SLVT (0.4%);
- 193,995 patches in the final DEF.

The pin tables of ``doc/integration.rst`` equal those that ``scripts/pin_table.py`` writes from this run's abstract LEF.

Record
------

``signoff run signoff/gmm.toml --only power --record -j 6`` took 431 s in its power check and wrote one figure::

    PASS  power        4 of 4 items passed, 431 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=86.35

Commit ``0e26f20`` adds ``power_mw`` (86.3503) to ``runs/signoff.csv``, the figure that route-8's release run printed.

Release
-------

After the record commit, the clone was brought forward to ``0e26f20`` and ``make signoff THREADS=12 SIGNOFF_FLAGS="--release -j 14"`` was run in it.
Its first step (``make final views``) found every stage up to date by its stamps and took 4 s, so the whole sign-off run judged the database and GDS built above.
The lock check compared the limits and passed.

The release run took 4,332 s, the routing check the longest (4,316 s), and ended::

    PASS  drc          3 of 3 items passed, 3069 s
            note: the deck ran on 154 of the die's 770 windows; --seed draws others
            note: 71184 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 4316 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure it printed equals route-8's: setup +20.9 ps and hold +3.1 ps (FF), 103,485 timed endpoints, 11 exceptions over 28 endpoints, static drop 1.35% on VDD, port skew 52.6 ps (``lite_clk``), clock slew 46.0 ps and 86.35 mW at TT.
The same four mutants survive.

The project's own steps of ``make signoff`` followed on the same build:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make scan_shift_final``
     - ``SCAN SHIFT PASS``, 12 chains of 1,565 or 1,566 flops, 0 wrong bits (293 s)
   * - ``make fourstate``
     - ``FOURSTATE PASS: every judged output known in 3020 cycles``
   * - ``CHECK_ROUTED=1 make check_floorplan`` on ``6_final.odb``
     - all checks passed, highest signal layer M7, nothing in the notch or its keep-out, 0.42% SLVT
   * - ``scripts/check_bench.py`` on the release run's folder
     - ``check_bench: all checks passed`` (hit latency 5 cycles, sustained 40,000)

``make signoff`` ended ``6 passed, 0 failed``, and ``v1.0`` tags ``0e26f20``.
The build was made from an empty folder by ``make final views`` and judged by ``make signoff`` after a commit that changed only ``runs/signoff.csv``, so it is one clean build in two commands, not one command.
