Run route-5: keep-out, scan enable tree, one make signoff
=========================================================

RTL of ``a49a799``, flow of ``4f488d3``.
One ``make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 10"`` ran on a clean clone of ``4f488d3`` with an empty build folder, from synthesis to GDS, the views, the whole sign-off run and the project's own checks.
Before its sign-off step, while the views were written, the clone was brought forward to ``1bf27af``, whose changes against ``4f488d3`` are the pending list (set from the finish report below), documents, run records and two scripts outside the flow, so no stage's inputs changed.

Changes against route-3
-----------------------

- Rows end 3.024 um (x) and 3.24 um (y) short of the notch's inner edges, under the notch's placement blockage (``NOTCH_KEEPOUT``), so no cell pin lies within 3 um of the notch's routing obstruction.
  ``check_floorplan`` holds the strip, and on route-3's final database it fails::

      FAIL notch_keep_out: strips 3.0 um wide along the notch's west and south inner edges are blocked and hold no instance
           no hard placement blockage covers the west keep-out (103.326, 168.720) to (106.326, 343.440)
           instance _092025_ (INVx1_ASAP7_75t_L) is in the west keep-out

- The scan enable tree is planned (``flow/scan_enable_tree.tcl``) after the clock gate copies: 21,299 SE pins in 1,052 clusters of at most 24 pins within 40 um on BUFx4f, 128 clusters on BUFx12f, 16 on BUFx16f, and repair_design above.
  The tree it replaced, repair_design's, had 373 buffers in chains twelve and more levels deep.
  On route-3's placement the worst SE slew on estimates went from 291 to 98 ps.
- Shift mode times ``scan_en`` from its port.
  The stages cut only its setup, so every hold repair sees it, and the tree's root would take delay buffers if its hold fell under 20 ps::

      scan_enable_tree: worst hold slack from scan_en 89.9 ps with no delay

- The ECO stage repairs with margins of 5 ps (setup), 6 ps (hold) and 25% (slew), as judged in route-4, and the design is routed again in full from the updated guides.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup SS
     - hold FF
     - note
   * - ``3_1_gplace``
     - 1,244 s
     -
     -
     - beside two other synthesis jobs on the machine, so slower than route-3's 862 s
   * - ``4_1_cts``
     - 668 s
     - +1.6 ps
     - -61.5 ps before hold repair
     - clock pin slew up to 59.2 ps (``clk``) and 64.2 ps (``lite_clk``) at SS
   * - ``4_2_hold``
     - 344 s
     - -6.5 ps
     - -13.6 ps
     - 3,375 hold buffers, stopped at the 3% bound (RSZ-0060)
   * - ``5_1_grt``
     - 1,093 s
     - -0.8 ps
     - -9.0 ps
     - 0 overflow, 25.44% usage
   * - ``5_2_route``
     - 2,538 s, 38.6 GB
     -
     -
     - 31,976 violations after the first iteration, 0 at the end
   * - ``5_3_eco``
     - 523 s
     - -10.8 ps before, repaired to the 5 ps margin
     - -13.9 ps before, repaired to the 6 ps margin
     - 97 slew violations (with the 25% margin), 68 buffers in 40 nets; 2,432 hold buffers; 2,582 cells changed or added
   * - ``5_4_eco_route``
     - 2,438 s, 39.0 GB
     -
     -
     - every signal wire routed again from the guides, 0 violations, 0 unrouted nets
   * - ``6_final``
     - 215 s
     - -10.0 ps, 1 endpoint
     - +3.9 ps
     - OpenRCX parasitics; clock pin slew up to 61.8 ps (``clk``) and 66.2 ps (``lite_clk``) at SS

Hold buffers after ``4_2_hold``, by the pins that each chain feeds: 1,269 scan inputs only, 1,545 functional pins only, 190 both and 371 SRAM inputs (route-3: 1,625, 1,344, 181 and 182).
The repair stopped at its bound in both runs, so the split follows the repair's order as much as the design.

Sign-off
--------

The whole sign-off run (``signoff run signoff/gmm.toml --record -j 10``, inside ``make signoff``) ended SIGNOFF FAIL after 4,477 s: 18 checks passed, and gatesim, equiv, rtl, structure, crossings, constrained, power and ir failed, with slack open.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, coverage, mutants, design, size
     - pass
   * - gatesim
     - 8 of 14 items; 6 runs fail on the final netlist
   * - equiv, rtl
     - fail: 2 registers without a clock; the RTL compare also finds 48 registers and 4 outputs (``sen_stream_ready``) that differ over random cycles
   * - structure, crossings, constrained
     - fail: the undriven gate clock pin and its two registers
   * - power, ir
     - not measured: the workload fails on the final netlist
   * - placement, macros, grid, routing, drc, lvs
     - pass; 0 router violations, 885,874 um of wire, 109,535 cells placed (16,292 um2)
   * - electrical, clocks, sdc, exceptions, corners, parasitics, goals
     - pass; clock-pin slew 47.3 ps at TT, clock skew 74.3 ps, port registers within 51.5 ps
   * - slack
     - open, see below

The whole run inherited ``SCAN_PINS_FREE=1`` from make, which the functional SDC reads, so its functional mode timed ``scan_en`` at 1 GHz and read -187.8 ps on 13,638 endpoints, all from ``scan_en``.
That figure and its 124,762 timed endpoints are what ``runs/signoff.csv`` recorded for this run.
A slack-only run on the same database outside make (``signoff run signoff/gmm.toml --only slack,electrical,clocks``) gave the design's own figures::

    fail setup/func/SS: -0.010005 ns (at least 0), u_sched.replay_entry[0]$_SDFF_PP0_/QN to score_tdata[1]$_SDFF_PP0_/D; 1 of 40924 endpoints miss

and passed hold at every corner in both modes, with ``scan_en`` timed from its port in shift mode.
``signoff_run`` now takes the variable out of the run's environment (``dc03e7e``).

The functional failures have one cause.
During its latency balancing the tree builder left the clock pin of one clock gate copy without a net::

    [INFO CTS-0033] Balancing latency for clock
    [WARNING CTS-0179] No paths found for pin u_sched.entry_score\[208\]$_DFF_P_/CLK.
    [WARNING CTS-0179] No paths found for pin u_sched.entry_score\[207\]$_DFF_P_/CLK.
    [INFO CTS-0036]  inserted 9 delay buffers

``u_sched.g_entry[53].u_result_cg.u_icg_copy_2/CLK`` has no net in ``4_1_cts.odb`` and in every later database, while its five siblings hang on clock leaves.
Its two registers, bits 207 and 208 of ``u_sched.entry_score``, never clock, so:

- gatesim fails on the final netlist in 6 of its 7 runs (scores off by 128 or 256, for example ``score -683, expected -811``), and passes on the synthesized netlist;
- equiv reports 2 of 18,790 registers whose clocks differ from the synthesized netlist;
- structure reports the undriven pin, and crossings reports the two registers as clocked by no clock of the SDC, in both modes.

The stage went on because nothing checked the clock pins after the tree, and the project's own stage report does not time an unclocked register.
The same script on route-3's placement (a trial before this run) left no clock pin open, so the fault depends on the placement.
``flow/cts.tcl`` now stops on any clock pin without a net, after the tree and before the stage writes its database (``3f59a32``); that check fails on this run's ``4_1_cts.odb`` and passes on the trial's.
Why the balancing drops the pin was not found in this session, and a new run from the tree stage is needed.

The crossings check also listed the resets as unlisted crossings in shift mode, since with ``scan_en`` free the capture cycles reach the timed stages of ``reset_sync`` through the ``scan_mode`` bypass.
``signoff/gmm.toml`` now has a shift-mode entry for them (``9813290``), and a crossings-only run on this netlist with it passes that item.

The project's own steps of ``make signoff`` that followed gave 4 of 6 passed: the four-state run (3,020 cycles), ``check_floorplan`` with ``CHECK_ROUTED=1`` (all checks, keep-out included, 0.38% SLVT) and ``check_bench.py`` (hit latency 5 cycles, sustained 40,000) passed, and the shift simulation of the final netlist failed on chain 9, which runs through the two unclocked registers::

    chain 9: 1565 flops, 257 bits checked, 257 wrong
    SCAN SHIFT FAIL: 1 chains

``make signoff`` took 14,677 s in all and exited with an error.

What this run closes
--------------------

- Routing: both detailed routes ended with 0 violations, so the keep-out removed the wire end at the notch that route-3 and route-4 left.
- Electrical: the worst SE slew was 104 ps at SS and 69 ps at FF in the project's session on the final database, against 391 ps and 404 ps in route-3.
- Hold: met at every corner in the finish report (+3.9 ps at FF), with ``scan_en`` timed.

What stays open
---------------

- Setup: -10.0 ps at SS on one endpoint after the full route, on another path than in route-3.
  The ECO had repaired to its 5 ps margin, so routing the whole design again moved this path by 15 ps.
  Three runs have now missed setup by a few ps after the ECO (route-3 -7.5 ps, route-5 -10.0 ps) or met it (route-4 +12.5 ps), each on different paths, so the remaining cause is the full route after the repair.
  A second repair on the re-routed database, or the incremental route that a metal-only ECO needs, is the next step.
- The run's functional failures above, until a new run from the tree stage.
