Integration notes
=================

Hualalai-GMM is one flat hard macro, ``gmm_top``, in ASAP7, built for 1.000 GHz at the SS corner (0.63 V, 100 C).
These notes give what the parent chip reads from it and what the chip must provide around it.
The ports, registers and the outcome of colliding requests are in ``interface.rst``.

Every figure below names the run it comes from.
The views, the pin map and the figures of the sign-off checks (static drop, clocks, power) are those of release 1.2 (tag ``v1.2``, commit ``79a2de4``), which run route-14 (``runs/route-14.rst``) built from an empty build folder and signed off in one ``make signoff`` with ``--release``.
Release 1.2 holds a read over a core reset (Resets, below), which releases 1.0 and 1.1 withdraw, and its views replace theirs.

Deliverables
------------

None of the views are in the repository.
``make final`` writes the GDS, and ``make views`` builds the rest from the final database (``6_final.odb`` and its extracted ``6_final.spef``) into ``build/gmm/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - the parent reads it for
   * - ``build/gmm/6_final.gds``
     - layout with filler cells in every empty site, no metal fill
     - the chip GDS, DRC and LVS
   * - ``gmm_top.lef``
     - abstract, pins as placed, notch left free
     - floorplan, placement and routing
   * - ``gmm_top_slow.lib``, ``gmm_top_typical.lib``, ``gmm_top_fast.lib``
     - timing models at SS, TT and FF
     - synthesis, clock tree, timing repair and sign-off timing
   * - ``gmm_top.v``
     - final netlist (``6_final.v``)
     - LVS, gate simulation and a flat timing run
   * - ``gmm_top.spef``
     - extracted parasitics of the final layout
     - a flat timing run with the netlist
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode, written by the timer
     - timing the block on its own with its netlist and SPEF

Each Liberty view is written in a session of its own with one corner loaded, from the final database with its extracted parasitics, because with several corners loaded the fast model takes the slow corner's clock-to-output.
The models are of the func mode.
They are written from a copy of ``constraints/func.sdc`` without the port driving cells, which the tool would otherwise count into every arc, and with ``scan_en`` and ``scan_mode`` held at 0, so those two pins carry no arc.
A model holds:

- setup and hold arcs at every timed input, against ``clk`` or ``lite_clk``, ending at the port registers
- clock-to-output arcs from ``clk`` or ``lite_clk`` at every timed output
- the minimum and maximum clock tree path of each clock pin, and the insertion delay is part of every other arc too

The slow model of run route-14 has 429 setup, 427 hold and 159 clock-to-output arcs, 851 of them against ``clk`` and 164 against ``lite_clk``.
The SRAM views are typical only and carry a 10% derate in the SDC, so any arc whose path passes through an SRAM is an estimate at every corner.

The kit's extraction rules have one corner, so one SPEF serves SS, TT and FF.
In run route-14 the wire capacitance read 157.7 pF at all three corners.

The timer writes each mode's SDC (``flow/views.tcl`` with ``VIEW=sdc``) after reading the project's constraints on the final clock tree at the slow corner.
Every value is resolved in the written file, including the port budgets, which stand as numbers against the register clock pin nearest the mean arrival (``-reference_pin``), so the file needs no script of ours and reads in any standard STA tool together with the netlist and SPEF.
The reference pins lie inside the block, so this file serves timing of the block itself and not the Liberty views.
Its values are in ps and fF, the units of the ASAP7 libraries, and it sets no units of its own.
The views of run route-14 were written so.

Outline, notch and keep-outs
----------------------------

The block is an L, a bounding box whose northeast quarter is left to the front end's memory block.
The die is the bounding box, so the abstract gives ``SIZE`` as the full box.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box ``W`` x ``H``
     - 212.652 x 343.440 um (73,033 um2)
   * - notch, the northeast quarter
     - 106.326 x 171.720 um, from (106.326, 171.720) to (212.652, 343.440)
   * - L
     - 54,775 um2
   * - core margin from the outer edges
     - 1.08 um (4 rows)
   * - rows short of the notch's inner edges, from commit ``4f488d3`` on
     - 3 um rounded up to whole sites and rows, 3.024 um in x and 3.24 um in y
   * - keep-out around each SRAM
     - 2 um, no rows

In the block's database a hard placement blockage covers the notch and the row keep-out along its inner edges, and routing obstructions on M1 to M9 cover the notch from its inner edges.
The abstract leaves the notch free for the parent's cells and wires, with no pin and no obstruction in it.
Over the L the abstract obstructs every layer from M1 to M9 except around the block's own pins, so the parent routes no signal over the block and reaches the signal pins from outside the L.

Routing over the block
----------------------

``flow/views.tcl`` writes the abstract with every occupied layer obstructed over the whole die, cuts the obstructions back to the L, and then clears each pin shape of the obstructions on its own layer.
The clearance is the spacing that the kit's rules ask between the pin and a wide shape over the pin's length, because the kit measures obstructions at their drawn width (``USEMINSPACING OBS OFF``).
With the minimum spacing alone (24 nm on M4 and M5) the detailed router found no access point to the block's M5 pins.
The copy written before the pins are cleared, ``gmm_top_uncut.lef``, is the abstract as the flow wrote it up to release ``v1.0``, and it covers every pin.

.. list-table:: Abstract obstructions by layer
   :header-rows: 1

   * - layer
     - over the L
     - over the notch
   * - M1 to M3, M6, M7
     - obstructed
     - free
   * - M4, M5
     - obstructed, except a window around each signal pin of the pin plus 0.072 um on every side
     - free
   * - M8
     - obstructed (the block's own supply mesh)
     - free
   * - M9
     - obstructed, except a lane 6.8 um wide over each pair of VSS and VDD pin shapes (the shapes plus 1.0 um on every side)
     - free
   * - Pad
     - free
     - free

The implant layers are obstructed over the L as well.
The M9 lanes of the west leg end 0.071 um short of the south and north edges, and the five lanes east of ``W``/2 end 0.071 um short of the south edge and open into the notch, so a parent's M9 strap cannot run along a lane from outside the block except from the notch.
``scripts/check_lef.py`` checks the abstract against these rules in the sign-off run, and fails on any pin shape within its layer's spacing of an obstruction, any signal pin without a clear shape on the outline of the L, and any supply pin covered on M9.

The parent feeds the M9 pins from above, with straps on Pad and V9 arrays onto the pins.
pdngen keeps a parent's M8 and M9 straps off a macro's pins and obstructions on the same layer, so none of them cross the L.
``make parent_test`` places the block in a parent 21.6 um larger on every side, with M8, M9 and Pad straps 1.6 um wide at the block's pitch of 21.6 um.
On the abstract of run route-14's final database the test found both nets connected to all ten pins of each, no grid shape within spacing of the block's obstructions, and nine parent nets routed to pins on the west, south and notch edges with no router violation.
On ``gmm_top_uncut.lef`` the M9 shapes of the V9 vias on the pins overlapped the M9 obstructions in 240 places.

Pins
----

Signal pins are 0.2 um deep on the outline, on the routing tracks of their layer, spread evenly along their segment in bus order.
The ``feat_`` pins are on the notch's south inner edge (y = ``H``/2) and none are on its west inner edge.
The tables below are generated by ``scripts/pin_table.py`` from the abstract LEF of ``make views`` (here run route-14's), and centres run along the edge in um.
The pins come from the floorplan script, so they are the same in every run.

.. list-table:: Signal pins
   :header-rows: 1

   * - bus
     - direction
     - width
     - edge
     - layer
     - pin centres (um)
   * - ``m_axi_araddr``
     - output
     - 40
     - south
     - M5
     - x 1.500 to 35.772
   * - ``m_axi_arid``
     - output
     - 4
     - south
     - M5
     - x 36.684 to 39.276
   * - ``m_axi_arlen``
     - output
     - 8
     - south
     - M5
     - x 40.188 to 46.332
   * - ``m_axi_arready``
     - input
     - 1
     - south
     - M5
     - x 47.196
   * - ``m_axi_arvalid``
     - output
     - 1
     - south
     - M5
     - x 48.060
   * - ``m_axi_rdata``
     - input
     - 256
     - south
     - M5
     - x 82.812 to 207.228
   * - ``clk``
     - input
     - 1
     - south
     - M5
     - x 103.308
   * - ``lite_clk``
     - input
     - 1
     - south
     - M5
     - x 105.324
   * - ``rst_n``
     - input
     - 1
     - south
     - M5
     - x 107.340
   * - ``lite_rst_n``
     - input
     - 1
     - south
     - M5
     - x 109.308
   * - ``m_axi_rid``
     - input
     - 4
     - south
     - M5
     - x 207.708 to 209.052
   * - ``m_axi_rlast``
     - input
     - 1
     - south
     - M5
     - x 209.532
   * - ``m_axi_rready``
     - output
     - 1
     - south
     - M5
     - x 209.964
   * - ``m_axi_rresp``
     - input
     - 2
     - south
     - M5
     - x 210.444 to 210.876
   * - ``m_axi_rvalid``
     - input
     - 1
     - south
     - M5
     - x 211.356
   * - ``s_axil_araddr``
     - input
     - 12
     - west
     - M4
     - y 101.580 to 112.524
   * - ``s_axil_arready``
     - output
     - 1
     - west
     - M4
     - y 113.532
   * - ``s_axil_arvalid``
     - input
     - 1
     - west
     - M4
     - y 114.540
   * - ``s_axil_awaddr``
     - input
     - 12
     - west
     - M4
     - y 115.548 to 126.492
   * - ``s_axil_awready``
     - output
     - 1
     - west
     - M4
     - y 127.500
   * - ``s_axil_awvalid``
     - input
     - 1
     - west
     - M4
     - y 128.508
   * - ``s_axil_bready``
     - input
     - 1
     - west
     - M4
     - y 129.516
   * - ``s_axil_bresp``
     - output
     - 2
     - west
     - M4
     - y 130.476 to 131.484
   * - ``s_axil_bvalid``
     - output
     - 1
     - west
     - M4
     - y 132.492
   * - ``s_axil_rdata``
     - output
     - 32
     - west
     - M4
     - y 133.500 to 164.412
   * - ``s_axil_rready``
     - input
     - 1
     - west
     - M4
     - y 165.372
   * - ``s_axil_rresp``
     - output
     - 2
     - west
     - M4
     - y 166.380 to 167.388
   * - ``s_axil_rvalid``
     - output
     - 1
     - west
     - M4
     - y 168.396
   * - ``s_axil_wdata``
     - input
     - 32
     - west
     - M4
     - y 169.356 to 200.268
   * - ``s_axil_wready``
     - output
     - 1
     - west
     - M4
     - y 201.276
   * - ``s_axil_wstrb``
     - input
     - 4
     - west
     - M4
     - y 202.284 to 205.260
   * - ``s_axil_wvalid``
     - input
     - 1
     - west
     - M4
     - y 206.268
   * - ``sen_stream_ready``
     - output
     - 4
     - west
     - M4
     - y 207.276 to 210.252
   * - ``sen_tdata``
     - input
     - 32
     - west
     - M4
     - y 211.260 to 242.172
   * - ``sen_tid``
     - input
     - 2
     - west
     - M4
     - y 243.180 to 244.140
   * - ``sen_tlast``
     - input
     - 1
     - west
     - M4
     - y 245.148
   * - ``sen_tready``
     - output
     - 1
     - west
     - M4
     - y 246.156
   * - ``sen_tvalid``
     - input
     - 1
     - west
     - M4
     - y 247.164
   * - ``score_tdata``
     - output
     - 64
     - west
     - M4
     - y 248.124 to 310.956
   * - ``score_tid``
     - output
     - 2
     - west
     - M4
     - y 311.964 to 312.924
   * - ``score_tlast``
     - output
     - 1
     - west
     - M4
     - y 313.932
   * - ``score_tready``
     - input
     - 1
     - west
     - M4
     - y 314.940
   * - ``score_tvalid``
     - output
     - 1
     - west
     - M4
     - y 315.948
   * - ``scan_en``
     - input
     - 1
     - west
     - M4
     - y 316.956
   * - ``scan_in``
     - input
     - 12
     - west
     - M4
     - y 317.916 to 328.908
   * - ``scan_mode``
     - input
     - 1
     - west
     - M4
     - y 329.916
   * - ``scan_out``
     - output
     - 12
     - west
     - M4
     - y 330.876 to 341.868
   * - ``feat_stream_ready``
     - output
     - 4
     - notch
     - M5
     - x 108.108 to 112.380
   * - ``feat_tdata``
     - input
     - 64
     - notch
     - M5
     - x 113.820 to 203.724
   * - ``feat_tid``
     - input
     - 2
     - notch
     - M5
     - x 205.164 to 206.556
   * - ``feat_tlast``
     - input
     - 1
     - notch
     - M5
     - x 207.996
   * - ``feat_tready``
     - output
     - 1
     - notch
     - M5
     - x 209.436
   * - ``feat_tvalid``
     - input
     - 1
     - notch
     - M5
     - x 210.876

.. list-table:: Supply pins
   :header-rows: 1

   * - pin
     - use
     - layer
     - shapes
     - shape width (um)
     - extent (um)
   * - ``VDD``
     - power
     - M9
     - 10
     - 1.600
     - x 7.800 to 203.800, y 1.071 to 342.369
   * - ``VSS``
     - ground
     - M9
     - 10
     - 1.600
     - x 4.600 to 200.600, y 1.071 to 342.369

Power grid and static drop
--------------------------

The block's VDD and VSS pins are its own M9 straps, ten shapes for each net, 1.6 um wide at a pitch of 21.6 um, with each VDD strap 3.2 um east of a VSS strap.
Five of each run the height of the west leg, from y = 1.071 to 342.369 um, and five run across the south leg east of ``W``/2, ending at y = 170.720 um below the notch.
The block has no supply pin on any other layer, so the parent's grid must land on these shapes and feed all ten of each net.

.. list-table:: Grid inside the block (``flow/pdn.tcl``)
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - straps, joined by each SRAM's M4 rails
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 21.6
     - lighter straps
   * - M8
     - 1.6
     - 21.6
     - supply only
   * - M9
     - 1.6
     - 21.6
     - supply only, the block's pins

The requirement allows a static drop of 3% of the supply on each rail.
The block's share was measured with ideal supplies on its M9 pins, at the workload power of the power check below, so it is an estimate for the same reason.
The drop of the parent's grid up to the M9 pins adds to the block's share, so the parent has only what is left of 3% on each rail.

.. list-table:: Static drop, release run of route-14
   :header-rows: 1

   * - rail
     - limit
     - block's share
     - left for the parent
   * - VDD
     - 3%
     - 1.32% (9.24 mV)
     - 1.68%
   * - VSS
     - 3%
     - 1.24% (8.68 mV)
     - 1.76%

Both rails' worst point is at the clock buffer ``clkbuf_4_0__f_clk`` (51.5, 33.2 um).

Clocks
------

``clk`` runs at 1.000 GHz and is also the DRAM controller's clock, so the read master's port crosses no domain.
``lite_clk`` runs at 500 MHz and is divided from ``clk`` outside the block, in phase with it, rising with every second rising edge of ``clk``.
The block times the two clocks together from a common origin, and paths between them inside the block are ordinary timed paths.
In scan shift both clocks run at 100 MHz in phase.

The block's tree runs from each clock pin to its clock gates and ungated registers, and ``lite_clk`` was given buffers at its root until its mean arrival matched that of ``clk``.
The SRAM clock pins hang on the register tree, each through a buffer of its own from a tree net that arrives ahead of the mean, with delay buffers until it lies near its clock's mean register arrival.
Each SRAM clock pin has a delay chain of its own, and at the tree stage of run route-14 (``4_1_cts``, on estimated wires) the eight pins lay between 6.9 ps ahead of and 5.4 ps behind the mean.
The SRAMs' input hold is closed inside the block.

.. list-table:: Clock figures, run route-14, release run
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` mean arrival at the registers
     - 333.5 ps
     - 260.1 ps
     - 218.7 ps
   * - ``lite_clk`` mean arrival at the registers
     - 341.6 ps
     - 257.2 ps
     - 210.0 ps
   * - port registers, furthest from the mean (``clk``, ``lite_clk``)
     - 21.7 ps, 9.6 ps
     - 24.0 ps, 7.2 ps
     - 25.3 ps, 5.6 ps
   * - worst clock pin slew
     -
     - 36.9 ps
     -

The port register furthest from the ``lite_clk`` mean is ``u_regs.score_shift[2]`` at every corner, within the limit of 100 ps for that clock.
The sign-off's clock skew over the block's registers, which leaves the SRAM clock pins out, was 75.8 ps in the same run.

The parent's tree must drive both clock pins in phase.
The Liberty views carry the block's insertion delay in their arcs, so the parent times its own registers against those arcs and does not balance them to the block's registers by hand.
The skew between the ``clk`` and ``lite_clk`` pins is the parent's to hold, and the port paths of both clocks see it through the views, so it must stay inside what the parent's own timing with the Liberty views closes.
Paths between the two clocks inside the block do not appear in the views.
The block closed them with both pins rising together and a hold uncertainty of 10 ps between the clocks, so the skew between the two pins must also stay within that 10 ps.

Resets
------

``rst_n`` resets the core on ``clk`` and ``lite_rst_n`` the register block on ``lite_clk``.
At power-up both resets and the DRAM port's own AXI reset (the controller's interface reset) must be asserted together.
After that, either reset may be asserted alone at any time.
Each is released through a synchroniser inside the block, and ``interface.rst`` gives what each reset does.
A reset acts at the third rising edge of its clock after the pin falls, and each pin must stay low until after that edge.
The stream partners on ``feat_``, ``sen_`` and ``score_`` must share ``rst_n``, and the AXI4-Lite master must share ``lite_rst_n``.

After every release of ``rst_n`` the block sweeps both score caches invalid for 2,048 ``clk`` cycles, and during that sweep it takes and drops every R beat and issues no read.
The DRAM controller does not reset with ``rst_n`` alone.
A read that the block is offering when ``rst_n`` acts stays offered until it is taken, as AXI requires.
The controller must return every read that it accepted before the release, and accept and return a read held offered over the reset, within those 2,048 cycles of the release, so that the drain takes all their beats.
Beats that come later carry an older reset generation on ``m_axi_rid`` and are dropped too, as long as fewer than 16 core resets have acted since their read was issued.

Whenever the two resets overlap, in either order, the DRAM port's own AXI reset must be asserted with them, as at power-up.
``interface.rst`` gives the exact condition, which is also the one under which the reset generation restarts from 1.
The block cannot tell an overlap from power-up, so it withdraws a read that it is offering, and the reset of the port is what makes that withdrawal legal under AXI.
The reset of the port also ensures that no read from before the reset returns with the restarted generation, which the block would take as data.

Port budgets
------------

The block is timed to the budgets below, set in ``constraints/func.sdc`` and ``constraints/shift.sdc``.
Every budget counts from the mean clock arrival at the block's registers, not from the clock pin, and every minimum delay is 0.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries 4 fF.
The Liberty views hold the block's actual arcs, so the parent's timing with them is what decides, and the budgets give what the block assumed.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max (ps)
     - output delay, max (ps)
   * - DRAM read master
     - ``m_axi_*``
     - ``clk``
     - 400
     - 400
   * - feature stream
     - ``feat_*``
     - ``clk``
     - 350
     - 350
   * - senone ID stream
     - ``sen_*``
     - ``clk``
     - 550
     - 550
   * - score stream
     - ``score_*``
     - ``clk``
     - 550
     - 550
   * - register interface
     - ``s_axil_*``
     - ``lite_clk``
     - 1,000
     - 1,000
   * - scan, func mode
     - ``scan_in``, ``scan_out`` (``scan_en`` and ``scan_mode`` held at 0)
     - ``clk``
     - 500
     - 500
   * - scan, shift mode at 10 ns
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 2,000
     - 2,000

The setup uncertainty is 30 ps on ``clk`` and 60 ps on ``lite_clk`` and between the clocks, and the hold uncertainty 10 ps everywhere.
In shift mode every other interface keeps its budget at the 10 ns clock.
``rst_n`` and ``lite_rst_n`` have no clock and are bounded from the pin to the synchroniser to 1,000 ps and 2,000 ps, with no hold check.

DRAM port
---------

The read master issues only reads.
The AXI4 fields below are fixed and are not ports, so the interconnect ties them.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ARSIZE
     - ``3'b101`` (32 bytes)
   * - ARBURST
     - ``2'b01`` (INCR)
   * - ARCACHE
     - ``4'b0011``
   * - ARPROT
     - ``3'b000``
   * - ARLOCK, ARQOS
     - 0

Every read of one reset generation carries the same ARID, so the controller returns them in order.
At eight lanes and eight selected Gaussians per senone the port needs 0.65 R beats a cycle.

Scan
----

Scan has 12 chains, each from ``scan_in[i]`` to ``scan_out[i]``, and in run route-14 each held 1,565 or 1,566 flip-flops.
The parent connects the 26 scan ports to the chip's test controller.
We assume no stitching across blocks.

.. list-table::
   :header-rows: 1

   * - pin
     - functional operation
     - test
   * - ``scan_mode``
     - 0
     - held at 1, which bypasses the reset synchronisers
   * - ``scan_en``
     - 0
     - raised for shift and lowered for capture, also the test enable of every clock gate
   * - ``clk``, ``lite_clk``
     - 1.000 GHz and 500 MHz
     - 100 MHz, in phase
   * - ``rst_n``, ``lite_rst_n``
     - as needed
     - held steady while shifting (the shift simulation holds both high)

From commit ``4f488d3`` on, ``scan_en`` is timed from its port in shift mode, with setup and hold to every scan flip-flop and clock gate at the 100 MHz shift clock.
Capture is timed at the same 100 MHz in shift mode, and no at-speed capture mode is constrained.

The chains are stitched by location after global placement, and in the clock tree stage each chain is walked again in the order of the tree, keeping its flip-flops and its ends.
Each clock domain is walked in turn, the smaller first, so at most one chain passes between ``clk`` and ``lite_clk``, and a lockup latch (``DLLx1``) sits where it does.
The latch is open while the launching clock is low, so it holds the data over the other domain's edge.
The scan flip-flops (``SDFH``) have only a QN output, and each passes QN to the next SI, so every flip-flop inverts the data.
A chain's polarity is the parity of its flip-flops and of any inverters on it, which ``scripts/scan_shift.tcl`` reads from the final netlist for the shift simulation, and the test patterns must take it from the same netlist.

Power
-----

The power check of run route-14's release run simulated the workload bench (``test=workload``, 36.1 us) on the final netlist with its parasitics, in the func mode at the TT corner (the sign-off default, since ``[power]`` in ``signoff/gmm.toml`` names only the workload).

.. list-table:: Power, run route-14, release run, TT
   :header-rows: 1

   * - part
     - power (mW)
   * - SRAM macros, an estimate
     - 64.79
   * - clock network
     - 8.84
   * - sequential cells
     - 5.17
   * - combinational cells
     - 7.35
   * - total, an estimate
     - 86.15

The SRAM figure is only what the typical-only fakeram views and the per-macro figures of the limits file state (5 mW for each 256x128 and 6 mW for each 2048x39), so it and the total are estimates.
The activity comes from a simulation without cell delays, so glitch power is left out.
The figure covers the workload at TT only, and no figure was taken at SS or FF.

Software
--------

Software writes the three DRAM tables in the layouts of ``plan.rst``, writes HDR_BASE, GAU_BASE, CB_BASE and SCORE_SHIFT, and then writes START.
The core copies the settings when it takes START, so a table base cannot change under a running core.
A new codebook or table base needs a core reset and a new START.
