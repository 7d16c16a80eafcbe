Run route-6: coincident gate copies, ECO margin, SRAM hold by Vt swap
=====================================================================

RTL of ``a49a799``, flow of ``82d9fa6``.
The run is ``make signoff THREADS=12 SIGNOFF_FLAGS="--release --record -j 10"`` on a clean clone with an empty build folder.
It started from ``0527a13`` and stopped once, after the finish stage, when the finish report showed a hold miss of 0.9 ps at FF.
The clone was then brought forward to ``82d9fa6``, which adds the stage ``5_5_eco_vt`` and empties the pending list, and the same command was run again in the same folder.
Only ``5_5_eco_vt`` and the stages after it ran the second time, since the inputs of the others had not changed.
An earlier start from ``952d2db`` was stopped in global placement, because make reads ``flow/backend.mk`` once and the new ECO margin would not have reached that run.

Synthesis and placement came out identical to route-5 (``1_synth.v`` and ``3_3_place.odb`` compare equal).

Changes against route-5
-----------------------

- The open clock pin of route-5 came from two gate copies placed on the same point.
  On route-5's placement, before the tree was built::

      SAME LOC 1863,178200: u_sched.g_entry\[53\].u_result_cg.u_icg_copy_2/CLK u_sched.g_entry\[52\].u_result_cg.u_icg_copy_3/CLK

  The tree builder keys its sinks by location, and it dropped one of the two, which left the copy's clock pin without a net and gave CTS-0179 on its two registers.
  A gate that lands on a taken point now moves east by one site (``9b31c11``).
  In this run one gate moved, and the tree stage's check found no open clock pin.
- The ECO's setup margin is 20 ps (``0527a13``), since the full route after the ECO moved route-5's worst path by 15 ps.
- A new stage, ``5_5_eco_vt``, mends hold misses at SRAM inputs after the last route by swapping the buffers that clock only SRAMs from LVT to SLVT, which keeps every footprint and wire (``ec0619c``).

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
     - 1,063 s
     -
     -
     - the machine otherwise idle
   * - ``4_1_cts``
     - 594 s
     - +1.6 ps
     - -61.5 ps before hold repair
     - 1,702 gate copies, one moved off a taken point; no clock pin open
   * - ``4_2_hold``
     - 274 s
     - -6.5 ps
     - -13.6 ps
     - 3,375 hold buffers, stopped at the 3% bound (RSZ-0060)
   * - ``5_1_grt``
     - 904 s
     - -1.7 ps
     - -5.6 ps
     - 0 overflow, 25.47% usage
   * - ``5_2_route``
     - 2,651 s, 38.4 GB
     -
     -
     - 32,649 violations after the first iteration, 0 at the end
   * - ``5_3_eco``
     - 484 s
     - -4.9 ps before, repaired to +20.1 ps (20 ps margin)
     - -11.4 ps before, repaired to the 6 ps margin
     - 93 slew violations, 69 buffers in 41 nets; 150 cells resized, 1 buffer, 2 clones for setup; 2,445 hold buffers; 2,699 cells changed or added
   * - ``5_4_eco_route``
     - 2,381 s, 39.5 GB
     - +20.9 ps
     - -0.9 ps, one endpoint
     - every signal wire routed again from the guides, 0 violations, 0 unrouted nets; slack from the finish report of the first pass
   * - ``5_5_eco_vt``
     - 217 s
     - +20.9 ps
     - +3.1 ps
     - one SRAM clock driver swapped to SLVT

The setup margin held through the full route: the worst setup slack came out at +20.9 ps against +20.1 ps on the ECO's estimates.
The hold miss after the route was at an SRAM input::

    Startpoint: u_score_engine.u_param_buf.g_pair[1].u_landing.entry[20]$_DFF_P_
    Endpoint: u_score_engine.u_param_buf.g_pair[1].u_member_a.u_sram.u_macro
                          196.9  196.9   clock network delay (propagated)
                          274.3  274.3   clock network delay (propagated)
                          -0.9   slack (VIOLATED)

The SRAM was clocked 77 ps after the register that launches its write data.
At the tree stage three SRAM drivers on one tree net (``clknet_4_4``) had shared a first delay buffer, a BUFx2 with 17 fF of load and wire across 60 um, which was 116 ps long and left the three SRAMs 60.1 to 76.5 ps after their clock's mean::

    cts: SRAM clock pins, 3 delay buffers, offsets from -9.6 to 76.5 ps

Route-5 had the same tree.
The ECO stage swaps the SRAM's own clock driver to SLVT::

    eco_vt: u_score_engine.u_param_buf.g_pair\[1\].u_member_a.u_sram.u_macro hold -0.9 ps, clock_delay_13 to BUFx8_ASAP7_75t_SL

A change that gives each SRAM a delay chain of its own (commit ``ca2b7cd``) was tried on this run's placement through ``4_2_hold`` only.
The SRAM clock pins then lay from 9.9 ps ahead of to 6.3 ps after the mean, and hold repair put 77 buffers on SRAM inputs instead of 371, with FF hold at -3.7 ps after repair instead of -13.6 ps; buffers on scan inputs only rose from 1,269 to 2,213 (both repairs stopped at the 3% bound).
Aligning the SRAM clocks also takes back up to 70 ps from every path into an SRAM, and the change has not been through a whole run, so it was reverted for the release run, which repeats this flow.

Hold buffers
------------

After ``4_2_hold``: 1,269 on scan inputs only, 1,545 on functional pins only, 190 on both and 371 on SRAM inputs, as in route-5, since the tree was the same.
The ECO stage added 2,445.
``runs/stitch-1.rst`` records the trial of chains grouped by clock gate, which did not cut the scan-hop class, and ``runs/stitch-2.rst`` the trial of chains walked in the order of the tree, which did.

Incremental ECO route
---------------------

The ECO stage destroys the wires of 5,466 changed nets, and the full route afterwards routes every net again.
Routing only the changed nets against the kept wires reached 3.9 million violations in route-3.
A probe of route-5's ``5_3_eco.odb`` read every kept wire against the 2,582 changed or added cells: of 2,181,258 wire shapes, 214 on M1 and M2 (34 nets) lie over a changed cell.
So the kept wires do not collide with the repaired cells in any number, and the cause of route-3's violations is still not found.
A router run to find it needs about 40 GB beside this run's own detailed routes, so it was not made.

Sign-off
--------

The views step built every view in 744 s.
The slow Liberty model has 429 setup, 427 hold and 159 clock-to-output arcs (851 against ``clk``, 164 against ``lite_clk``), as in route-3, and ``scripts/pin_table.py`` gives the same pin tables from its abstract as ``doc/integration.rst``.

The whole sign-off run did not start::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--release`` and ``--record`` cannot be combined, so the record must come from an earlier run of its own.
The project's own steps of ``make signoff`` then ran on the final database:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - shift simulation of the final netlist
     - pass, all 12 chains, 0 wrong bits
   * - four-state run
     - pass, 3,020 cycles
   * - ``check_floorplan`` with ``CHECK_ROUTED=1``
     - pass, utilization 0.580 of the L, 460 SLVT cells (0.42%)
   * - ``check_bench.py``
     - fail, since the sign-off run wrote no report

A sign-off run with ``--record`` on this database was started and was lost with the machine before it ended, so route-6 has no sign-off figures.
The record in ``runs/signoff.csv`` is still route-5's, whose setup (-187.8 ps), 9 exceptions and 124,762 timed endpoints came from the functional mode with the scan pins left free.
A release run needs a new record from the slack, exceptions and constrained checks at least, since those figures move by more than 2%.
