Run route-14: release 1.2 from an empty build folder
=====================================================

Release 1.2 is commit ``79a2de4``: the RTL of ``697b8a9``, which holds a read over a core reset, the flow of ``9dba43b``, and the ``runs/signoff.csv`` that the ``--record`` run of route-13's layout wrote (``runs/route-13.rst``).
The run went in a clean clone of that commit with no build folder, in one command, from 20:42::

    make signoff THREADS=12 SIGNOFF_FLAGS="--release -j 14"

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - ``1_synth``
     - 140 s
     - 99,226 cells, ``1_synth.v`` byte for byte as route-13's
   * - ``2_3_pdn``, ``3_1_gplace``, ``3_3_place``
     - 84 s, 1,355 s, 97 s
     -
   * - ``4_1_cts``, ``4_2_hold``
     - 700 s, 157 s
     - ``4_2_hold.odb`` byte for byte as route-13's
   * - ``5_1_grt``
     - 726 s
     - setup -23.3 ps at SS, hold -2.0 ps at FF, no overflow
   * - ``5_2_route``
     - 3,111 s, 39.0 GB
     - 0 violations, 910,394 um
   * - ``5_3_extract``, ``5_3_eco``
     - 64 s, 401 s
     - before the ECO setup -29.2 ps at SS and hold -5.0 ps at FF; 588 cells changed or added, 1,281 nets to route again
   * - ``5_4_eco_route``, incremental
     - 556 s
     - stopped, ``[ERROR DRT-1231] Pin u_score_engine.u_param_buf.g_pair\[0\].u_landing.entry\[219\]$_DFF_P_/SE does not have access point``
   * - ``5_4_eco_route``, full
     - 2,788 s, 38.8 GB
     - 0 violations, 0 unrouted nets, 910,706 um; setup -37.6 ps at SS, hold +3.5 ps at FF
   * - ``5_5_eco_vt``
     - 332 s
     - 25 cells to SLVT, setup +21.0 ps, hold +3.5 ps; 104,008 cells, 537 SLVT (0.5%)
   * - ``6_final``, GDS, views
     - 243 s, 16 s, 448 s
     -

The incremental ECO route stopped at the same pin as in route-13, and the stage routed every signal net again, as its rule gives.
From ``5_2_route`` on, every database (``5_2_route``, ``5_3_eco``, ``5_4_eco_route``, ``5_5_eco_vt``, ``6_final``) and the final netlist are byte for byte those of route-13, so this run repeats route-13's layout exactly.
The GDS differs from route-13's in 846 bytes, all of them in the dates of its 141 library and structure header records (read with a short parse of the GDS records), so its geometry is the same.
The full route took 2,788 s here against 4,124 s in route-13, whose route ran beside four DRC draws.
``5_1_grt.odb`` differs from route-13's in its bytes, though its log is the same line for line and the next stage's database is the same.

Sign-off
--------

The release run took 2,706 s with ``-j 14``, with a one-thread count of DRC coverage beside it for about 25 minutes of it, and ended::

    PASS  gatesim      16 of 16 items passed, 872 s
    PASS  slack        42 of 42 items passed, 1133 s
    PASS  drc          3 of 3 items passed, 1151 s
    PASS  ir           2 of 2 items passed, 2393 s
    PASS  routing      6 of 6 items passed, 2690 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=99226 cell_area_um2=15739 wire_length_um=9.1071e+05 power_mw=86.147 period_ns=1 setup_slack_ns=0.021027 hold_slack_ns=0.003493 ...
    SIGNOFF PASS gmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of ``report.json`` but the RTL simulation time (28.7 s) equals that of route-13's release run, and so does the text of every item (worst paths, port registers, drop points) but the record check's, which now compares against route-13's figures; the same four mutants survive.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (route-11, route-12)
     - release 1.2 (route-14)
   * - setup at SS, worst
     - +20.2 ps
     - +21.0 ps (``u_sched.entry_pending[77]`` to ``u_sched.freed_stream[1]``)
   * - hold at FF, worst
     - +2.2 ps (``sen_tid[0]`` to ``capture_stream[0]``)
     - +3.5 ps (``g_pair[0].u_landing.entry[681]`` to ``u_member_b`` ``wd_in[25]``)
   * - cells in the final netlist
     - 104,685
     - 104,008
   * - standard-cell area
     - 15,811.7 um2
     - 15,738.8 um2
   * - wire length
     - 942,458 um
     - 910,706 um
   * - workload power at TT, an estimate
     - 86.41 mW
     - 86.15 mW
   * - static drop, VDD and VSS
     - 1.36%, 1.43%
     - 1.32%, 1.24%
   * - clock-pin slew at TT
     - 47.9 ps
     - 36.9 ps
   * - port registers from the mean arrival, worst
     - 21.9 ps (``clk``), 24.7 ps (``lite_clk``)
     - 25.3 ps (``clk``, FF), 9.6 ps (``lite_clk``, SS)

The project's own steps
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - layout, GDS and hand-off views
     - passed
     - 11,241 s
   * - abstract LEF check
     - passed, 658 pin shapes against 905 obstructions
     - 0 s
   * - abstract in a parent
     - passed, both supplies connected, nine signal nets routed without violations
     - 36 s
   * - whole sign-off run
     - ``SIGNOFF PASS`` with ``--release`` (above)
     - 2,706 s
   * - scan shift on the final netlist
     - ``SCAN SHIFT PASS``, 12 chains of 1,565 or 1,566 flops
     - 378 s
   * - four-state run
     - ``FOURSTATE PASS``, 3,020 cycles
     - 13 s
   * - floorplan, wiring and SLVT checks
     - all passed, utilization 0.570 of the L, 537 of 104,131 standard cells SLVT (0.52%), highest signal layer M7, nothing in the notch
     - 81 s
   * - bench figures
     - hits in 5 cycles, 40,000 lane cycles per Gaussian x1000
     - 0 s
   * - hold buffers by class
     - 1,581 at ``4_2_hold`` (port 689, SRAM 681, functional 136, scan 74, mixed 1), 24 at ``5_1_grt``, 243 in the ECO (SRAM 168, scan 51, functional 14, port 9, mixed 1)
     - 12 s
   * - worst paths of the final database
     - passed
     - 285 s

The command ended ``10 passed, 0 failed`` after 4 hours 6 minutes (``/usr/bin/time``: 4:05:52 elapsed, 39.0 GB largest resident set).

DRC draws
---------

The sign-off run's DRC drew 154 of the die's 770 windows.
Nine more draws, ``signoff run signoff/gmm.toml --only drc --seed N -j 3 --out build/signoff/drc-N`` for seeds 105 to 109 and the four of route-13 (seeds 101 to 104), ran on route-13's GDS, whose geometry is this run's (above); seeds 105 to 109 ran one at a time beside this run's stages up to ``5_4_eco_route`` and each passed (3 of 3 items, 1,921 to 2,218 s).
``scripts/drc_coverage.py`` on this run's GDS counts what the ten draws cover::

    run-14/build/signoff/gmm: 154 window files, 3 holding only a stray filler, 0 not placed, 151 windows not drawn before, 151 occupied windows covered so far
    ...
    run-13/build/signoff/drc-109: 154 window files, 3 holding only a stray filler, 0 not placed, 6 windows not drawn before, 387 occupied windows covered so far
    covered 387 of 583 occupied windows (66.4%), and 0 empty windows
    drc_coverage: FAIL coverage 66.4% is under 90%

The last five draws added 10, 8, 12, 10 and 6 windows, since each draw favours dense windows.

Open after this run
-------------------

- Why the kept wires leave a pin without access in the incremental ECO route was not read; the full route is the stage's fallback.
- The ECO's figures still move in its route by more than 2 ps, and the SLVT swaps of ``5_5_eco_vt`` mend setup after it.
- DRC coverage, 66.4% of the occupied windows (387 of 583) against the aim of 90%.
