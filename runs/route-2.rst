Route-2: the frozen RTL to global routing
=========================================

Run route-2 took the RTL of commit ``0b96e7e`` on the fixed outline through scan, placement, the clock tree, hold repair and global routing at 4 threads, with the stage scripts up to global routing as they stand at commit ``c056786``.
The machine that held its databases was replaced before detailed routing, so only the figures below, read from the stage reports at the time, remain.
Run route-3 rebuilds from synthesis.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - 4_1_cts, after repair
     - +0.8
     - 0
     - not read
     - 19 minutes of repair
   * - 4_2_hold
     - not read
     - not read
     - -4.2 (FF)
     - 3,354 hold buffers
   * - 5_1_grt
     - -19.5
     - -23.1
     - +4.0 (SS), -2.2 (FF, total -22.1)
     - 0 overflow, 24.92% of resources

At global routing the design had 105,913 cells, 400 of them SLVT (0.4%).
Clock pin slew reached 74.0 ps at SS, on the score port's registers.
``make check_place``, ``make check_floorplan``, ``make early`` and ``make scan_shift`` (12 chains of 1,565 and 1,566 flip-flops) passed on its placement.

Diagnosis
---------

The worst setup path at global routing ran from the ``score_tready`` input, after its 550 ps budget, through the handshake ``pop`` and the sent-score pulse to the enable of the register block's pulse gate (``u_regs.u_pulse_cg``).
A clock gate's enable is due about 100 ps before a register input, since the gate runs ahead of its registers, and the port budget leaves less than that after the wire across the die.
The per-stream queued count in ``sen_in`` opened its gate on the same handshake.

Fix
---

The two gates now open on ``score_tvalid``, a register, which is high in every cycle in which the handshake can complete.
Both banks already hold their value when neither event happens, so an extra open cycle loads the same value and the function is unchanged.
The handshake still selects the data, where a register input has the full budget.
