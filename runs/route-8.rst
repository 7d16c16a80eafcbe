Run route-8: the GDS with the router's patches
==============================================

RTL of ``a49a799``, flow of ``545793c``.
Route-7's GDS failed drc and lvs, and this run finds the cause, fixes the ECO Vt stage and judges the new GDS.

Cause
-----

Route-7's lvs and drc both printed::

    fail gds/wires: 28 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 3.663 um, ...
    fail rule/V1.M2.EN.2: 39153 of 'enclosure of V1 by M2 on one side : 5nm' at (140.16, 134.85) in gmm_top, ...

The marker at (140.16, 134.85) is a stacked VIA12 and VIA23 of net ``_061639_`` with no M2 wire.
Its only M2 is the two via pads, 28 by 18 nm, so the cut has no end-cap.
The detailed router puts a short M2 patch on such a stack, and the routed database of ``5_4_eco_route`` holds 193,995 of them (``RECT`` entries in its DEF).
The database of ``5_5_eco_vt`` held none.
That stage extracts parasitics to find its hold misses and then wrote the same database, and extraction drops the patches from the wires that it reads (``finish.tcl`` already writes its database and DEF before extraction for this reason).
The GDS streamed from that DEF also triggered the DEF reader's warning ``Joining path (or parts of it) because of short-edged begin or end segments`` on M2, first at 47.025, 3.663 um, next to the first missing wire at 46.734, 3.663 um.
Route-5 had no ``5_5_eco_vt`` stage, which is why its GDS passed.

Fix
---

``flow/eco_vt.tcl`` still times the extracted database, and then applies its swaps to a fresh copy of the routed database (``odb::read_db`` into a second database) and writes that one.

Run
---

The clone of route-7 (``/var/cache`` folder, built from an empty build folder at ``dbd14df``) was brought forward to ``545793c`` and ``make final views THREADS=12`` was run in it.
The stamps found only ``5_5_eco_vt`` and later stages changed, so earlier stages are route-7's, which repeat route-6's exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - ``5_5_eco_vt``
     - 533 s
     - ``clock_delay_13`` to ``BUFx8_ASAP7_75t_SL`` at the same SRAM (-0.9 ps before it), as in route-7
   * - ``6_final``
     - 402 s
     - setup +20.9 ps at SS, hold +11.9 ps at SS and +3.1 ps at FF, as in route-7; 193,995 patches in the DEF
   * - ``6_final_gds``
     - 33 s
     - no warning about joined paths

Decks
-----

``signoff run signoff/gmm.toml --only drc,lvs -j 6`` on the new GDS:

.. list-table::
   :header-rows: 1

   * - check
     - route-7
     - route-8
   * - lvs
     - fail, 28 wires, vias or pins missing from the GDS
     - every item passed but the pending row, which no longer had anything under it (401 s)
   * - drc
     - fail, the same 28, and 42,780 markers in M2.S.2, M2.S.6, M3.S.6, V1.M2.EN.2 and V1.S.3
     - every item passed but the pending row (1,883 s); 71,184 markers in 16 rules that stock blocks break too, which the check does not judge

The deck ran on 154 of the 770 windows, as in route-7.
Both rows were taken out of ``signoff/pending``.

Record and release
------------------

``runs/signoff.csv`` still held route-5's figures, which were taken with the scan pins free in the functional mode.
A recording run renewed them on route-8's database (``signoff run signoff/gmm.toml --only size,bench,placement,routing,slack,exceptions,constrained --record -j 6``, 7,288 s, routing the longest check), and ``134b342`` commits the file.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5 (scan pins free)
     - route-8
   * - ``setup_slack_ns``
     - -0.187839
     - 0.020881
   * - ``hold_slack_ns``
     - 0.003916
     - 0.003109
   * - ``timed_endpoints``
     - 124,762
     - 103,485
   * - ``exceptions``, ``excepted_endpoints``
     - 9, 32
     - 11, 28
   * - ``cell_area_um2``
     - 16,292.3
     - 16,294.3
   * - ``wire_length_um``
     - 885,874
     - 885,881

Beside it, ``--only grid,macros,power,ir,clocks,sdc,antenna,goals,electrical,corners,parasitics -j 6`` passed every check it ran but goals, which stopped with an error because its figures (the bench's and the die area) come from checks outside that run.
The IR, clock and power figures of ``doc/integration.rst`` are that run's: 1.35% (VDD) and 1.33% (VSS) static drop, ``clk`` at 333.3 ps and ``lite_clk`` at 345.8 ps mean arrival at SS, port registers within 21.1 ps (``clk``) and 52.6 ps (``lite_clk``) of their means, 46.0 ps worst clock pin slew, and 86.35 mW on the workload at TT.

The release run, ``make signoff_run SIGNOFF_FLAGS="--release -j 10"`` in the clone at ``134b342``, read the same database and GDS.
The lock check compared the limits.

The release run ended ``SIGNOFF FAIL gmm (not signed off): 28 passed; failed: record`` after 9,803 s, with frozen, antenna, rebuilt, levels and faults N/A.
Every other check passed, slack (42 of 42), drc, lvs, routing (6 of 6), ir, power, clocks and goals among them, and every figure it printed equals the recording run's::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

The recording run left the power check out, so ``runs/signoff.csv`` has no ``power_mw`` (86.35 mW here).
The next step is a recording run with ``--only power --record`` and a new release run.
Run route-9 (``route-9.rst``) rebuilt the same flow from an empty build folder, recorded ``power_mw`` and passed the release run.

The project's own steps of ``make signoff`` ran on route-8's final database in the clone:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make scan_shift_final``
     - ``SCAN SHIFT PASS``, 12 chains of 1,565 or 1,566 flops
   * - ``make fourstate``
     - ``FOURSTATE PASS: every judged output known in 3020 cycles``
   * - ``CHECK_ROUTED=1 make check_floorplan`` on ``6_final.odb``
     - all checks passed, highest signal layer M7, nothing in the notch or its keep-out, 0.42% SLVT
   * - ``scripts/check_bench.py`` on the release run's folder
     - not run in this session
