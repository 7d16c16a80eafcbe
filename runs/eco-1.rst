Trial eco-1: the ECO route on kept wires
========================================

RTL of ``a49a799``, flow of ``0e26f20``, on route-9's ``5_2_route.odb``.
Since route-3 the ECO stage routes the whole design again from its guides, because routing only the changed nets against the kept wires reached 3.9 million violations in its first iteration.
This trial finds the cause and routes the changed nets alone.

Cause
-----

``5_3_eco`` extracts parasitics from the routed database in its own session and writes that database after repair.
Extraction rewrites every wire that it reads: it joins each net's segments into paths and drops the router's patches.
``make eco_patch_probe`` (``flow/eco_patch_probe.tcl``) writes the routed database's DEF, extracts in a second session and writes the DEF again, and runs the router's own checker (``drt::check_drc``) on both in a window of 24 by 25 um at (136, 112) um, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - figure
     - ``5_2_route.odb``
     - the same after ``extract_parasitics``
   * - ``RECT`` patches in the DEF
     - 192,411
     - 653
   * - DEF size
     - 129 MB
     - 64 MB
   * - checker markers in the window
     - 40
     - 54,173

A bare ``drt::check_drc`` also reports false markers at its tiles' edges, which sign-off's routing check leaves out, and the 40 markers of the routed database were not read further.
After extraction the window holds 10,000 shorts, 10,000 min-area and 10,000 rect-only markers (the report stops each type at 10,000), 9,668 spacing and 14,505 end-of-line and corner markers.
Net ``_061639_`` shows the rewrite: the router's 20 segments, vias and three patches became one path of vias and turns with no patch.
So every wire that the ECO stage kept was already damaged, and route-3's router had to repair the whole die around its 1,236 changed nets.
The same loss broke route-7's GDS at ``5_5_eco_vt`` (``route-8.rst``).

Fix tried
---------

Extraction moves to a session of its own (``5_2_extract``), which writes only the SPEF.
``5_3_eco`` reads the routed database and that SPEF, repairs, destroys the wires of the nets it changed and writes the database with every other wire as the router left it.
``5_4_eco_route`` then runs ``detailed_route`` without destroying any wire.
The change is in a clone only, not in the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - route-9 (full route again)
     - eco-1 (changed nets on kept wires)
   * - ECO repair
     - 69 slew buffers, 2,445 hold buffers, 2,699 cells and 5,466 nets changed
     - the same
   * - violations after iterations 0 to 3
     - 32,342, 5,323, 3,994, 114
     - 5,499, 221, 114, 0
   * - violations at the end
     - 0 after 8 iterations
     - 0 after 4 iterations
   * - ``5_4_eco_route`` time and peak memory
     - 2,466 s, 39.0 GB
     - 1,410 s, 38.9 GB

Both runs then made the same SLVT swap at ``5_5_eco_vt`` (``clock_delay_13`` at the same SRAM, -0.9 ps before it in route-9 and -1.0 ps in eco-1), and the finish stage read:

.. list-table::
   :header-rows: 1

   * - finish report
     - route-9
     - eco-1
   * - setup at SS
     - +20.9 ps
     - +20.6 ps
   * - hold at SS and FF
     - +11.9 ps, +3.1 ps
     - +11.5 ps, +3.6 ps
   * - clock pin slew at SS
     - up to 59.1 ps
     - up to 61.9 ps
   * - cells
     - 109,421, 460 SLVT
     - 109,421, 460 SLVT

So the changed nets route alone in four iterations and 23 minutes on the router's own wires, and timing after the route moves by less than 1 ps, where the full route after the ECO moved setup by up to 8 ps in route-3 and 15 ps in route-5, and hold at FF by up to 6 ps.
A metal-only ECO on the routed database becomes possible with this stage order.

Not done
--------

- The change is not in the flow: eco-1 reached ``6_final`` only, and its GDS, views and sign-off run were not made.
- The ECO margins (20 ps setup, 6 ps hold, 25% slew) were set for a full route after the ECO and were not revisited.
- The clock pin slew figure above is the finish report's at SS; sign-off's clock check, which judges it at TT, was not run on eco-1.
