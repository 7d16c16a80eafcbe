First clock tree
================

The clock-tree stage (``flow/cts.tcl``) ran on a copy of an earlier placement of the full design, with both corners loaded, the clock wires estimated on M5 and the SRAM clock pins hung on the register tree after it was built.
Its tree report, taken before any repair, read::

    slow     setup worst   -222.2 ps  total   -35014.0 ps
    slow     hold  worst   -134.6 ps  total   -60304.1 ps
    fast     setup worst     93.1 ps  total        0.0 ps
    fast     hold  worst    -85.3 ps  total   -94152.3 ps
    clk      18579 registers, slow late arrival min 430.5 mean 485.0 max 541.6 ps, clock pin slew up to 161.1 ps
    clk        607 port registers, from the mean -9.9 to 56.7 ps, 103 beyond 30 ps

Setup repair then worked down to -112 ps, and every worst endpoint it printed was the enable of a clock gate in the tracker::

     110* |       1 |      97 |       12 |      0 |     5 |    +0.0% | -112.555 |   -68487.1 |   -21835.5 |    975 | u_sched.g_entry\[58\].u_control_cg.u_icg/ENA

A clock gate sits about 250 ps earlier on the tree than the flip-flops that it feeds, so its enable path loses that much against the flip-flop paths that placement had closed.
The run was not finished when the session ended, so there are no figures after repair, and hold repair, routing and the GDS were not reached.

Three things are open from this run:

- clock-gate enable paths, which need either the gates placed and clocked closer to their banks' arrival or the enables computed a cycle earlier;
- clock-pin slew up to 161 ps against sign-off's limit of 60 ps at the typical corner;
- 103 port registers more than 30 ps from the mean arrival, against sign-off's port-skew rule on ASAP7.
