Placement with free scan pins
=============================

The first placement of the full design read the functional SDC with ``scan_en`` and ``scan_mode`` left free, so that repair would also see the shift paths.
Timing-driven global placement took 35 minutes, diverged twice, and reported a worst slack of -2.14 ns.
The first repair round after it showed where the slack went::

       0* | ... |  -2183.433 |  -171844.4 | -23104142.0 |  20138 | u_score_engine.u_param_buf.g_pair\[1\].u_landing.entry\[214\]$_DFF_P_/SE

Every one of the 20,138 failing endpoints was a scan-enable pin.
With ``scan_en`` free, it is an input with a 350 ps budget that fans out to 18,000 SE pins, timed at the 1 ns core period.
That path is never used at speed, because ``scan_en`` is static in functional operation and is timed at 10 ns in shift mode.
It also drew the placer's net weights towards the scan-enable tree.

We stopped the run.
Global placement and setup repair now hold both scan pins low by case analysis, as sign-off does in the func mode, while electrical repair leaves them free so that the scan-enable tree is still buffered (held low, its slew reached 86 ns).
The shift paths are timed in the shift mode, and their hold repair belongs to the clock-tree stage.

Two more faults showed in the runs that followed.
The detailed placer took the 50% blockages that keep the SRAM channels half empty for a full blockage and failed to legalize (DPL-0036 after 20 minutes), so ``place.tcl`` removes them before legalization.
The project's placement check then found 2,364 supply pins of tie, port and repair buffers on no net, and both placement stages now end with ``global_connect``.

.. list-table::
   :header-rows: 1

   * - run
     - scan pins
     - global placement
     - WNS after repair
     - TNS
     - violating endpoints
   * - place-1
     - free
     - 35 min, diverged
     - -2,183 ps (repair stopped)
     - -23,104 ns
     - 20,138
   * - place-2
     - held low
     - 42 min
     - 0 ps (placement RC), -38.8 ps (global-route RC)
     - 0, -3.0 ns
     - 0 with placement RC

Place-2 reached 0.550 utilization of the L with cells and macros, a median local density of 0.53 in 10 um bins, a maximum of 0.65 and no bin over it.
A trial global route on M2 to M7 had no overflow, with M3 the busiest layer at 37% of its tracks.
Clocks were ideal in both runs, so hold was not timed.
