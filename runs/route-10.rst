Run route-10: one make signoff from an empty build folder
=========================================================

RTL of ``a49a799``, flow of ``545793c``, at commit ``760850a``.
Route-9 built the design with ``make final views`` and judged it with ``make signoff`` after a commit that added one figure to ``runs/signoff.csv``, so its sign-off took two commands.
Now that the record holds every figure, this run is the single command that the release asks for::

    make signoff THREADS=12 SIGNOFF_FLAGS="--release -j 14"

It ran in a clean clone at ``760850a`` with no build folder, started at 03:45 and had nothing else on the machine except a trial on three threads up to global route, which ended before the first detailed route began (``stitch-4.rst``).

Build
-----

The first step of ``make signoff`` (``make final views``) took 10,969 s (3 hours 3 minutes).

.. list-table::
   :header-rows: 1

   * - stage
     - route-9
     - route-10
   * - ``1_synth``
     - 149 s
     - 134 s
   * - ``2_3_pdn``
     - 83 s
     - 69 s
   * - ``3_1_gplace``
     - 1,257 s
     - 1,122 s
   * - ``3_3_place``
     - 95 s
     - 95 s
   * - ``4_1_cts``
     - 710 s
     - 597 s
   * - ``4_2_hold``
     - 326 s
     - 322 s
   * - ``5_1_grt``
     - 1,009 s
     - 1,030 s
   * - ``5_2_route``
     - 2,581 s, 38.5 GB
     - 2,976 s, 38.6 GB
   * - ``5_3_eco``
     - 455 s
     - 617 s
   * - ``5_4_eco_route``
     - 2,466 s, 39.0 GB
     - 3,062 s, 39.2 GB
   * - ``5_5_eco_vt``
     - 228 s
     - 262 s
   * - ``6_final`` and GDS
     - 193 s and 13 s
     - 241 s and 16 s
   * - views (LEF, three Liberty corners, two SDC)
     - 321 s
     - 398 s

Every stage figure equals route-9's: 3,375 hold buffers at the tree stage, -1.7 ps setup and -5.6 ps hold at FF at global route with no overflow, 32,649 violations after the first detailed-route iteration and 0 at the end, the ECO's 2,699 cells and 5,466 nets with 0 violations after its route, the SLVT swap of ``clock_delay_13``, and the finish report (setup +20.9 ps, hold +11.9 ps at SS and +3.1 ps at FF, 109,421 cells with 460 SLVT).
The final DEF, the abstract LEF, the netlist, the three Liberty views and both SDC files have the same SHA-256 sums as route-9's.
The SPEF differs only in its ``*DATE`` line, and the GDS, read record by record, only in the dates of its library and of 138 structures.

Release
-------

The whole sign-off run followed in the same command and took 4,565 s, the routing check the longest (4,552 s), and ended::

    PASS  drc          3 of 3 items passed, 1538 s
            note: the deck ran on 154 of the die's 770 windows; --seed draws others
            note: 71184 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 4340 s
    PASS  routing      6 of 6 items passed, 4552 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` holds the same values as route-9's release run in every item, apart from check times, the RTL simulation time and the GDS's checksum, so static drop (1.35% on VDD), port skew (52.6 ps on ``lite_clk``), clock slew (46.0 ps) and power (86.35 mW at TT) are unchanged, and the same four mutants survive.

The project's own steps followed on the same build:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make scan_shift_final``
     - ``SCAN SHIFT PASS``, 12 chains of 1,565 or 1,566 flops, 0 wrong bits (263 s)
   * - ``make fourstate``
     - ``FOURSTATE PASS: every judged output known in 3020 cycles``
   * - ``CHECK_ROUTED=1 make check_floorplan`` on ``6_final.odb``
     - all checks passed, highest signal layer M7, nothing in the notch or its keep-out, 0.42% SLVT
   * - ``scripts/check_bench.py`` on the release run's folder
     - ``check_bench: all checks passed`` (hit latency 5 cycles, sustained 40,000)

``make signoff`` ended ``6 passed, 0 failed`` after 4 hours 24 minutes (``/usr/bin/time``: 4:24:25 elapsed, 39.2 GB largest resident set).
This is the single command from an empty build folder that route-9 lacked, and it gives the same layout and views as the build tagged ``v1.0``.
