Integration notes
=================

Hualalai-GMM is delivered as one hard macro, ``gmm_top``, with its GDS, abstract LEF, Liberty views for the slow and fast corners, the signed-off netlist, SPEF and the SDC of each mode.
These notes list what the chip must provide around it.
The ports and registers are specified in ``interface.rst``.

Outline and pins
----------------

The macro is an L: its bounding box with the north-east quarter left free for the front end's memory block.
The abstract LEF gives the bounding box, and the notch carries routing obstructions on every layer and no pin, so the chip may route through it only above the macro's top supply layer.

- ``m_axi_`` pins and the clocks and resets are on the south edge, the clocks and resets near its middle.
- ``sen_``, ``score_``, ``s_axil_`` and ``scan_`` pins are on the west edge.
- ``feat_`` pins are on the two inner edges of the notch, facing the front end.
- Signal pins use M4 and M5, and signals inside the macro use M1 to M7.  VDD and VSS are pins on M9 over the whole L.

Clocks
------

``clk`` runs at 1.000 GHz and is the DRAM controller's clock, so the read master's port crosses no domain.
``lite_clk`` runs at 500 MHz, is divided from ``clk`` by the chip's clock controller and must rise with every second rising edge of ``clk``.
The macro times the two clocks together, so their insertion delays up to the macro's pins must be balanced by the chip's tree within the hold margin of the Liberty views.
In scan shift both clocks run at 100 MHz in phase.

Resets
------

``rst_n`` and ``lite_rst_n`` may be asserted at any time and are released through synchronisers inside the macro.
The stream partners on ``feat_``, ``sen_`` and ``score_`` must share ``rst_n``, and the AXI4-Lite master must share ``lite_rst_n``.

The DRAM controller does not reset with the macro.
It must return every read that it accepted within 2,048 ``clk`` cycles of the release of ``rst_n``, because the macro drops every R beat during that window.
Beats that come later carry an older reset generation on RID and are dropped too, unless both resets were asserted together.

DRAM port
---------

The read master issues only reads, with the following fixed fields, which are not ports and must be tied at the interconnect.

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

The controller may return bursts of different ARID values in any order, and those of one ARID in order.
At eight lanes and eight selected Gaussians per senone the port needs 0.65 R beats a cycle.

Software
--------

Software writes the three DRAM tables in the layouts of the specification, writes HDR_BASE, GAU_BASE, CB_BASE and SCORE_SHIFT, and then writes START.
The core copies the settings when it takes START, so a table base cannot be changed under a running core.
A new codebook or table base needs a core reset and a new START.

Power
-----

The macro's own static drop limit is the whole 3% of the supply, since it has no partitions.
The chip grid must feed the M9 pins so that the drop outside the macro is budgeted separately.
The SRAM powers used for the drop analysis are 5 mW for each 256x128 and 6 mW for each 2048x39 macro.

Test
----

Scan has at most 12 chains from ``scan_in[i]`` to ``scan_out[i]``.
``scan_mode`` must be held at 1 and ``scan_en`` driven for shift and capture, and both held at 0 in functional operation.
The clock-gate test enables are tied to ``scan_en``.
