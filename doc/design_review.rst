Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and the plan.
They worked concrete cases through it and reported the faults below, each with a failing case.
A second reading of the plan added cases C1 to C4, and case C5 was found in the built design.
Each row gives the fix that the specification now carries and the test or run that covers it.
The status column says what has been run, and is updated as runs come in.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - R1
     - Stream 0 is in SCORE with its list not started and the front end offers stream 0's next frame, which blocks ``feat_``.  Stream 1's frame waits behind it while stream 1's list heads ``sen_`` and is refused.  Neither port moves again.
     - high
     - Per-stream ready vectors on both input ports.  A bit falls only when its own port takes the beat that ends the state.  A beat against a clear bit is taken, dropped and flagged.
     - Murphi model ``frame_ports``; bench run with four streams at different rates and late lists
     - passes: ``frame_ports`` model, bench runs ``stress`` and ``mix``
   * - R2
     - A 256-bit R beat into one 128-bit single-port buffer takes two port cycles, so a senone of eight Gaussians takes 52 cycles against 40.
     - high
     - Each beat is striped over a buffer pair in one cycle.  Lanes win the port, a landing FIFO per pair takes the losing writes, and each lane holds two word registers.
     - bench ``workload`` run, figure ``lane_cycles_per_gaussian_x1000`` at most 40,000
     - passes: 40,000 in the ``workload`` run
   * - R3
     - Truncated log addition is not associative, so a Gaussian finishing out of order changes the score (-945 against -946 in the worked case).
     - high
     - Ascending index order is part of the definition.  One in-order dispatch queue feeds lanes of fixed latency, and an assertion checks the result order.
     - result-order assertion in ``score_engine``; bench runs with stalls on every port, bit-exact against the model
     - passes: order assertion held in every run, scores bit-exact
   * - R4
     - The last ID of a list is accepted while the stream has nothing in flight.  DRAIN ends, the epoch advances, and the ID's lookup then misses and is scored on the next frame's features.
     - medium
     - A stream leaves DRAIN only when its list's last ID is in and its scores sent equal its IDs accepted.
     - bench case with the next frame waiting at ``feat_`` as the last ID is accepted; Murphi model ``sched_pipeline``
     - passes: bench ``timing`` run and both models
   * - R5
     - A merge lands in the cycle its entry completes, so the increment hits a freed entry and a score is lost or doubled.
     - medium
     - Replay against the live count, and free an entry only after its fill is visible (see C1).
     - Murphi model ``sched_pipeline``; bench case with a repeated ID timed onto a completion
     - passes: ``sched_pipeline`` model and bench ``timing`` run
   * - R6
     - The caches are not cleared at reset, so after a core reset an old entry hits with the same epoch, and at power-up a lookup reads random data.
     - high
     - Both caches are swept invalid (2,048 cycles) after every core reset before any port is ready.
     - bench core reset in mid-traffic, then the same IDs; four-state Icarus run
     - passes: bench ``resets`` run and the four-state run
   * - R7
     - A closed clock gate keeps its bank from seeing the synchronous reset, so tracker entries stay live across a reset.
     - high
     - The synchronous reset is ORed into every clock gate's enable.
     - bench core reset with the tracker busy; four-state Icarus run
     - passes: bench ``resets`` run and the four-state run
   * - R8
     - A command written during a core reset is answered and lost, and ``lite_rst_n`` alone clears the table bases of a running stream.
     - medium
     - Commands are held until the core takes them, and wait during a core reset (STATUS CORE_RESET).  The core copies bases and settings at start.
     - bench runs with each reset alone in mid-traffic, a START written during the core reset, and an access in the first cycle after each reset
     - passes: bench ``resets`` and ``corners`` runs
   * - R9
     - R beats owed from before a core reset are taken by the first new burst, and every later burst is misaligned.
     - medium
     - A reset generation on ARID, advanced at every core reset and kept by the register block.  Beats of an older generation are dropped.
     - bench core reset in mid-traffic with the DRAM model still returning owed beats
     - passes: bench ``resets`` run
   * - R10
     - At 12 lanes the lanes and register file over the buffers reach 82% density while the west leg is 12 to 16% used.
     - medium
     - The compute spreads west of the notch corner as its density needs, with a local density limit of 65%.
     - trial placement, density map and layout picture in ``runs/``
     - passes at 8 lanes: run place-2, no 10 um bin over 65%
   * - R11
     - A coarse pass costs 160 cycles of lane time and up to 40 of drain, so a window that holds a frame change reads about 41,800.
     - medium
     - The figure is taken over a steady window between coarse passes, and the whole run's average is printed beside it.
     - bench ``workload`` run, both figures in the README
     - passes: 40,000 steady, 41,923 over the whole run
   * - R12
     - The budget held buffer slots for 160 cycles instead of 200 and gave port loads only above 10 lanes.
     - low
     - Budget table corrected (40, 50 and 60 slots of 128, port loads 60, 75 and 90%).
     - specification, section Budgets
     - fixed in the specification
   * - R13
     - The score-cache SRAMs are 166.6 um tall and do not fit the upper half of a 300 um leg.
     - low
     - The caches stand flush with the north edge and reach below the half height, with the control logic below them.
     - trial floorplan
     - passes: run place-2, where the outline came out 342.9 um high, so the caches stand flush with the north edge and fit above half height
   * - C1
     - Completion reads a replay count of 1 while a new request for the same senone reads the cache before the fill.  The request misses, merges into the entry that is still live, and raises the count to 2 after completion read it.  The second score is never sent and the stream stays in DRAIN.
     - high
     - Scores are sent against the live count, and an entry is freed only when all its requests are answered, its fill is visible to later lookups and no merge arrives in that cycle.
     - Murphi model ``sched_pipeline`` with the weaker rule as a switch; bench case with a repeated ID timed onto a completion
     - passes: ``sched_pipeline`` model (the weaker rule fails it) and bench ``timing`` run
   * - C2
     - A senone's score leaves before its fill, which waits behind a run of hits of the other stream on the shared cache.  The stream leaves DRAIN, its epoch advances, and a request of the next frame merges into the old entry and gets the old frame's score.
     - high
     - A stream leaves DRAIN only with no tracker entry and no waiting fill, fills go ahead of lookups, and each fill carries the epoch of its own frame.
     - bench case with a fill delayed by hits of the other stream; Murphi model ``sched_pipeline``
     - passes: ``frame_ports`` model and bench ``timing`` run, which overlaps completions with a run of 96 hits but does not observe the fill being held back
   * - C3
     - Both resets together clear the reset generation and its copy, so reads owed from before the reset carry the current generation and are taken as new data.
     - high
     - After the release of ``rst_n``, RREADY is held high and every R beat is dropped during the 2,048-cycle sweep, with no read issued.  The integration notes require the DRAM controller to return accepted reads within that time, and to reset its AXI port whenever the two resets overlap.
     - bench run with both resets together and owed beats
     - passes: bench ``resets`` run with 108 beats owed
   * - C4
     - A synchroniser output that falls at any time drives synchronous resets and clock-gate enables untimed, so one register sees the reset a cycle before another (a start taken with cleared bases, a false read).
     - medium
     - Two plain flip-flops follow each synchroniser, and only their output resets logic and enables clock gates.
     - structure of ``reset_sync``; timing of the reset paths at sign-off
     - passes: the reset flip-flops to every synchronous reset and clock-gate enable are ordinary timed paths, met in both modes at every corner in the release runs of ``v1.0`` (run route-9), ``v1.1`` (run route-12) and ``v1.2`` (run route-14)
   * - C5
     - A read waits for ARREADY when ``rst_n`` acts alone.  The core reset clears ARVALID, reloads ARADDR and ARLEN from the next request and advances ARID, so the read is withdrawn and changed, which AXI forbids, while the DRAM controller keeps running.
     - medium
     - A read offered at a core reset stays offered with its fields and its own generation until ARREADY, and its beats are dropped.  When the two resets overlap, which the core cannot tell from power-up, the read is withdrawn and the integration notes require the DRAM port's reset with them.
     - bench ``held_read`` run
     - passes: bench ``held_read`` run on the RTL and on the synthesized and final netlists of run route-13 and of release ``v1.2`` (run route-14).  It fails on the RTL before the fix, where ARVALID falls at the edge at which the reset acts
