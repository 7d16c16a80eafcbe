Hualalai-GMM interface
======================

This note gives what an integrator or a testbench sees at the ports and registers of ``gmm_top``.
The arithmetic, the DRAM tables and the internal units are in the specification (``plan.rst``).
Every transfer is an AXI handshake: a beat moves in a cycle where both valid and ready are high at a rising edge of the port's clock.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.000 GHz
   * - ``lite_clk``
     - in
     - 1
     - register clock, 500 MHz, divided from the core clock, rising with every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a synchroniser
   * - ``lite_rst_n``
     - in
     - 1
     - register block reset, active low, asserted asynchronously, released through a synchroniser
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - test mode, bypasses the reset synchronisers, 0 in functional mode
   * - ``scan_in[11:0]``
     - in
     - 12
     - scan chain inputs
   * - ``scan_out[11:0]``
     - out
     - 12
     - scan chain outputs (driven low by the RTL and connected by the scan step)

Feature stream (slave, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``feat_tvalid``
     - in
     - 1
     -
   * - ``feat_tready``
     - out
     - 1
     -
   * - ``feat_tdata[63:0]``
     - in
     - 64
     - eight signed 8-bit feature values, byte ``k`` is dimension ``8*b + k`` of beat ``b``
   * - ``feat_tid[1:0]``
     - in
     - 2
     - stream
   * - ``feat_tlast``
     - in
     - 1
     - set on the fifth beat of a frame
   * - ``feat_stream_ready[3:0]``
     - out
     - 4
     - bit ``s`` set while stream ``s`` takes feature beats

Senone ID stream (slave, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``sen_tvalid``
     - in
     - 1
     -
   * - ``sen_tready``
     - out
     - 1
     -
   * - ``sen_tdata[31:0]``
     - in
     - 32
     - senone ID in ``[15:0]``, bits ``[31:16]`` are ignored
   * - ``sen_tid[1:0]``
     - in
     - 2
     - stream
   * - ``sen_tlast``
     - in
     - 1
     - set on the last ID of the stream's list for the frame
   * - ``sen_stream_ready[3:0]``
     - out
     - 4
     - bit ``s`` set while stream ``s`` takes IDs

Score stream (master, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``score_tvalid``
     - out
     - 1
     -
   * - ``score_tready``
     - in
     - 1
     - must not depend on ``feat_`` or ``sen_`` transfers
   * - ``score_tdata[63:0]``
     - out
     - 64
     - score beat, see below
   * - ``score_tid[1:0]``
     - out
     - 2
     - stream
   * - ``score_tlast``
     - out
     - 1
     - set on the last score of the stream's frame

.. list-table:: Score beat
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - senone ID, as received
   * - ``[35:16]``
     - score, 20-bit two's complement
   * - ``[47:36]``
     - frame epoch of the stream when the ID was accepted
   * - ``[48]``
     - 1 when the score came from the score cache
   * - ``[49]``
     - 1 when a DRAM read for this senone returned an error response (the score is then ``-524288``)
   * - ``[63:50]``
     - zero

DRAM read master (AXI4, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``m_axi_arvalid``
     - out
     - 1
     -
   * - ``m_axi_arready``
     - in
     - 1
     -
   * - ``m_axi_arid[3:0]``
     - out
     - 4
     - reset generation of the core
   * - ``m_axi_araddr[39:0]``
     - out
     - 40
     - byte address, 64-byte aligned
   * - ``m_axi_arlen[7:0]``
     - out
     - 8
     - beats minus one (1, 2 or 15)
   * - ``m_axi_rvalid``
     - in
     - 1
     -
   * - ``m_axi_rready``
     - out
     - 1
     -
   * - ``m_axi_rid[3:0]``
     - in
     - 4
     -
   * - ``m_axi_rdata[255:0]``
     - in
     - 256
     -
   * - ``m_axi_rresp[1:0]``
     - in
     - 2
     - ``00`` OKAY, any other value is an error
   * - ``m_axi_rlast``
     - in
     - 1
     -

ARSIZE is 32 bytes (``3'b101``), ARBURST is INCR (``2'b01``), ARCACHE is ``4'b0011`` and ARPROT is ``3'b000``.
These are not ports, and the integration ties them.
Bursts never cross a 4 KB boundary.
The read master never issues a write.

Register interface (AXI4-Lite slave, ``lite_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
   * - ``s_axil_awaddr[11:0]``
     - in
     - 12
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
   * - ``s_axil_wdata[31:0]``
     - in
     - 32
   * - ``s_axil_wstrb[3:0]``
     - in
     - 4
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
   * - ``s_axil_bresp[1:0]``
     - out
     - 2
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
   * - ``s_axil_araddr[11:0]``
     - in
     - 12
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
   * - ``s_axil_rdata[31:0]``
     - out
     - 32
   * - ``s_axil_rresp[1:0]``
     - out
     - 2

The slave takes one write (address and data, in either order or together) and one read at a time.
A write is answered on B in the cycle after both its address and data are taken, and a read on R in the cycle after its address is taken.
A write takes effect at the ``lite_clk`` edge that takes the later of its address and data.
A read taken at that edge returns the value before the write, and one taken at a later edge the new value.
``s_axil_wstrb`` is honoured byte by byte on read-write registers.
Bits ``[1:0]`` of an address are ignored.

Streams and frames
------------------

Each of the four streams (``tid``) moves through IDLE, LOAD, CODE, SCORE and DRAIN.

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - ``feat_stream_ready[s]``
     - ``sen_stream_ready[s]``
   * - IDLE
     - the core leaves reset, or the stream leaves DRAIN
     - 1
     - 0
   * - LOAD
     - the first feature beat of the frame is taken
     - 1
     - 0
   * - CODE
     - the fifth feature beat is taken
     - 0
     - 1
   * - SCORE
     - the coarse pass of the stream has chosen its codeword
     - 0
     - 1
   * - DRAIN
     - the ID beat with ``sen_tlast`` is taken
     - 0
     - 0

A list that ends during CODE goes to DRAIN at once, and the coarse pass still completes.
A stream leaves DRAIN when all of these hold: its list's last ID is in, it has sent as many scores as it accepted IDs, no tracker entry of the stream is live, no score-cache fill of the stream is waiting, and its coarse pass has chosen its codeword.
A stream leaves DRAIN within two ``clk`` cycles once these conditions hold.
Its frame epoch (12 bits, zero after a core reset) then advances by one, modulo 4096.

A partner offers a beat for stream ``s`` only while bit ``s`` of that port's ready vector is set.
Each port is a single AXI4-Stream and blocks at its head, so the ready vector is what lets a partner choose a beat that will move.
The ready vectors are registers.
A bit falls at the ``clk`` edge at which its own port takes the beat that ends the state (the fifth feature beat, or the ID with ``sen_tlast``), and rises at the edge at which the stream enters a state that takes beats.
``feat_tready`` and ``sen_tready`` do not depend on the ready vectors.

A beat offered against a clear bit is taken in its turn and discarded.
It sets the sticky event FEAT_PROTOCOL or SEN_PROTOCOL and changes no stream state.
A feature beat whose ``feat_tlast`` disagrees with its position (set on beats 0 to 3, or clear on beat 4) is used as if it agreed, and sets FEAT_PROTOCOL.

Feature beats of different streams may interleave.
Within a stream, beat ``b`` of a frame carries dimensions ``8*b`` to ``8*b+7``.

Scores
------

Every accepted ID gets exactly one score beat, with the same ``tid`` and senone ID.
Scores leave in any order, both across and within streams.
``score_tlast`` is set on the score beat after which the stream has sent a score for every ID of its frame.
A score is bit-exact against the scoring model of the specification, computed with the stream's features and codeword of the frame in which the ID was accepted.

The score of a senone that is requested again in the same frame is the same value, unless a read error hit one of its fetches.
Whether it comes from the cache (bit 48) or from the in-flight senone depends on timing.
A senone's fill is written at the latest one ``clk`` cycle after its first score beat is valid on ``score_tdata``, so a repeat accepted later hits unless another senone replaced the entry.

When an ID hits in the score cache and nothing else contends, its score beat is valid on ``score_tdata`` within seven ``clk`` cycles of the cycle in which ``sen_`` took the ID.
``score_tready`` is never required to wait for an input port.

Register map
------------

All registers are 32 bits wide.
Unused bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ID
     - RO
     - ``0x474D4D01``
     - identification
   * - ``0x004``
     - CTRL
     - WO
     - 0
     - bit 0 START, write 1 to issue the start command
   * - ``0x008``
     - STATUS
     - RO
     - see below
     - bit 0 CORE_RESET, bit 1 CMD_PENDING, bit 2 RUNNING, bits [7:4] GENERATION, bits [11:8] stream IDLE flags
   * - ``0x00C``
     - EVENTS
     - RO, clear on read
     - 0
     - bit 0 FEAT_PROTOCOL, bit 1 SEN_PROTOCOL, bit 2 READ_ERROR
   * - ``0x010``
     - HDR_BASE_LO
     - RW
     - 0
     - header table base, bits [31:7] (bits [6:0] read 0)
   * - ``0x014``
     - HDR_BASE_HI
     - RW
     - 0
     - header table base, bits [39:32] in [7:0]
   * - ``0x018``
     - GAU_BASE_LO
     - RW
     - 0
     - Gaussian record base, bits [31:7]
   * - ``0x01C``
     - GAU_BASE_HI
     - RW
     - 0
     - Gaussian record base, bits [39:32]
   * - ``0x020``
     - CB_BASE_LO
     - RW
     - 0
     - codebook base, bits [31:12] (4 KB aligned)
   * - ``0x024``
     - CB_BASE_HI
     - RW
     - 0
     - codebook base, bits [39:32]
   * - ``0x028``
     - SCORE_SHIFT
     - RW
     - 0
     - bits [3:0], right shift of the distance sum
   * - ``0x030``
     - SCORES_SENT
     - RO
     - 0
     - score beats sent since the core reset
   * - ``0x034``
     - CACHE_HITS
     - RO
     - 0
     - IDs answered from the score cache
   * - ``0x038``
     - CACHE_MISSES
     - RO
     - 0
     - IDs that took a tracker entry
   * - ``0x03C``
     - MERGES
     - RO
     - 0
     - IDs merged into an in-flight senone
   * - ``0x040``
     - GAUSSIANS
     - RO
     - 0
     - Gaussian records scored by the lanes.  Codewords of the coarse pass are not counted.

Counters are kept in the core domain, count modulo 2^32, and clear on a core reset.
A read of an offset that is not in the table, or a write to an offset other than CTRL and the RW registers, is answered with SLVERR and has no effect.
All other accesses are answered with OKAY.

STATUS
~~~~~~

- CORE_RESET is 1 from the edge at which ``rst_n`` acts, two to three ``clk`` cycles after the pin falls, until the cache sweep after its release has ended.
- CMD_PENDING is 1 from a write of START until the core has taken the command.
- RUNNING is 1 once the core has completed a start command, and 0 after a core reset.
- GENERATION is the core's current reset generation, which every read issued after the reset carries on ``m_axi_arid``.
- Bit ``8+s`` is 1 while stream ``s`` is IDLE and the core is running.

A read of STATUS or of a counter returns the value sampled at the ``lite_clk`` edge that takes the read's address, and a counter counts its event within two ``clk`` cycles.

Start command
~~~~~~~~~~~~~

A write of 1 to CTRL bit 0 sets CMD_PENDING.
The register block holds the command until the core takes it, so a command is never taken twice, and only a reset can lose it (below).
The core takes it only when it is out of reset and its cache sweep is over, so a command written during a core reset is carried out after it.
A stopped core takes a pending START within three ``clk`` cycles of its write or of the end of the sweep, whichever is later.
When a stopped core takes START it copies HDR_BASE, GAU_BASE, CB_BASE and SCORE_SHIFT into its own registers, reads the codebook from DRAM (80 beats, in five bursts of 16), and then sets RUNNING.
RUNNING rises four ``clk`` cycles after the last codebook beat is taken.
The stream ready vectors and ``sen_tready`` and ``feat_tready`` stay low until RUNNING.
A START taken while the core is already running is acknowledged and has no effect, so later writes to the base registers do not reach a running core.
A write of 0 to CTRL bit 0, or a write with ``s_axil_wstrb[0]`` low, does nothing.
A read of CTRL returns 0.
A START written while the codebook is loading is taken after the load and has no effect.
A START written within a few cycles of the assertion of either reset is either carried out (after the sweep, for ``rst_n``) or lost.
Both outcomes are correct, and STATUS shows which.

Events
~~~~~~

The core holds each event until it is read.
A read of EVENTS returns the held bits and clears exactly those bits.
An event raised in the same cycle as the clear stays set.
The core's event bits are cleared by a core reset, not by ``lite_rst_n``.
The bits are cleared at the ``lite_clk`` edge that takes the read's address, so those read by an access that ``lite_rst_n`` drops are lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``rst_n``
     - Stops the core: every stream goes to IDLE, the tracker, buffers, queues, counters, events and epochs clear, RUNNING clears, and the reset generation advances by one, modulo 16.  ``m_axi_rready`` is 0 while the core is in reset.  After release, both score caches are swept invalid (2,048 cycles).  During the sweep ``m_axi_rready`` is 1 and every R beat is taken and dropped, raising no event.  A read that is offered and not taken at the edge at which ``rst_n`` acts stays offered, with ``m_axi_arid``, ``m_axi_araddr`` and ``m_axi_arlen`` unchanged, through the reset and the sweep until the edge at which ``m_axi_arready`` is high, as AXI requires.  It carries the old reset generation, and its beats are taken and dropped like those of any other read owed from before the reset, raising no event.  No other read is offered during the reset or the sweep.  The ready outputs of ``feat_``, ``sen_`` and ``score_`` (``score_tvalid``) are 0 from the moment the core's logic is reset until the core runs again after a START.  The register block keeps its contents and answers accesses, and STATUS shows CORE_RESET.
   * - ``lite_rst_n``
     - Resets the register block: the base registers, SCORE_SHIFT and a pending command clear, and the AXI4-Lite slave drops any access in progress.  ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are 0 while the block is in reset.  Scoring goes on undisturbed with the settings that the core copied at its last start.  Events and counters are kept, since they live in the core.
   * - both
     - As both of the above, when the two resets overlap, in either order.  They overlap when ``lite_rst_n`` acts at least two ``clk`` cycles before the edge at which the release of ``rst_n`` takes effect, and the release of ``lite_rst_n`` takes effect no earlier than the edge at which ``rst_n`` acts.  The reset generation then restarts from 1, so it may equal that of reads still owed from before the reset.  The core cannot tell this case from power-up, so it withdraws a read that it is offering.  ``m_axi_arvalid`` falls while the core is in reset, at the later of the edge at which ``rst_n`` acts and the ``clk`` edge after the one at which ``lite_rst_n`` acts.  The DRAM port's own AXI reset must be asserted with the two resets whenever they overlap, as at power-up, so that the withdrawal is legal and no read from before the reset can return with generation 1.

The DRAM controller does not reset with ``rst_n`` alone.
It must return every read that it accepted before the release of ``rst_n``, and accept and return a read held offered over the reset, within 2,048 cycles of that release, so that the drain during the sweep takes all their beats.
Beats that come after the sweep carry an older reset generation in ``m_axi_rid`` and are also taken and dropped, as long as fewer than 16 core resets have acted since their read was issued.

Every synchroniser output passes two more flip-flops before it resets any logic or enables any clock gate, so a reset reaches all registers of a domain in the same cycle, at assertion as at release.
Assertion therefore takes effect at the third rising edge of the domain's clock after the pin falls, which is the edge at which the reset acts.
A release takes effect at the fifth rising edge of the domain's clock after the reset pin rises (with the pin meeting setup to the first edge).
Each reset pin must stay low until after the third rising edge of its domain's clock after it falls.
A pin released earlier still resets the domain, but a port can take a transfer before the edge at which the reset acts and then lose it.
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are 0 from the edge at which ``lite_rst_n`` acts up to the edge at which its release takes effect, and 1 after it, so the first access after ``lite_rst_n`` is taken at the sixth rising edge of ``lite_clk``.

Where requests meet
-------------------

The tables give the outcome wherever two requests can meet on one address or resource, grouped by where they meet.
Where a row says that the order is free, any order is correct and a testbench must accept every one.

.. list-table:: Score cache
   :header-rows: 1

   * - case
     - outcome
   * - a lookup and a fill on the same cache SRAM in one cycle
     - the fill is written and the lookup waits, for as long as a fill for that cache is offered, so a lookup sees every fill written before it.  A lookup and a fill on different caches go in the same cycle.
   * - a lookup or a fill and the forced scrub on one cache (once in every 256 cycles)
     - the scrub goes first, one cycle for its read, which takes both caches, and one cycle for its write, which takes only a cache whose entry is stale.  The lookup or fill waits.
   * - the scrubber outside its forced turn
     - it reads only in a cycle in which no lookup or fill is offered to either cache, and writes only in a cycle in which none is offered to its cache
   * - a fill to the address being scrubbed, between the scrub read and its write
     - the invalidating write to that cache is cancelled and the fill stands
   * - anything during the sweep after a core reset
     - the sweep holds both caches for 2,048 cycles, and no lookup, fill or scrub is made
   * - two senones of one stream whose IDs agree in bits ``[9:0]``
     - they share one cache entry, and each fill replaces the other.  A repeat of the replaced senone misses, so it is merged if the senone is still in flight and otherwise fetched and scored again, with the same score unless a read error hits one of the fetches.
   * - the same senone ID in two streams
     - two independent requests with separate tracker entries and cache entries

.. list-table:: Tracker and completion
   :header-rows: 1

   * - case
     - outcome
   * - the same senone requested twice in one frame while the first is in flight
     - the second is merged into the in-flight senone, also when it is checked in the cycle right after the first took its entry, and both get the same score in separate beats, in either order
   * - a merge in the same cycle as the senone's completion, or after the completion while its scores are still being sent
     - the merged request is answered with the completed score, because the count of scores an entry owes is live.  The entry is freed only when its score has been in the cache for three cycles (or it completed with an error, which is not cached), every request it holds has its score queued, and no lookup in the check stage matches it in that cycle.
   * - a merge into an entry in the cycle in which its last owed score leaves
     - the entry owes one score again and is replayed again in its next turn
   * - a request for a senone whose entry already owes 255 scores
     - the request merges into another live entry of the senone that owes fewer, or takes a new entry, so the senone may be fetched and scored twice in the frame, with the same score unless a read error hits one of the fetches
   * - a request that waits before its cache read (for a free tracker entry, three free score FIFO places or the cache port) while its senone completes and its entry is freed
     - it reads the cache after the wait and hits.  It misses only when no fill was written (a read error) or the fill was replaced by another senone, and then it takes a new entry and the senone is fetched and scored a second time in the frame, which CACHE_MISSES counts.  A request that has read the cache never waits, and it still finds its senone's entry live, since an entry is freed at the earliest four cycles after its fill is written.
   * - a completion from the lanes and a completion of a senone with no selected Gaussian or a header error in one cycle
     - the lanes' completion goes first, since it has no ready.  The other waits for a cycle with no completion from the lanes, none in the completion register and at most one fill queued.
   * - a cache hit and a replayed score for the score FIFO in one cycle
     - the hit goes first and the replay waits.  A lookup starts only when three places are free, so a hit never waits.
   * - replays owed by several entries
     - the entries take turns round-robin, one entry's replays leave one a cycle, and moving to the next entry takes one cycle without a replay
   * - several free entries, several entries to free, several entries waiting for a header
     - a new request takes the lowest free entry, at most one entry is freed in a cycle (the lowest), and header requests and header reads go round-robin over the entries
   * - scores of different IDs
     - the order is free, across and within streams

.. list-table:: Header buffer
   :header-rows: 1

   * - case
     - outcome
   * - a header beat from R and a read by the Gaussian issue on the header buffer in one cycle
     - the beat is written and the read waits, since header beats have no ready

.. list-table:: Parameter buffers
   :header-rows: 1

   * - case
     - outcome
   * - two lanes and an R write on one parameter buffer in one cycle
     - one lane reads, the other waits, and the R write waits in its landing FIFO.  The lanes of a half win the port in rotating order, starting after the last lane granted, and the write takes any cycle in which no lane asks.  The two members of a pair take a beat's halves from the landing FIFO on their own, possibly in different cycles, and the beat leaves once both are written.
   * - an R beat while a landing FIFO is nearly full
     - ``m_axi_rready`` is a register and falls when a landing FIFO, counting the beat just taken, would be full, so no beat is lost.  During a codebook load it also stays low for two cycles after each beat.
   * - a lane read and an R write on the same slot
     - they never meet.  A Gaussian is dispatched only once all three beats of its slot are written, and the slot is allocated again only after its lane has read the last word.
   * - records that complete out of request order
     - Gaussians are dispatched in request order, one a cycle, and the oldest waits for its slot even when later ones are complete
   * - a coarse pass and Gaussian dispatch
     - dispatch stops from the acceptance of the coarse request until its result, and the lanes finish their Gaussians before the pass starts.  Coarse requests of several streams go lowest stream first.

.. list-table:: Read master
   :header-rows: 1

   * - case
     - outcome
   * - codebook bursts and header or Gaussian requests
     - the five codebook bursts of a START go ahead of both
   * - a header request and a Gaussian request both waiting
     - they take turns, and after a core reset a header goes first
   * - a request while 64 bursts are outstanding, or while ARVALID waits for ARREADY
     - no burst is issued, and header and Gaussian requests wait, two of each in their queues and the rest in the scheduler
   * - R beats of different bursts
     - each beat belongs to the oldest outstanding burst, since every read of one reset generation carries the same ARID and so returns in issue order
   * - an R beat with an error response, or with RLAST out of place
     - the senone it belongs to gets score ``-524288`` with bit 49 set, READ_ERROR is raised, and the result is not written to the cache.  Beats are counted by ARLEN, not by RLAST.  A codebook beat with an error is written all the same and only raises READ_ERROR.
   * - an R beat with an ``m_axi_rid`` that is not the current generation
     - taken and dropped, raising no event
   * - an R beat during the sweep after a core reset
     - taken and dropped, raising no event, and no read is issued
   * - a read offered when ``rst_n`` acts alone
     - stays offered until it is taken, and its beats are dropped

.. list-table:: Ports and registers
   :header-rows: 1

   * - case
     - outcome
   * - a START written while the core is in reset
     - held pending and carried out after the sweep
   * - an AXI4-Lite read and write in the same cycle
     - both are taken, and the read returns the value before the write
   * - an EVENTS read in the cycle an event is raised
     - the read returns the bit as it was, and the new event stays set
   * - a beat offered against a clear ready bit
     - taken in turn, discarded, sticky protocol event set
