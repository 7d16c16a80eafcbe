Protocol models
===============

The frame protocol and the scheduler's replay rules are checked with two Murphi models under ``model/``, run by rumur.
Both are built at two streams, two senone IDs that share one cache index with different tags, two tracker entries, lists of up to two IDs and two frames per stream.
Two entries are the fewest at which the same ID of both streams holds separate entries, and at which a miss can wait for a free entry while a repeated ID waits behind it.
After the last frame of both streams each model resets the core and starts again, so that only a state with no way forward is reported as a deadlock.

Frame ports
-----------

``model/frame_ports.m`` holds the messages of ``feat_``, ``sen_`` and ``score_`` and the stream ready vectors.
Each input port is one blocking head.
The front end and the decoder put a beat for stream ``s`` at the head only while bit ``s`` of the port's ready vector is set, and the port takes the head whenever it likes.
A beat that reaches a stream in a state that takes none is an error, and so is a feature beat whose ``feat_tlast`` disagrees with its position.
A feature frame is two beats (the three middle beats change no state).
The front end always has the stream's next frame ready and offers it as soon as the bit rises, so the case where the next frame waits at ``feat_`` while the last ID is taken is part of the search.
Inside, every step is atomic: lookup at the head of an in-order queue, merge or allocation, completion once the codeword is known, fill, replay beats counted live, free, and the score port.

The model checks that every accepted ID gets exactly one score beat computed with its own frame's features, that ``score_tlast`` comes once per frame on the beat after which every ID is answered, and that a stream leaves DRAIN only with its score_tlast sent and its coarse pass done.
Rumur also checks that the model never deadlocks.
Cover properties, which fail the run when never reached, show a feature beat waiting while the other stream's last ID waits, a list that ends before its coarse pass, a miss waiting for a free entry, a merge into a completed entry and a hit.

Scheduler pipeline
------------------

``model/sched_pipeline.m`` fires one rule per ``clk`` cycle.
The inputs of a cycle are ``score_tready``, a forced scrub cycle, ``done_valid`` with ``done_error`` for one entry, and the ID that ``sen_`` takes.
A feature frame and a coarse pass are events between two edges.
The model holds the slot of an ID waiting for its cache read, three lookup stages with the read data in the first and the tracker check in the third, one single-port cache line per stream, the fill queue, the tracker with live counts and ages, and a score FIFO of two beats.
It keeps the stated priorities and stalls and no others: a forced scrub cycle before a fill, a fill before a lookup, and a miss that finds no free entry waiting at the head of the pipeline.
A score is represented by the frame of the features it was computed with.

An invariant counts every outstanding request of each stream and ID in the pipeline, in a tracker entry's count less its replay beats, or in the score FIFO, so a lost or doubled score fails in the cycle it happens.
A beat whose score comes from another frame's features fails at the score port.
The frame checks of the port model are repeated here.
Cover properties show a full tracker, a full score FIFO, a lookup waiting behind a fill, an eviction by the other ID, a line of an earlier frame, the same ID of both streams in two entries, an errored score, and merges into a completed entry, one of them in the cycle the entry could otherwise be freed.

Results
-------

Both models pass as specified.
Times are for two threads on the development machine.

.. list-table::
   :header-rows: 1

   * - model
     - state
     - states
     - time
   * - ``frame_ports``
     - 186 bits
     - 1,614,905
     - 11 s
   * - ``sched_pipeline``
     - 248 bits
     - 2,053,629
     - 152 s

Each model has constants that weaken a rule or add a check.
``make model`` runs every variant below on one thread and fails unless the verifier reports the error named.
The trace length is in rule firings for ``frame_ports`` and in ``clk`` cycles for ``sched_pipeline``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - error found
     - trace
   * - ``drain_count``
     - ``DRAIN_IGNORES_COUNT``, DRAIN is left without scores sent equal to IDs accepted
     - frame closed before its score_tlast
     - 7 steps
   * - ``drain_tracker``
     - ``DRAIN_IGNORES_TRACKER``, DRAIN is left with a live tracker entry
     - score computed with another frame's features
     - 22 steps
   * - ``weak_free``
     - ``FREE_RULE`` 1, replay count read once at completion and entry freed at completion
     - lost score
     - 6 cycles
   * - ``merge_unseen``
     - ``FREE_RULE`` 2, the free does not see a merge in its own cycle, no read errors
     - lost score
     - 12 cycles
   * - ``error_fill``
     - ``ERRORS_WAIT_FOR_FILL``, an errored entry waits for a fill
     - deadlock
     - 9 cycles
   * - ``refetch``
     - ``CHECK_REFETCH``, no lookup that read before the fill is left behind the free, no read errors
     - invariant fails
     - 10 cycles
   * - ``exact_free``
     - ``FREE_RULE`` 3, an entry also waits for older lookups of its senone, three IDs a list, one frame
     - deadlock
     - 10 cycles

In ``weak_free`` a repeated ID reaches the tracker check in the cycle its entry completes, and its count is lost with the entry.
In ``merge_unseen`` the head of the pipeline waits for a free entry while a repeated ID sits two stages behind it, so the repeat arrives in the cycle its own entry is freed.
``drain_count`` is the frame with one ID whose lookup is still in the pipeline when DRAIN would end.
``drain_tracker`` is a next-frame request for the same ID that merges into the previous frame's entry.

What the models leave out
-------------------------

- Streams 2 and 3, cache 1, and all but one cache index per stream.
- Score values, the arithmetic, the Gaussian order and the header buffer.  A senone may complete in any cycle once its stream's codeword is known.
- The scrubber's invalidations and the epoch wrap.  Frames are counted without wrapping, and a forced scrub cycle only takes the cache port.
- Core reset in mid-traffic, the read master, the parameter buffers and the register block.
- Timing figures such as the seven-cycle hit latency.
- The ``sen_`` head and the ready vectors in the pipeline model, and cycle timing in the port model.
- The LOAD state in the pipeline model, where a feature frame is written in one event.

Decisions
---------

The models needed these choices, which the specification should state.

- An errored result writes no fill, so the free rule as written never frees its entry.  The stream then never leaves DRAIN, and a full tracker stops the pipeline (``error_fill``).  The models count an errored completion as its fill, so the entry can be freed three cycles after ``done_valid``.
- The three cycles of the free rule are clock cycles, stalls included.  After a stall for a free entry, a lookup that read the cache before the fill can reach the tracker check after the free and fetch the senone a second time in the frame (``refetch``).  Its score is the same, but bit 48 is clear and CACHE_MISSES counts it.  Holding the entry until such lookups have passed deadlocks (``exact_free``), so the statement in "Where requests meet" that every lookup that read before the fill has passed the check must be relaxed to allow the refetch.
- The "no merge in that cycle" condition of the free rule is needed even without read errors (``merge_unseen``).
- Because an errored result is not cached, a request after the errored entry is freed fetches the senone again and may get a good score.  The same-value statement for a senone requested again in a frame holds only without read errors.  The models do not compare values, so this follows from the rules and was not checked.
- The score FIFO takes one beat a cycle, a hit before a replay beat.  A hit at the head of the pipeline waits while the FIFO is full, and replay beats are taken from the lowest-numbered entry.
- While the head waits, the whole lookup pipeline holds and no cache read is issued.  ``sen_tready`` is low while the waiting slot is held.
- An ID taken by ``sen_`` in cycle T reads the cache in T+1 at the earliest and reaches the tracker check in T+4.
- ``done_valid`` has no ready, so the fill queue must take a completion in every cycle.  The pipeline model gives it two places and takes a forced scrub cycle only while fewer than two fills wait, which relies on forced cycles coming 256 cycles apart.
- Both "scores sent equal IDs accepted" and "no tracker entry" are needed in the DRAIN exit (``drain_count``, ``drain_tracker``).  "No fill waits" follows from "no tracker entry" for results without errors.
- A stream leaves DRAIN with its coarse pass done only because the first ID of a frame always misses, which rests on the scrubber's epoch argument.

Running
-------

``make model`` runs the commands in ``model/Makefile.frag`` and writes the C verifiers, binaries and logs to ``build/murphi/``.
Each model is translated by ``rumur --threads 2 --pack-state off``, compiled with ``gcc -O2 -mcx16 -lpthread``, and run.
The target fails when a model reports an error or a variant does not.
It needs the Debian package ``rumur`` and takes about six minutes with compilation, so it runs outside CI.
