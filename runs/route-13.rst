Run route-13: the read held over a core reset, from synthesis to sign-off
=========================================================================

The RTL of ``697b8a9`` keeps a read that waits for ``m_axi_arready`` offered, unchanged, across ``rst_n`` alone, and withdraws it only when the two resets overlap (``doc/interface.rst``, Resets).
Before it, the core reset cleared ARVALID, reloaded ARADDR and ARLEN from the next request and moved ARID to the next generation, which the bench run ``held_read`` of ``f4f3c23`` shows::

    BENCH FAIL: held read dropped before m_axi_arready: ARVALID 0 ARID 2 ARADDR 3c1271e240 ARLEN 1,
    offered as ARID 1 ARADDR 2d397dc900 ARLEN 2 (test held_read, cycle 3917, time 3918000)

With the change the run passes, and so do the seven other runs, with the same logs as before.
Synthesis gave 99,226 cells against 99,235, and coverage and mutants passed with the same four survivors as release 1.1.

The run went in a clean clone with no build folder, in one command::

    make signoff THREADS=12 SIGNOFF_FLAGS="--release -j 14"

First attempt: the ECO route stopped
------------------------------------

The clone was at ``8245d93``.
It started at 13:44, and every stage up to ``5_3_eco`` ended normally; the attempt ended at 15:58:

.. list-table::
   :header-rows: 1

   * - stage
     - route-12 (1.1)
     - route-13
   * - ``1_synth``
     - 155 s
     - 157 s
   * - ``3_1_gplace``
     - 1,168 s
     - 1,405 s
   * - ``4_1_cts``, ``4_2_hold``
     - 659 s, 155 s
     - 726 s, 149 s
   * - hold buffers at ``4_2_hold``
     - 1,297
     - 1,581 (SRAM inputs 681, input ports 689, scan 74, functional 136, mixed 1)
   * - ``5_1_grt``
     - 693 s, setup -5.2 ps at SS, hold +0.8 ps at FF, no overflow
     - 680 s, setup -23.3 ps at SS, hold -2.0 ps at FF, no overflow (1,116,607 um)
   * - ``5_2_route``
     - 2,911 s, 39.2 GB
     - 3,193 s, 38.8 GB, 0 violations after 31,647, 5,098, 3,768 and 108
   * - ``5_3_extract``, ``5_3_eco``
     - 57 s, 347 s
     - 72 s, 400 s

The worst setup path at global route ran from ``u_sen_in.g_stream[1].codeword_valid_q`` to the tracker's ``need_header_q`` flags, a path that the change does not touch.
Before the ECO the extracted design had -29.2 ps of setup at SS and -5.0 ps of hold at FF.
The ECO resized 41 cells and added 116 buffers for slew, resized 218 cells (163 of them to SLVT) for setup and added 243 hold buffers, 588 cells and 1,281 nets to route again.

The ECO route of those nets then stopped after five minutes, at 40% of its first iteration::

    [ERROR DRT-1231] Pin u_score_engine.u_param_buf.g_pair\[0\].u_landing.entry\[219\]$_DFF_P_/SE does not have access point
    Error: eco_route.tcl, 36 DRT-1231

The flop and every cell within 2 um of it are unchanged by the ECO (none is among its 588 cells), so the router found no access on the kept wires to a pin that the full route of ``5_2_route`` had reached.
The make rule of ``5_4_eco_route`` now routes every signal net again from its guides (``ECO_ROUTE=full``, as routes 3 to 10 did) when the incremental route fails with DRT-1231, and only then (``9dba43b``).
No stage input before ``5_4_eco_route`` changed, so the same clone, moved to ``9dba43b``, ran the same command again at 16:08, and the stamps kept every stage up to ``5_3_eco``.

Second attempt: the full route after the ECO
--------------------------------------------

The incremental route stopped at the same pin after 582 s, and the rule then routed every signal net again in 4,124 s at 39.0 GB, with 31,677, 5,019, 3,854, 126, 5, 2, 2 and 0 violations in its iterations and no unrouted net.
Routing everything again moved the ECO's figures further than route-11's incremental route had:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO, before its route
     - after the full route
     - after ``5_5_eco_vt``
   * - setup at SS
     - +20.0 ps
     - -37.6 ps
     - +21.0 ps
   * - hold at FF
     - +6.0 ps
     - +3.5 ps
     - +3.5 ps

``5_5_eco_vt`` swapped 25 cells to SLVT over nine rounds, with every footprint, pin and wire kept, and left hold at FF as it was::

    eco_vt: setup round 9, 0 paths under 20 ps, worst 21.0 ps, 0 cells to SLVT
    eco_vt: 25 cells swapped to SLVT for setup, worst hold 3.5 ps before and 3.5 ps after
    cells 104008: LVT 103471, SLVT 537 (0.5%), RVT 0

The layout steps of the second attempt took 5,924 s: the failed incremental route, the full route, 408 s of ``5_5_eco_vt``, 295 s of ``6_final``, 22 s of GDS and the views.

Sign-off
--------

The sign-off run took 3,094 s with ``-j 14``, four DRC draws beside it, and ended::

    PASS  gatesim      16 of 16 items passed, 1083 s
    PASS  mutants      2 of 2 items passed, 1443 s
    PASS  slack        42 of 42 items passed, 1583 s
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  routing      6 of 6 items passed, 3000 s
    PASS  ir           2 of 2 items passed, 3080 s
    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 9.1071e+05, recorded as 9.4246e+05 (within 1.88e+04)
    figures: ... synth_cells=99226 cell_area_um2=15739 wire_length_um=9.1071e+05 power_mw=86.147 period_ns=1 setup_slack_ns=0.021027 hold_slack_ns=0.003493 ...
    SIGNOFF FAIL gmm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the record passed, the ``held_read`` run on both netlists among them.
The record check compares the run's figures with ``runs/signoff.csv``, which route-11 wrote, and the wire length is 3.4% under it, outside the 2% bound.
The shorter wiring comes before the ECO: route-13's detailed route at ``5_2_route`` already ended at 910,394 um (``Total wire length`` in its log), and the full route after the ECO at 910,706 um, 31,752 um under route-11's final figure with the same outline and a near-equal cell count; what in the new placement shortened it was not read.
``signoff/pending`` lists the item (``gmm:record:wire_length_um``) until a ``--record`` run of this layout renews ``runs/signoff.csv``, and that run, and a release run after it, were not made.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (route-11, route-12)
     - route-13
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
   * - layout, GDS and hand-off views (second attempt)
     - passed
     - 5,924 s
   * - abstract LEF check
     - passed, 658 pin shapes against 905 obstructions
     - 1 s
   * - abstract in a parent
     - passed
     - 35 s
   * - whole sign-off run
     - ``SIGNOFF FAIL``, record only (above)
     - 3,094 s
   * - scan shift on the final netlist
     - ``SCAN SHIFT PASS``, 12 chains of 1,565 or 1,566 flops
     - 348 s
   * - four-state run
     - ``FOURSTATE PASS``, 3,020 cycles
     - 13 s
   * - floorplan, wiring and SLVT checks
     - all passed, 537 of 104,131 standard cells SLVT (0.52%), highest signal layer M7, nothing in the notch
     - 82 s
   * - bench figures
     - hits in 5 cycles, 40,000 lane cycles per Gaussian x1000
     - 0 s
   * - hold buffers by class
     - 1,581 at ``4_2_hold`` (port 689, SRAM 681, functional 136, scan 74, mixed 1), 24 at ``5_1_grt``, 243 in the ECO (SRAM 168, scan 51, functional 14, port 9, mixed 1)
     - 13 s
   * - worst paths of the final database
     - passed
     - 299 s

The second command ended ``9 passed, 1 failed`` (``failed: whole sign-off run``) after 2 hours 43 minutes (``/usr/bin/time``: 2:43:28 elapsed, 39.0 GB largest resident set).

Further DRC draws
-----------------

``signoff run signoff/gmm.toml --only drc --seed N -j 2 --out build/signoff/drc-N`` ran on this run's GDS for seeds 101 to 104 beside its sign-off run, and each passed (3 of 3 items, about 3,480 s each).
``scripts/drc_coverage.py`` counts the occupied windows that the five draws cover::

    build/signoff/gmm: 154 window files, 3 holding only a stray filler, 0 not placed, 151 windows not drawn before, 151 occupied windows covered so far
    build/signoff/drc-101: ... 82 windows not drawn before, 233 occupied windows covered so far
    build/signoff/drc-102: ... 55 windows not drawn before, 288 occupied windows covered so far
    build/signoff/drc-103: ... 35 windows not drawn before, 323 occupied windows covered so far
    build/signoff/drc-104: ... 18 windows not drawn before, 341 occupied windows covered so far
    covered 341 of 583 occupied windows (58.5%), and 0 empty windows
    drc_coverage: FAIL coverage 58.5% is under 90%

The draws of release 1.1 do not count here, since the GDS is a new layout.

Record run
----------

A later ``--record`` run judged the same databases, in the same clone at ``9dba43b``, without DRC draws beside it::

    make signoff_run SIGNOFF_FLAGS="--record -j 14" -o build/gmm/6_final.odb -o build/gmm/6_final.gds -o build/gmm/1_synth.v

It took 2,426 s (the routing check the last) and ended::

    PASS  slack        42 of 42 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 2147 s
    PASS  routing      6 of 6 items passed, 2426 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gmm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals the release run's above but the RTL simulation time (22.1 s against 26.6 s).
The new ``runs/signoff.csv`` holds route-13's wire length (910,706 um), cell area, slacks, power, synthesized cells and timed endpoints in place of route-11's, and the ``signoff/pending`` row was removed with it.
The same four mutants survive.

Open after this run
-------------------

- The release verdict: a release run of one command from an empty build folder at the commit that carries the renewed ``runs/signoff.csv``; run route-14 (``runs/route-14.rst``) made it and ended ``SIGNOFF PASS``.
- Why the kept wires left the SE pin of ``entry[219]`` without access in the incremental ECO route was not read; the full route is the stage's fallback until it is.
- DRC coverage on this GDS, 58.5% against the aim of 90%.
