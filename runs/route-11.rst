Run route-11: the tree-order scan walk, the SRAM delay chains and the incremental ECO route in the flow
=======================================================================================================

RTL of ``a49a799`` (unchanged since ``v1.0``), flow of ``e3dbf82`` for the stages up to ``5_4_eco_route`` and of ``b61280b`` from ``5_5_eco_vt`` on.
The run went in a clean clone with no build folder and took two commands, since its first finish report failed setup and the fix went into the flow before its sign-off::

    make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 14"     # at e3dbf82, stopped in its sign-off run
    make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 14"     # at b61280b, from 5_5_eco_vt on

The changes against route-10 (``v1.0``'s flow):

- each SRAM gets a delay chain of its own in the tree stage (``ca2b7cd`` again);
- the tree stage walks the scan chains again in clock-tree order after the scan enable tree and before setup repair (``flow/scan_order.tcl``);
- extraction is a stage of its own, ``5_3_extract``, whose SPEF the ECO reads, so the ECO writes its database from the unextracted routed one and the router's patches survive;
- the ECO route completes only the nets that the ECO changed, on the kept wires (``ECO_ROUTE=incremental``); ``ECO_ROUTE=full`` names the whole re-route, and the stage fails on any router violation left;
- ``5_5_eco_vt`` mends the setup paths under the ECO margin by SLVT swaps alone (added after the first command, below);
- the abstract clears every pin of the obstructions on its layer (``flow/views.tcl``), checked by ``scripts/check_lef.py`` and ``make parent_test``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route-10
     - route-11
   * - ``3_1_gplace``
     - 1,122 s
     - 1,172 s
   * - ``4_1_cts``, ``4_2_hold``
     - 597 s, 322 s
     - 658 s, 161 s
   * - ``5_1_grt``
     - 1,030 s
     - 675 s
   * - ``5_2_route``
     - 2,976 s, 38.6 GB
     - 2,723 s, 38.9 GB
   * - ``5_3_extract``
     - (inside the ECO)
     - 65 s
   * - ``5_3_eco``
     - 617 s
     - 323 s
   * - ``5_4_eco_route``
     - 3,062 s, 39.2 GB, every net
     - 1,604 s, 39.7 GB, 1,384 changed nets
   * - ``5_5_eco_vt``
     - 262 s
     - 273 s
   * - ``6_final`` and GDS
     - 241 s and 16 s
     - 219 s and 15 s

The tree stage printed the same figures as trial stitch-4: SRAM clock pins from -9.9 to +6.3 ps of their clock's mean with 6 delay buffers, 16,987 scan inputs moved in 12 chains and 5 buffers removed.
Global route gave -5.2 ps setup at SS and +0.8 ps hold at FF with no overflow (1,154,882 um of wire), and the detailed route ended with 0 violations after 33,741, 5,355, 4,186, 111 and 7 in its iterations, all as in stitch-4.

Hold buffers
------------

``make hold_classes`` (``flow/hold_classes.tcl``) takes the ``holdN`` cells that each repair stage added to its input database and follows each one's loads, through buffers and gates, to the timing endpoints.
A buffer whose driver chain starts at an input port counts as a port buffer whatever it feeds.

.. list-table::
   :header-rows: 1

   * - stage
     - route-10
     - route-11
     - scan hops
     - SRAM inputs
     - behind input ports
     - functional
     - mixed
   * - ``4_2_hold``
     - 3,375, stopped at the 3% bound
     - 1,297, repair finished
     - 83
     - 490
     - 623
     - 95
     - 6
   * - ``5_1_grt``
     - not counted
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
   * - ``5_3_eco``
     - 2,445
     - 301
     - 51
     - 162
     - 65
     - 22
     - 1

Route-10's buffers were not classed by this script, since its databases are not on this machine; ``runs/stitch-2.rst`` gives route-7's, which route-10 repeats.
Hold buffers fell from 5,820 to 1,599 over the two repair stages.
In the ECO the largest groups were the write data of the parameter buffers (``wd_in``, 159), ``hdr_beat_data`` (35) and ``feat_wr_data`` (24).

Paths behind input ports are now the largest class at the tree stage.
The limits give every functional input a minimum input delay of 0, counted from the clock's mean arrival at the registers, so an input that reaches a port register through a short path must be delayed by the register's own clock skew, the 10 ps hold uncertainty and the derate on the clock path.
Most of them sit on the 256 R data bits (``hdr_beat_data``, 455 buffers) and the feature write data (99).
In route-10 about 620 buffers sat there too, behind 3,375 in all, most of them scan hops.
The second class is SRAM inputs (the write data of the parameter buffers above all), whose views ask about 50 ps of hold at every corner.

ECO
---

The ECO read the extracted SPEF, resized 34 cells and added 95 buffers for slew, resized 206 cells (162 of them to SLVT) for setup and added 301 hold buffers, 620 cells and 1,384 nets in all, against route-10's 2,699 cells and 5,466 nets.
Its route then completed only those nets: 4,832, 205, 144, 1 and 0 violations in five iterations, no unrouted net, in 1,604 s against 3,062 s.

The finish report did not stay within 2 ps of the ECO's own figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO, before its route
     - after the ECO route
   * - setup at SS
     - +20.0 ps
     - -1.7 ps (16 paths under +20 ps)
   * - hold at FF
     - +6.0 ps
     - +2.8 ps

The worst setup path after the route starts at ``dispatch_slot[1]`` and passes a BUFx16f that the ECO's slew repair placed on a net of 48 loads (``wire16402``); the wire from it to the next gate takes about 90 ps at SS.
The ECO's log gives the cause: after the SPEF is read, the resizer has no parasitics for the nets it creates or changes, and warns ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``, so every changed net was timed without its wire.
Trial eco-1 ran the same ECO script on route-9's database and moved less than 1 ps; why its changed nets cost so little there was not read.
The next run should estimate the changed nets from the incremental global route inside the ECO; that was not tried here.

The first command's sign-off run was stopped once the finish report read -1.7 ps.
``5_5_eco_vt`` now swaps the slowest cell that has an SLVT twin on every path under the ECO's setup margin, a round at a time, with every footprint, pin and wire kept, and fails if hold gets worse below 0.
On this database it took eight rounds and 14 swaps::

    eco_vt: setup round 0, 16 paths under 20 ps, worst -1.7 ps, 5 cells to SLVT
    eco_vt: setup round 7, 0 paths under 20 ps, worst 20.2 ps, 0 cells to SLVT
    eco_vt: 14 cells swapped to SLVT for setup, worst hold 2.8 ps before and 2.8 ps after

OpenROAD's own ``repair_timing -setup -sequence vt_swap`` crashed on the same database (signal 11 in ``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster``), so the stage makes the swaps itself.

Final netlist
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10 (``v1.0``)
     - route-11
   * - cells, finish report
     - 109,421, 460 SLVT
     - 104,685, 551 SLVT (0.5%)
   * - standard-cell area (sign-off)
     - 16,294.3 um2
     - 15,811.7 um2
   * - wire length (sign-off)
     - 885,881 um
     - 942,458 um
   * - workload power at TT, an estimate
     - 86.35 mW
     - 86.41 mW
   * - static drop, VDD and VSS
     - 1.35%, 1.33%
     - 1.36%, 1.43%
   * - clock pin slew at TT (sign-off, at most 60 ps)
     - 46.0 ps
     - 47.9 ps
   * - SRAM clock pins against their clock's mean, tree stage
     - -9.6 to +76.5 ps
     - -9.9 to +6.3 ps
   * - worst setup, SS (func)
     - +20.9 ps
     - +20.2 ps
   * - worst hold, FF (func and shift)
     - +3.1 ps
     - +2.2 ps
   * - port skew, ``clk`` and ``lite_clk`` at SS
     - 21.1 ps, 52.6 ps
     - 21.9 ps, 24.7 ps

The final netlist has 4,736 cells fewer than route-10's, of which 4,221 are hold buffers (2,078 at the tree stage and 2,144 in the ECO).
The other 515 were not broken down, since route-10's database is not on this machine.
The wire grew by 56,577 um (6.4%), the price of the tree-order scan walk, which trial stitch-2 measured at three times the flop-to-flop scan wire; power rose by 0.06 mW and the VSS drop by 0.1 points.

Both margins shrank.
Setup at SS is +20.2 ps against +20.9 ps because the SLVT swaps of ``5_5_eco_vt`` stop at the ECO margin of 20 ps.
Hold at FF is +2.2 ps (sign-off; the finish report reads +2.8 ps with both corners loaded) against +3.1 ps, on ``sen_tid[0]`` to ``u_sen_in.capture_stream[0]``, an input port path whose minimum input delay is 0.
The ECO repaired it to its 6 ps margin on an estimate, and the path's input buffer (``input14030``) was routed again after it.

Abstract
--------

The sign-off run of the second command took 3,407 s and ended::

    PASS  drc          3 of 3 items passed, 1549 s
            note: the deck ran on 154 of the die's 770 windows; --seed draws others
            note: 72663 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  slack        42 of 42 items passed, 1553 s
    PASS  ir           2 of 2 items passed, 1876 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gmm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own steps all passed (``10 passed, 0 failed``, 1 hour 28 minutes for the second command, 12.5 GB largest resident set): the abstract check, the parent test, ``SCAN SHIFT PASS`` on 12 chains of 1,565 or 1,566 flops, ``FOURSTATE PASS`` in 3,020 cycles, ``check_floorplan`` on the final database (highest signal layer M7), ``check_bench``, the hold classes and the worst paths.
The same four mutants survive as in route-10.

The abstract of this run passes ``scripts/check_lef.py``::

    PASS clearance: 658 pin shapes against 905 obstructions on their layers, by each layer's spacing rules
    PASS signal_access: 638 signal pins on the outline of the L, notch 106.326 x 171.720 um
    PASS supply_access: 2 supply pins on the top supply layer M9

Its copy before the pins are cleared, ``gmm_top_uncut.lef``, is the abstract as ``v1.0``'s flow writes it: on the first command's final database the new script's uncut copy and the old script's ``gmm_top.lef`` were the same file byte for byte.
On it the check fails with 1,336 fault lines::

    FAIL clearance: 658 pin shapes against 6 obstructions on their layers, by each layer's spacing rules
         pin clk M5 (103.296 0.000 103.320 0.200) overlaps obstruction (0.000 0.000 212.652 171.720)
    FAIL signal_access: 638 signal pins on the outline of the L, notch 106.326 x 171.720 um
    FAIL supply_access: 2 supply pins on the top supply layer M9
    check_lef: 3 checks failed on build/gmm/views/gmm_top_uncut.lef

``make parent_test`` read the abstract into a parent 21.6 um larger on each side::

    parent_test: 219668 grid shapes, over the L 240 M9 via shapes, 240 Pad via shapes, 77760 V9 via shapes, 32 Pad wires
    parent_test: shapes on the block's own pins VDD 120, VSS 120
    parent_test: PASS, no grid shape against the block's obstructions, both supplies connected, signal routes without violations

pdngen keeps the parent's M8 and M9 straps off the block, so the parent feeds the M9 pins from Pad straps through V9 arrays (``doc/integration.rst``).
On the uncut abstract the same test fails with 240 via shapes against the block's M9 obstruction.
``make check_cases`` with the new cases ended ``25 failed as expected, 0 not caught``.

Further DRC draws
-----------------

``signoff run signoff/gmm.toml --only drc --seed N -j 2 --out build/signoff/drc-N`` ran on this GDS, four at a time beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - result
     - markers in the 16 or 17 rules that stock blocks break, not judged
     - time at ``-j 2``
   * - default (the sign-off run)
     - 154
     - PASS, 3 of 3 items
     - 72,663
     - 1,549 s (``-j 14``)
   * - 101
     - 154
     - PASS
     - 71,519
     - 3,673 s
   * - 102
     - 154
     - PASS
     - 71,728
     - 3,689 s
   * - 103
     - 154
     - PASS
     - 70,558
     - 3,628 s
   * - 104
     - 154
     - PASS
     - 72,621 (17 rules)
     - 3,682 s

Seeds 105 to 111 followed once the sign-off run had ended, seven at a time, beside a CI check of the landing commit:

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - result
     - markers not judged
     - time at ``-j 2``
   * - 105
     - 154
     - PASS
     - 70,558
     - 3,292 s
   * - 106
     - 154
     - PASS
     - 72,908
     - 3,290 s
   * - 107
     - 154
     - PASS
     - 71,792 (15 rules)
     - 3,249 s
   * - 108
     - 154
     - PASS
     - 69,686
     - 3,271 s
   * - 109
     - 154
     - PASS
     - 71,519 (17 rules)
     - 3,337 s
   * - 110
     - 154
     - PASS
     - 68,884
     - 3,332 s
   * - 111
     - 154
     - PASS
     - 68,643
     - 3,184 s

Seeds 105 and 103 report the same number of markers (70,558), as do 109 and 101 (71,519), so some draws may repeat windows; that was not read.
Every one of the twelve draws passed.

How many of the die's windows the draws cover together was not counted.
A script that reads each window file back to its window was tried and did not place every file: the files hold whole cells and wires that reach past their window, and sparse windows beside the SRAMs fitted two windows alike.

Worst paths
-----------

``make worst_paths`` (``flow/worst_paths.tcl``) reads ``6_final.odb`` and ``6_final.spef`` with one corner and one mode a session:

.. list-table::
   :header-rows: 1

   * - corner, mode, check
     - slack (ps)
     - startpoint to endpoint
     - cells
     - largest arc
     - to try next
   * - SS, func, setup
     - +20.2, +20.6, +21.9
     - ``lookup_second_cache`` to ``entry_pending[246]``; ``replay_entry[0]`` to ``score_tdata[1]``; ``score_tready`` to a score slot gate enable
     - 24, 15, 7
     - wire into ``_154085_/A`` 83.8 ps; ``replay_entry[0]`` clock to output 79.1 ps; ``place11097`` 37.1 ps
     - time the ECO's changed nets with wires (EST-0027), which would have kept the 83.8 ps wire in view of repair
   * - SS, func and shift, hold
     - +14.7, +23.3, +24.7
     - ``feat_tid[1]`` to ``feat_wr_stream[1]``; ``sen_tid[0]`` to ``capture_stream[0]``; ``counter[115]`` to ``s_axil_rdata[19]``
     - 2, 2, 3
     - ``wire976`` 39.7 ps; ``input14030`` 42.2 ps; clock to output 78.3 ps
     - nothing, the margins are wide at SS
   * - FF, func and shift, hold
     - +2.2, +4.2, +4.5
     - ``sen_tid[0]`` to ``capture_stream[0]`` and ``capture_open``; a lane word register to the scan input of ``entry_pending[376]``
     - 2, 3, 3
     - ``input14030`` 19.4 ps; ``input14030`` 19.4 ps; clock to output 40.4 ps
     - a hold margin for the input port paths above the ECO's 6 ps, or a hold repair after the ECO route with its own incremental route
   * - SS, shift, setup
     - +846.9, +847.1, +926.4
     - ``rst_n`` to the reset flops, bounded by ``set_max_delay``
     - 3, 3, 1
     - ``wire7073`` 39.4 ps
     - nothing, shift runs at 100 MHz
   * - FF, func, setup
     - +184.9, +186.8, +187.0
     - ``score_tready`` to score slot gate enables
     - 7, 8, 8
     - ``place11097`` 18.8 ps
     - nothing
   * - FF, shift, setup
     - +905.2, +905.4, +945.5
     - ``rst_n`` to the reset flops
     - 3, 3, 1
     - ``wire7073`` 22.2 ps
     - nothing

The worst hold paths are the same in both modes, and they are port and scan paths.

Not done
--------

- The ECO's changed nets are timed without wires (EST-0027), which the SLVT swaps covered in this run only.
- The release run (``--release`` from an empty build folder in one command) and the tag ``v1.1`` wait for a run of the flow as it now stands.

The release run followed as route-12 (``route-12.rst``), with the flow unchanged and the same results, and ``9faef42`` is tagged ``v1.1``.
