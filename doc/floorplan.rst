Floorplan and power grid
========================

The block is an L: a bounding box ``W`` by ``H`` whose north-east quarter is left to the front end's memory.
The die is the bounding box, and the notch carries a hard placement blockage and routing obstructions on M1 to M9.
A trial with an L-shaped die built the rows and a clipped grid, but global placement still spread 30 cells into the notch, so we keep the rectangular die.
``flow/floorplan.tcl`` builds it, ``flow/pdn.tcl`` adds the grid, and ``scripts/check_floorplan.tcl`` holds the placed database to the targets below.

Outline
-------

The L is three quarters of its bounding box.
Its area comes from the synthesized cell and macro area at the starting utilization, and the aspect stays at the first estimate's 300 / 186, which fits the score caches in the west leg and the buffer row with the lanes in the south leg:

.. math::

   A_L = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   W = \sqrt{\frac{A_L}{0.75 \cdot 1.6129}}, \qquad
   H = 1.6129\,W

``W`` is rounded up to 0.108 um (two sites) and ``H`` to 0.54 um (two rows), so the notch corner ``(W/2, H/2)`` lies on the site and row grid.
Until RTL freeze ``FP_WIDTH`` and ``FP_HEIGHT`` in ``flow/flow.mk`` stayed empty and the floorplan derived the outline from ``build/gmm/1_synth.v``.
Both are now set there to the outline of the frozen netlist, the last row below.

.. list-table:: Outline
   :header-rows: 1

   * - case
     - cells (um2)
     - macros (um2)
     - ``W`` x ``H`` (um)
   * - first estimate
     - 6,500
     - 15,201
     - 186 x 300
   * - synthesized RTL (98,556 cells), as in ``build/gmm/reports/2_1_floorplan.rpt``
     - 13,182
     - 15,201
     - 212.436 x 342.900
   * - synthesized RTL of commit ``c2ce9af`` (98,657 cells)
     - 13,186
     - 15,201
     - 212.436 x 342.900 (bounding box 72,844 um2)
   * - frozen RTL, commit ``0b96e7e`` (99,240 cells)
     - 13,238
     - 15,201
     - 212.652 x 343.440 (bounding box 73,033 um2)

Macros
------

Every macro is found by its master and a pattern on its instance path (``macro_groups`` in the floorplan script), so the RTL may rename its hierarchy.
The four parameter buffers are sorted by path, and the first two form pair 0.

- The south leg holds, from the south edge up, a 12 um strip for the AXI R logic, then one row of three facing pairs, then the lanes and the register file under the notch.
  The header buffer and codebook pair stands flush west, parameter pair 1 flush east, and pair 0 in between with its channel on ``W/2``.
- In each pair the west member is at R180 (pins east) and the east member at MX (pins west), so ``wd_in`` is low towards the R strip and ``rd_out`` high towards the lanes.
- The score caches stand upright and flush with the core's north edge in the west leg, the west one at MY and the east one at R0, both facing a 14 um channel for the lookup logic.
  A 12 um column west of them takes the port logic and the register block.
- No macro is turned by 90 degrees, and every macro has a 2 um keep-out in which no row remains.

.. list-table:: Margins
   :header-rows: 1

   * - figure
     - value
     - reason
   * - core margin
     - 1.08 um (4 rows)
     - edge pins clear of the straps, also along the notch's inner edges
   * - R strip
     - 12 um
     - AR and R logic under the buffer row
   * - pair channel
     - 14 um
     - hold buffers and pin access, see below
   * - cache channel
     - 14 um
     - lookup logic and hold buffers
   * - gap between pairs
     - ``(W - 2.16 - 6 x 16.72 - 3 x 14) / 2``
     - at least 8 um, or the floorplan stops

Each fakeram input needs about five hold buffers beside its pin.
A pair channel faces 2 x 138 inputs, which is 1,380 BUFx2 cells or 101 um2 against 840 um2 of rows (12%).
Global placement keeps the channels at most half full through partial blockages.
The detailed placer treats a partial blockage as a full one, so the placement step removes them before legalizing.

Pins
----

Pins are spread evenly along their segment in bus order, on the tracks of their layer, 0.2 um deep.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - layer
     - ports
     - segment
   * - south
     - M5
     - ``m_axi_ar*`` (54)
     - under the header buffer and codebook
   * - south
     - M5
     - ``m_axi_r*`` (265)
     - under the parameter buffers, less 8 um at the middle
   * - south
     - M5
     - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``
     - the middle 8 um
   * - west
     - M4
     - ``s_axil_*``, ``sen_*``, ``score_*``, ``scan_*`` (242)
     - from 4 um above the buffer row to the north edge
   * - notch, south inner edge
     - M5
     - ``feat_*`` (73)
     - over the register file

Power grid
----------

.. list-table:: Grid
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
     - straps, and the SRAMs' M4 rails join them
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 21.6
     - lighter straps, vias at a 0.078 um cut pitch
   * - M8
     - 1.6
     - 21.6
     - supply only
   * - M9
     - 1.6
     - 21.6
     - supply only, the block's VDD and VSS pins, vias to M8 at a 0.114 um cut pitch

The notch's obstructions stop every layer at its edges, so no strap or pin lies over it.
The cut pitches keep pdngen's via arrays inside the kit's V6 and V8 spacing rules.
Sign-off's static drop on this grid, with ideal supplies on the M9 pins and the workload power, was 1.35% on VDD and 1.33% on VSS against the 3% limit in the release run of ``v1.0`` (run route-9), and 1.36% and 1.43% in the sign-off runs of route-11 and of the release run of 1.1 (route-12), estimates since the SRAM power is the limits file's.
