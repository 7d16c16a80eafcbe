Route-3: the RTL of a49a799 from an empty build folder to GDS
=============================================================

Run route-3 rebuilt the design from synthesis in an empty ``build/gmm``, after the machine that held route-2 was replaced.
Synthesis to global routing ran at 8 threads and both detailed routes at 12, since nothing else was running on the machine.
The RTL is that of commit ``a49a799``, which takes ``score_tready`` out of two gate enables (``route-2.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS, TNS (ps)
     - hold (ps)
     - note
   * - 1_synth
     - 98 s
     -
     -
     - 99,243 cells, 92,281 of them logic
   * - 3_1_gplace, 3_3_place
     - 862 s, 71 s
     -
     -
     - ``check_place``, ``check_floorplan``, ``scan_shift`` and ``early`` pass (55.4% of the L)
   * - 4_1_cts
     - 416 s
     - -155.2, -22,877.5 before repair; +0.3, 0 after
     - -62.4 (SS), -48.6 (FF) before hold repair
     - the worst paths after repair are input ports into gate enables
   * - 4_2_hold
     - 279 s
     - +3.0, 0
     - +1.7 (SS), -4.2 (FF, total -5.4)
     - 3,332 hold buffers, stopped at its 3% bound (RSZ-0060)
   * - 5_1_grt
     - 596 s
     - -1.3, -2.8
     - +3.0 (SS), -9.9 (FF, total -31.4)
     - 0 overflow (25.12%), 2,842 clock nets, 105,079 cells, 286 SLVT
   * - 5_2_route
     - 2,237 s, 38.6 GB
     -
     -
     - 32,807 violations after the first iteration, 1 at the end
   * - 5_3_eco, 5_4_eco_route
     - 288 s, 2,450 s, 38.9 GB
     - see below
     - see below
     - 620 cells changed or added, whole design routed again from the guides, 1 violation

After global routing the worst setup path ran from ``score_tready`` into a slot gate of the score FIFO (-1.3 ps), and the next from ``feat_tid[0]`` into ``sen_ready_q`` (-0.5 ps).

The violation that both detailed routes left is an M4 wire end of one net within spacing of the routing obstruction over the notch, at x = 106.26 um on the notch's west edge::

    violation type: Metal Spacing
        srcs: obstruction: ... net:net12115
        bbox = (106.2590, 217.2960) - (106.3260, 217.3200) on Layer M4

The obstruction is a routing blockage and is not drawn in the GDS, so the deck does not see it.

Sign-off checks on the routed database
--------------------------------------

While the ECO stage ran, ``signoff run signoff/gmm.toml --only clocks,sdc,constrained,exceptions,electrical,slack,parasitics,corners -D stage=5_2_route`` judged the detailed route before any ECO.
Parasitics, corners, clocks, SDC, constrained and exceptions passed (the timing audit took 16 minutes).
Slack and electrical failed::

    fail setup/func/SS: -0.008978 ns, u_sched.entry_pending[253]$_SDFF_PP0_/QN to u_sched.g_entry[14].u_key_cg.u_icg/ENA; 7 of 40959 endpoints miss
    fail hold/func/FF: -0.010567 ns, u_sched.entry_id[409]$_DFF_P_/QN to u_sched.entry_id[485]$_DFF_P_/SI; 154 of 40957 endpoints miss
    fail slew/func/SS: 79 pins over; worst clone17591/A 0.3799 ns (at most 0.32)

The setup path runs from a tracker entry's pending count through the saturation test, the merge search and the allocation into the key gate of the entry that is allocated next (14 cells, the last an inverter driving ten gate copies with a slew of 258 ps).
The slew misses are the scan enable tree and a few split-gate enables, as in route-1.

ECO stage
---------

The ECO stage first ran as one session, and its detailed route was killed by the out-of-memory killer at 43.3 GB, since the session also held the extracted parasitics.
Repair and routing were then split into ``5_3_eco`` and ``5_4_eco_route``.
Routing only the 1,236 changed nets against the kept wires of the rest did not converge: the router reached 3.9 million violations and 44 GB in its first iteration and then stopped on an open net::

    Error: checkConnectivity break, net m_axi_rdata[74]

``5_4_eco_route`` now destroys every signal wire and routes the whole design from the global route that the ECO stage updated, which the first detailed route had shown to take 37 minutes.
In the ECO stage repair_design (with a 10% slew margin) buffered 29 nets, setup repair took the worst path from -21.3 to -7.9 ps on its estimates and stopped there, on the same key gate enables, and hold repair added 557 buffers and ended at +2.0 ps.

Finish and GDS
--------------

The finish stage placed 651,209 filler cells and read, with its own extraction::

    slow     setup worst     -7.5 ps  total      -15.0 ps
    slow     hold  worst     11.4 ps  total        0.0 ps
    fast     hold  worst     -3.8 ps  total       -4.3 ps
    clk      18591 registers, slow late arrival min 304.1 mean 358.3 max 392.2 ps, clock pin slew up to 58.3 ps
    cells 105681: LVT 105349, SLVT 332 (0.3%), RVT 0

So the full route after the ECO moved setup from the ECO's -7.9 ps to -7.5 ps, on other paths, and hold at FF from +2.0 to -3.8 ps.
The GDS streamed in 13 seconds, and the hand-off views (abstract, three timing models, netlist, SPEF, both SDC files) took 73 seconds, one session each.

Whole sign-off run
------------------

``signoff run signoff/gmm.toml --record -j 10`` ran alone on this database for 74 minutes and ended::

    SIGNOFF FAIL gmm (not signed off): 25 passed; failed: routing; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, structure, design, bench, placement, crossings, coverage, equiv, grid, lvs, gatesim, power, mutants, drc, rtl, macros, ir, parasitics, corners, clocks, sdc, constrained, exceptions, goals
   * - open (on the pending list)
     - slack, electrical
   * - fail
     - routing
   * - N/A
     - frozen, antenna, rebuilt, levels, faults, record (first record written to ``runs/signoff.csv``)

The failing and open items::

    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: net12115 and obstruction: ... at 106.292 217.308 um
    fail setup/func/SS: -0.007459 ns, u_score_engine.dispatch_slot[1]$_DFFE_PP_/QN to u_score_engine.dispatch_slot[4]$_DFFE_PP_/D; 3 of 40959 endpoints miss
    fail hold/func/FF: -0.003767 ns, u_sen_in.g_stream[1].queued_q[1]$_SDFFE_PP0P_/QN to u_sched.fill_epoch[20]$_DFF_P_/SI; 2 of 40957 endpoints miss
    fail slew/func/SS: 21 pins over; worst u_score_engine.g_lane[0].u_lane.u_stage2.u_gate.u_icg_copy_4/SE 0.391 ns (at most 0.32)

IR drop was 1.38% (VDD) and 1.23% (VSS) with ideal supplies on the M9 pins, clock pin slew 42.1 ps at TT, and port register skew 20.9 ps for ``clk``.
The routing miss is now in ``signoff/pending`` beside slack and electrical, with the cause below.
A second whole run on the same database, with that row listed, ran for 75 minutes beside a CI trial and ended::

    SIGNOFF OPEN gmm (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's, so ``runs/signoff.csv`` is unchanged.
The project's own checks on the same result passed: ``make scan_shift_final`` (all 12 chains of the final netlist), ``make check_floorplan`` with ``CHECK_ROUTED=1`` (57.5% of the L, highest signal layer M7, nothing in the notch, 0.31% SLVT), ``make fourstate`` and ``scripts/check_bench.py`` (hit latency 5 cycles, sustained 40,000).

Diagnosis and what follows
--------------------------

- Slack and slew: the ECO stage repaired on extracted parasitics to within its margins, and then every wire was routed again, which moves each net's parasitics. The stage now repairs setup with a 5 ps margin, hold with 6 ps and slew with 25%, from the change that this run measured (run route-4).
- Routing: the router's last violation is a wire end against the notch's routing obstruction, on a net of cells placed against the notch's west edge. The obstruction is not drawn in the GDS, so the deck passes, but the routing check holds the router's rule. A placement blockage a few microns wide along the notch's inner edges, so that no cell pin lies next to the obstruction, needs a new placement and is left for the next full run.
- The tracker's key gate enables (``u_sched.g_entry[*].u_key_cg``) were the worst setup paths on the detailed route before the ECO. A trial (keygate-1, not landed) opened that gate on any checked lookup while the entry is the next free one, which leaves the cache compare and the merge search out of the enable. Its bench, coverage and mutant figures were unchanged, and on its own placement global routing read -18.0 ps, on other paths (``u_sen_in`` codeword valid into the tracker's header pick, and ``u_sched.pick_entry`` into ``hdr_req_addr``), so it gave no clear gain and stays out.

ECO round with margins (route-4, stopped)
-----------------------------------------

``5_3_eco`` with the new margins, on route-3's detailed route, repaired 79 nets for slew (119 buffers), took setup to +5.0 ps against its 5 ps margin, and added 2,299 hold buffers to reach +6.0 ps against its 6 ps margin; 2,479 cells were changed or added.
Its full route was stopped after 12 minutes, so that the second whole sign-off run of route-3 below had the machine to itself, and it has not been judged.
