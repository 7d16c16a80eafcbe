Route-1: the RTL of c2ce9af to GDS and the whole sign-off run
=============================================================

Run route-1 took the placement of run place-3 (RTL of commit ``c2ce9af``) through the clock tree, hold repair, global and detailed routing, fill and GDS at 8 threads.
The backend scripts are those of commit ``e956307`` with ``flow/global_route.tcl`` of commit ``3b1e9b4``.

Clock tree
----------

The tree itself came out as in cts-3.
Before repair the tree stage read, with placement parasitics::

    slow     setup worst   -176.4 ps  total   -39546.6 ps
    clk      18591 registers, slow late arrival min 328.9 mean 380.2 max 421.9 ps, clock pin slew up to 46.6 ps
    clk        619 port registers, from the mean -9.7 to 22.0 ps, 0 beyond 30 ps

The worst path ran from ``u_sched.entry_pending[172]`` through 26 cells to ``u_sched.g_entry[60].u_control_cg.u_icg_copy_1/ENA``.
The tracker's free pick was encoded to an index and decoded again before it reached the entry's gate, and the last cell (``AO221x1``) drove six gate copies with a slew of 197 ps.
Setup repair, with clock reconvergence pessimism removal off, held at -67.5 ps on these enables from iteration 600 to its bound of 3,000 (42 minutes in all)::

    2740* | 19 | 335 | 165 | 2 | 31 | +0.0% | -68.434 | -36995.0 | -14997.5 | 1272 | u_sched.g_entry\[6\].u_control_cg

With the pessimism removal on again, the stage ended at -20.4 ps and a total of -150.7 ps.
The worst path then ended at the parameter buffer queue's head gate (``u_param_buf.u_queue.u_head.u_gate.u_icg_copy_3/ENA``), from a lane's ``dim`` register through the dispatch pop.
Both asked for RTL changes, which commits ``59b3e73`` (tracker gates) and ``0b96e7e`` (FIFO head gates) made after this run.
On the synthesized netlist with ideal clocks the worst tracker gate enable went from +162.9 to +438.5 ps, and no FIFO gate remained among the 15 worst enables.

Hold and global route
---------------------

The hold stage stopped at its bound of 3% (3,328 buffers, RSZ-0060) with hold at +11.6 ps (SS) and -0.1 ps (FF).

Global routing now reads the SDC before routing, and the router saw the clock tree::

    [INFO GRT-0019] Found 2633 clock nets.

The route before repair used 24.91% of the resources with no overflow, at -48.4 ps of setup with global-route parasitics.
Repair resized 455 cells, added 113 buffers for setup and 145 for hold.
The incremental route of the repaired nets then failed::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage now ends the incremental route with congestion allowed and routes the whole design again (commit ``3b1e9b4``).
The second attempt of the stage passed, with 0 overflow (24.94%) and no antenna violation:

.. list-table::
   :header-rows: 1

   * - figure, global-route parasitics
     - before repair
     - after repair and the second route
   * - setup, SS, worst and total
     - -48.4 ps, -3,078 ps
     - -0.7 ps, -0.7 ps
   * - hold, SS
     - +6.1 ps
     - +4.9 ps
   * - hold, FF, worst and total
     - -5.2 ps, -153 ps
     - -7.2 ps, -87 ps
   * - cells
     -
     - 104,876, SLVT 1,621 (1.5%)

Hold at FF lost 2 ps in the second route, since repair had seen the incremental routes.
The ECO stage on the routed database (``flow/eco.tcl``) is meant for that remainder, and this run does not include it.

Detailed route
--------------

Detailed routing (``flow/detail_route.tcl``, 8 threads) took 2 hours 8 minutes and 37.2 GB, and ended clean::

    [INFO DRT-0199]   Number of violations = 29824.     (iteration 0, after 45 minutes)
    [INFO DRT-0199]   Number of violations = 4410.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 3397.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 86.        (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 6)
    detail route: 0 violations, 0 unrouted nets

After the first iteration most violations lay on M2 (1,533 end-of-line keep-out, 279 end-of-line, 142 shorts) and M3 (737 spacing), around the cells' pin access.
The total wire length is 863,378 um, 58% of it on M2 and M3.

Fill and GDS
------------

The finish stage stopped at its first attempt, since it asked a ``dbBox`` for ``dx``; it now takes the cells' area from their masters.
Its second attempt placed 652,860 filler cells, left no site empty, and read with extracted parasitics::

    slow     setup worst     -5.4 ps  total      -10.2 ps
    slow     hold  worst      4.7 ps  total        0.0 ps
    fast     hold  worst     -8.3 ps  total     -243.8 ps
    clk      18591 registers, slow late arrival min 290.3 mean 339.3 max 367.8 ps, clock pin slew up to 52.0 ps

The GDS (192 MB) streamed in 26 seconds, with both fakeram masters left as black boxes.

Whole sign-off run
------------------

``signoff run signoff/gmm.toml --record -j 10`` ran on this database, its GDS and the synthesized netlist of ``c2ce9af``, from a checkout of ``e956307``.
The slack it found equals the finish stage's own extraction to the 0.1 ps::

    fail setup/func/SS: -0.00544 ns (at least 0), u_sched.pick_entry[0]$_SDFF_PP0_/QN to hdr_req_addr[30]$_SDFF_PP0_/D; 2 of 40773 endpoints miss
    fail hold/func/FF: -0.008259 ns (at least 0), ...g_lane[2].u_lane.g_word[0].u_word.q[82]$_DFF_P_/QN to ...g_lane[3].u_lane.g_word[1].u_word.q[98]$_DFF_P_/SI; 140 of 40771 endpoints miss
    fail slew/func/SS: 52 pins over; worst u_score_engine.g_lane[0].u_lane.u_address.u_gate.u_icg/SE 0.3939 ns (at most 0.32)
    fail constant_output: 26 constant outputs not listed under [[allow]] what = "constant_output": m_axi_araddr[0], ...
    fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...

The checks that ended before this record was written:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, design, bench, placement, coverage, equiv, grid, lvs, crossings, gatesim, power, macros, mutants, ir, parasitics, corners, drc, rtl
   * - fail
     - structure, electrical, slack
   * - N/A
     - rebuilt, frozen (nothing configured), antenna (the kit has no antenna rules)
   * - not reported at landing
     - clocks, sdc, constrained, exceptions, routing, levels, goals, faults, record

The structure check listed 26 constant outputs and 20 unread inputs.
Each is a property of the interface: bursts start on 64-byte lines and are at most 16 beats long, the register block answers OKAY or SLVERR only, score beats carry zero in ``[63:50]``, register addresses are word aligned and senone IDs take 16 of the 32 bits of ``sen_tdata``.
They are now listed under ``[[allow]]`` with that reason, and the interface table now gives the 64-byte alignment that synthesis showed.
Slack and the slew misses stand in ``signoff/pending``.
The hold misses are scan inputs fed from the neighbouring lane's word registers at FF, the two setup misses end at ``hdr_req_addr``, and the slew misses are the branches of the scan enable tree to the lanes' address gates.

ECO trial
---------

``flow/eco.tcl`` ran on this run's routed database beside the sign-off run, at 4 threads.
On its own extraction it found the same setup and hold as the sign-off (58 setup and 502 hold endpoints within its margins), changed or added 530 cells (399 of them hold buffers) and removed the wires of 1,083 nets.
Its detailed routing was then killed by the out-of-memory killer (24.4 GB, beside the sign-off's DRC), so its result is unknown, and the ECO stage has still not routed a change to the end.
