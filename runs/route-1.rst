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
