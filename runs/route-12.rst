Run route-12: release 1.1 in one make signoff from an empty build folder
========================================================================

RTL of ``a49a799``, flow and scripts of ``9faef42``, which is tagged ``v1.1``.
The run went in a clean clone with no build folder, in one command::

    make signoff THREADS=12 SIGNOFF_FLAGS="--release -j 14"

It started at 00:06 and ended at about 03:50.
Beside it ran the ECO trial eco-2 on three threads up to its ECO stage (``eco-2.rst``), the window count of the DRC draws, ``make check_cases``, and four DRC draws during its sign-off run (below).
None of them ran during either detailed route.

The flow is route-11's, with ``5_5_eco_vt`` and the report steps already in it, so this run repeats route-11 in one command.
It gave the same results: ``5_3_extract.spef``, ``6_final.spef`` and ``6_final.v`` equal route-11's except for the date line of each SPEF, the ECO changed the same 620 cells and 1,384 nets, and KLayout's ``LayoutDiff`` found the two ``6_final.gds`` files identical.
The figures of ``runs/route-11.rst`` (hold buffers by class, the ECO, the final netlist and the worst paths) are therefore also 1.1's, and they are not repeated here.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route-11
     - route-12
   * - ``1_synth``
     - 132 s
     - 155 s
   * - ``3_1_gplace``
     - 1,172 s
     - 1,168 s
   * - ``4_1_cts``, ``4_2_hold``
     - 658 s, 161 s
     - 659 s, 155 s
   * - ``5_1_grt``
     - 675 s
     - 693 s
   * - ``5_2_route``
     - 2,723 s, 38.9 GB
     - 2,911 s, 39.2 GB
   * - ``5_3_extract``, ``5_3_eco``
     - 65 s, 323 s
     - 57 s, 347 s
   * - ``5_4_eco_route``
     - 1,604 s, 39.7 GB
     - 1,632 s, 40.0 GB
   * - ``5_5_eco_vt``
     - 244 s (second command)
     - 316 s
   * - ``6_final`` and GDS
     - 247 s and 17 s
     - 210 s and 16 s
   * - layout, GDS and views in all
     - two commands
     - 8,918 s

Sign-off
--------

The sign-off run took 3,385 s with ``-j 14`` (the routing check the longest) and ended::

    PASS  drc          3 of 3 items passed, 1657 s
            note: the deck ran on 154 of the die's 770 windows; --seed draws others
            note: 72663 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  slack        42 of 42 items passed, 1917 s
    PASS  ir           2 of 2 items passed, 2027 s
    PASS  routing      6 of 6 items passed, 3385 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=15812 wire_length_um=9.4246e+05 power_mw=86.413 period_ns=1 setup_slack_ns=0.020216 hold_slack_ns=0.002221 ...
    SIGNOFF PASS gmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``, written by route-11, and all 19 lay within its bound.
The same four mutants survive as in route-10 and route-11.

The project's own steps then passed, ``10 passed, 0 failed``, and the whole command took 3 hours 39 minutes (``/usr/bin/time``: 3:39:22 elapsed, 40.0 GB largest resident set):

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - layout, GDS and hand-off views
     - passed
     - 8,918 s
   * - abstract LEF check
     - ``check_lef: all checks passed``, 658 pin shapes against 905 obstructions
     - 1 s
   * - abstract in a parent
     - ``parent_test: PASS``, both supplies on all 10 pins each, 9 signal nets routed
     - 40 s
   * - whole sign-off run
     - ``SIGNOFF PASS gmm: 29 passed``
     - 3,403 s
   * - scan shift on the final netlist
     - ``SCAN SHIFT PASS``, 12 chains of 1,565 or 1,566 flops
     - 359 s
   * - four-state run
     - ``FOURSTATE PASS``, 3,020 cycles
     - 17 s
   * - floorplan, wiring and SLVT checks
     - all passed, 551 of 104,808 standard cells SLVT (0.53%), highest signal layer M7
     - 72 s
   * - bench figures
     - hits in 5 cycles, 40,000 lane cycles per Gaussian x1000
     - 1 s
   * - hold buffers by class
     - 1,297, 1 and 301 buffers, classed as in route-11
     - 9 s
   * - worst paths
     - reports equal to route-11's byte for byte
     - 342 s

Further DRC draws
-----------------

``signoff run signoff/gmm.toml --only drc --seed N -j 2 --out build/signoff/drc-N`` ran on this run's GDS for eight more seeds, 112 to 115 beside its sign-off run and 116 to 119 beside a CI check afterwards:

.. list-table::
   :header-rows: 1

   * - seed
     - result
     - markers in the rules that stock blocks break, not judged
     - time at ``-j 2``
   * - 112
     - PASS, 3 of 3 items
     - 71,286
     - 3,549 s
   * - 113
     - PASS
     - 71,369
     - 3,563 s
   * - 114
     - PASS
     - 69,073
     - 3,547 s
   * - 115
     - PASS
     - 68,390
     - 3,638 s
   * - 116
     - PASS
     - 71,273
     - 2,711 s
   * - 117
     - PASS
     - 68,626
     - 2,686 s
   * - 118
     - PASS
     - 70,197
     - 2,639 s
   * - 119
     - PASS
     - 73,226
     - 2,571 s

Since the GDS is route-11's, the draws of seeds 101 to 111 on route-11's GDS count for 1.1 as well, twenty draws in all, every one passing.

``scripts/drc_coverage.py`` places every window file of the twenty draws on the die's grid of 22 by 35 windows and counts the windows that hold cells or wires::

    $PYTHON_EXE scripts/drc_coverage.py run-12/build/gmm/6_final.gds run-12/build/signoff/gmm \
        run-11/build/signoff/drc-1?? run-12/build/signoff/drc-11[2-9]

.. list-table::
   :header-rows: 1

   * - draw
     - windows not drawn before
     - occupied windows covered so far
   * - default (sign-off run)
     - 151
     - 151
   * - 101, 102, 103, 104
     - 83, 59, 36, 18
     - 347
   * - 105, 106, 107, 108
     - 11, 8, 13, 7
     - 386
   * - 109, 110, 111
     - 4, 5, 5
     - 400
   * - 112, 113, 114, 115
     - 4, 6, 6, 2
     - 418
   * - 116, 117, 118, 119
     - 6, 4, 6, 4
     - 438

::

    die 212.652 x 343.440 um, 22 x 35 = 770 windows, 583 with cells or wires
    covered 438 of 583 occupied windows (75.1%), and 0 empty windows
    drc_coverage: FAIL coverage 75.1% is under 90%

The twenty draws cover 438 of the 583 occupied windows, 75.1% against the aim of 90% (525).
Each draw favours dense windows, so the first four added 196 windows and the last four 20, and the windows still unchecked are the sparse ones beside the SRAMs and along the notch.
At the last draws' rate of about five new windows a draw, 90% would take about eighteen more draws, four to five hours at four draws at a time, and they were not run.
Two files were not counted, since their few shapes lie on the notch's west edge and fit several windows alike (seed 111 ``window153``, seed 115 ``window152``), and 33 files held nothing but one stray filler cell, a few microns from any other shape; the script counts those as empty windows.
Every draw passed, so no marker was found in a rule that sign-off judges.

Not done
--------

- The ECO still times the nets that it changes without wires (EST-0027) in this release; ``eco-2.rst`` tries the fix.
- Both timing margins stay below route-10's (setup +20.2 against +20.9 ps, FF hold +2.2 against +3.1 ps), for the reasons in ``route-11.rst``.
