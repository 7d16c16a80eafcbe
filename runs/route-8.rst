Run route-8: the GDS with the router's patches
==============================================

RTL of ``a49a799``, flow of ``545793c``.
Route-7's GDS failed drc and lvs, and this run finds the cause, fixes the ECO Vt stage and judges the new GDS.

Cause
-----

Route-7's lvs and drc both printed::

    fail gds/wires: 28 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 3.663 um, ...
    fail rule/V1.M2.EN.2: 39153 of 'enclosure of V1 by M2 on one side : 5nm' at (140.16, 134.85) in gmm_top, ...

The marker at (140.16, 134.85) is a stacked VIA12 and VIA23 of net ``_061639_`` with no M2 wire.
Its only M2 is the two via pads, 28 by 18 nm, so the cut has no end-cap.
The detailed router puts a short M2 patch on such a stack, and the routed database of ``5_4_eco_route`` holds 193,995 of them (``RECT`` entries in its DEF).
The database of ``5_5_eco_vt`` held none.
That stage extracts parasitics to find its hold misses and then wrote the same database, and extraction drops the patches from the wires that it reads (``finish.tcl`` already writes its database and DEF before extraction for this reason).
The GDS streamed from that DEF also triggered the DEF reader's warning ``Joining path (or parts of it) because of short-edged begin or end segments`` on M2, first at 47.025, 3.663 um, next to the first missing wire at 46.734, 3.663 um.
Route-5 had no ``5_5_eco_vt`` stage, which is why its GDS passed.

Fix
---

``flow/eco_vt.tcl`` still times the extracted database, and then applies its swaps to a fresh copy of the routed database (``odb::read_db`` into a second database) and writes that one.

Run
---

The clone of route-7 (``/var/cache`` folder, built from an empty build folder at ``dbd14df``) was brought forward to ``545793c`` and ``make final views THREADS=12`` was run in it.
The stamps found only ``5_5_eco_vt`` and later stages changed, so earlier stages are route-7's, which repeat route-6's exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - ``5_5_eco_vt``
     - 533 s
     - ``clock_delay_13`` to ``BUFx8_ASAP7_75t_SL`` at the same SRAM (-0.9 ps before it), as in route-7
   * - ``6_final``
     - 402 s
     - setup +20.9 ps at SS, hold +11.9 ps at SS and +3.1 ps at FF, as in route-7; 193,995 patches in the DEF
   * - ``6_final_gds``
     - 33 s
     - no warning about joined paths

Decks
-----

``signoff run signoff/gmm.toml --only drc,lvs -j 6`` on the new GDS:

.. list-table::
   :header-rows: 1

   * - check
     - route-7
     - route-8
   * - lvs
     - fail, 28 wires, vias or pins missing from the GDS
     - every item passed but the pending row, which no longer had anything under it (401 s)
   * - drc
     - fail, the same 28, and 42,780 markers in M2.S.2, M2.S.6, M3.S.6, V1.M2.EN.2 and V1.S.3
     - every item passed but the pending row (1,883 s); 71,184 markers in 16 rules that stock blocks break too, which the check does not judge

The deck ran on 154 of the 770 windows, as in route-7.
Both rows were taken out of ``signoff/pending``.
