# Hualalai-GMM

Hualalai-GMM is the Gaussian-mixture acoustic scorer of a vehicle-cabin speech chip.
Up to four recognizers share it.
For each stream and frame it takes a 40-dimension feature vector and a list of senone IDs, fetches the selected Gaussians of each senone from DRAM over a 256-bit AXI4 port, scores them in eight lanes, caches the senone scores per frame, and returns a 20-bit log score for every ID.
It is one flat ASAP7 macro (level `gmm`, top `gmm_top`) with eight SRAMs, built for 1.000 GHz at the SS corner (0.63 V, 100 C).

<img src="runs/route.png" width="300" alt="routed design: L outline, score caches in the west leg, parameter buffers along the south edge">

The picture is the GDS of run route-1 (RTL of commit `c2ce9af`), routed on M2 to M7 with the power grid up to M9. The notch is the empty north-east quarter.

**Status: not signed off.** The RTL is frozen at commit `0b96e7e`, and the outline that 52% utilization of the L gives on its netlist, 212.652 x 343.440 um (bounding box 73,033 um2), is fixed in the flow (derived in `doc/plan.rst`).
Run route-1 took the RTL of commit `c2ce9af` through detailed routing (0 violations), fill and GDS, and a whole `signoff run` was started on it (`runs/route-1.rst`).
When this landed, that run had passed lock, size, design, bench, placement, coverage, equivalence, grid, LVS, crossings, gatesim, power, macros, mutants, IR drop, parasitics, corners, DRC and rtl, and had failed structure (constant outputs and unread inputs, now listed under `[[allow]]`), electrical (52 scan-enable pins over the slew limit) and slack (-5.4 ps setup, -8.3 ps hold at FF). Its timing audit (clocks, SDC, constraints, exceptions) and the routing, levels, goals, faults and record checks had not reported, so there is no verdict.
Its tree stage asked for the last two RTL changes. Run route-2, on the frozen RTL, has reached global routing.

## Targets and measured figures

Figures come from the commit or run named in each row, on the full design at `LANES = 8`.

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput, `bench_lane_cycles_per_gaussian_x1000` | at most 40,000 | 40,000 (whole run 41,923) | `make check`, commit `d8e3de7` |
| cache-hit latency, ID taken to score valid | at most 7 cycles | 5 cycles, worst over the timing run | `scripts/check_bench.py` on the bench logs of `make check`, commit `d8e3de7` |
| bench runs on the RTL | all pass | 7 of 7 | `make check`, commit `d8e3de7` |
| bench on the synthesized and final netlists | all pass | 14 of 14 items | `signoff` gatesim, route-1 (RTL of `c2ce9af`; not yet run on the frozen RTL) |
| line and branch coverage | 90% each | 99.6% and 99.1%, no exclusions | `make check`, commit `d8e3de7` |
| mutants caught | 85% of all, 70% in control | 27 of 30 (90%), and 19 of 20 (95%) | `make check`, commit `d8e3de7` |
| cells | about 50,000 | 99,240 (92,265 logic) | synthesis, commit `0b96e7e` |
| utilization of the L at start | 52% | 51.9% at the floorplan, 55.5% placed | floorplan report and `check_floorplan`, route-2 |
| setup at SS, global-route parasitics | met | -19.5 ps, total -23.1 ps: `score_tready` into the counter pulse gate of `regs` | route-2 |
| hold at SS and FF, global-route parasitics | met | +4.0 ps (SS), -2.2 ps (FF) | route-2 |
| clock-pin slew | at most 60 ps at TT | 74.0 ps at SS, on the `score_` port registers; not yet judged at TT | route-2, global route |
| port registers near the mean clock arrival | within 30 ps | 623 of 623 `clk` and 186 of 186 `lite_clk` within 28 ps | route-2, global route |
| global-route overflow | 0 | 0, 24.9% of the routing resources, clock nets on M4 to M7 | route-2 |
| scan | at most 12 balanced chains, every chain shifts | 12 chains of 1,565 or 1,566 flops; shift simulation passes on all 12 | `make scan_shift` on the placed netlist of route-2 |
| core clock, setup and hold at SS and FF with extracted parasitics | met | setup -5.4 ps (2 endpoints), hold -8.3 ps at FF (140 scan inputs), -4.6 ps at TT | `signoff` slack, route-1 (RTL of `c2ce9af`, no ECO stage) |
| SLVT share | at most 35% of cells | 400 of 105,913 cells (0.4%) | route-2, global route |
| static IR drop | at most 3% per rail | passes (ideal supplies on the M9 pins) | `signoff` ir, route-1 |
| DRC and LVS | clean | both pass; detailed routing ended with 0 violations | `signoff` drc and lvs, route-1 |

The cell count is about twice the planned estimate.
Most of it is flip-flops that the plan itself asks for (the 160-entry feature register file, two 128-bit word registers per lane, 64 tracker entries, 64 log-add accumulators, the landing FIFOs and the outstanding-burst queue) and their muxing.
Six lanes, the smallest accepted count, would remove about 5,800 cells at the 2,900 cells a lane measured in the engine's trial synthesis, leaving about 93,000 (an estimate, not synthesized), and would need a different coarse-pass sequence, because a codebook word holds eight codewords. `LANES` therefore stays at 8.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model, the full-size RTL, frozen at commit `0b96e7e`, the bench (all runs pass with the sustained figure at its limit), coverage, mutants, the two Murphi models, the four-state check, the constraints of both modes, the outline, and the flow through placement with scan, the clock tree, hold repair and global routing without overflow.

Open:
- the whole sign-off run (`make signoff`) on the frozen RTL, and a verdict of the run on route-1, whose timing audit had not ended at landing;
- detailed routing of route-2, and the ECO stage (`flow/eco.tcl`): its trial on the routed database of route-1 extracted, repaired (530 cells changed or added, 1,083 nets to route again) and was killed by the out-of-memory killer in its detailed routing, beside the sign-off run;
- `score_tready` into the counter pulse gate of `regs` (-19.5 ps at global route in route-2), which detailed routing or the ECO stage may close, or else an enable that takes `score_tvalid` in place of the handshake;
- the clock-pin slew of the `score_` port registers (74.0 ps at SS, fed by one gate copy across the west edge), to be judged at TT by the sign-off;
- the setup, hold and slew misses of route-1 and the cell count, 99,240 against the estimate of about 50,000, listed in `signoff/pending`;
- four mutants of the sample survive, and each changes nothing that the ports show: the reset value of a score slot that is always written before it is read, lane 5's stage-3 gate held open (its extra loads are never used), a compare in lane 1's word gate whose mutant is equivalent, and lane 0's address step held high (it moves only in cycles the lane does not read).

## Using the repository

Tools that must be installed: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

The test command, which CI runs:

    make ci

| command | what it does |
|---|---|
| `make bench` | sign-off's lock, design and bench checks on the RTL |
| `make check` | the same with coverage and mutants |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/gmm/` |
| `make early` | sign-off's early checks on the placed database |
| `make check_floorplan` | the project's floorplan and scan check on the placed database |
| `make model` | both Murphi models and their planted counterexamples |
| `make fourstate` | four-state Icarus run: no control output unknown after reset |
| `make scan_shift` | shift simulation through every chain of the placed netlist |
| `make cts`, `groute`, `droute`, `final`, `views` | clock tree and hold repair, routing, fill and GDS, and the hand-off views |
| `make signoff` | everything to GDS and the views, the whole `signoff run`, then the project's own checks on the result |
| `make check_cases` | plants a fault for each of the project's own checks and passes only if each one fails |

Each flow stage writes a checkpoint in `build/gmm/`, and a stage is redone only when the content of its inputs changes.
`make ci` took 49 minutes on a clean clone of commit `5a9a68b` at 4 threads beside other runs, 33 of them in timing-driven global placement, against an aim of 20. The bench checks (about 9 minutes with coverage and mutants) run beside the flow.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and Murphi models |
| `tb/` | the top-level bench |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make fragments |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and, while items are open, the pending list |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table, run records and the layout picture |
