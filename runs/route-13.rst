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
