# Hualalai-GMM

Hualalai-GMM is the Gaussian-mixture acoustic scorer of a vehicle-cabin speech chip.
Up to four recognizers share it.
For each stream and frame it takes a 40-dimension feature vector and a list of senone IDs, fetches the selected Gaussians of each senone from DRAM over a 256-bit AXI4 port, scores them in eight lanes, caches the senone scores per frame, and returns a 20-bit log score for every ID.
It is one flat ASAP7 macro (level `gmm`, top `gmm_top`) with eight SRAMs, built for 1.000 GHz at the SS corner (0.63 V, 100 C).

<img src="runs/route.png" width="300" alt="routed design: L outline, score caches in the west leg, parameter buffers along the south edge">

The picture is the GDS of run route-5 (RTL of commit `a49a799`, flow of commit `4f488d3`), routed on M2 to M7 with the power grid up to M9. The notch is the empty north-east quarter.

**Status: not signed off.** The RTL was frozen at commit `0b96e7e`, and commit `a49a799` then took `score_tready` out of two clock gate enables for a global-route path of run route-2. The outline, 212.652 x 343.440 um (bounding box 73,033 um2), is fixed in the flow (derived in `doc/plan.rst`).

Three runs decide the present state.
- Run route-3 (RTL `a49a799`, flow `700c7ef`) rebuilt everything from an empty build folder, and its second whole sign-off run ended SIGNOFF OPEN: 25 checks passed, and routing (one wire end at the notch), slack (setup -7.5 ps, hold -3.8 ps at FF) and electrical (21 scan-enable pins over the slew limit) were open (`runs/route-3.rst`).
- Run route-4 repaired route-3's detailed route with margins and routed it again in full. Its finish report met setup (+12.5 ps) and hold (+5.8 ps), and its worst scan-enable slew was 310 ps, under the 320 ps limit. Its placement kept the wire end at the notch, and the sign-off command was not run on it (`runs/route-4.rst`).
- Run route-5 (flow `4f488d3`) is one `make signoff THREADS=12` on a clean clone with an empty build folder, with a keep-out along the notch's inner edges and a planned scan-enable tree timed in shift mode. Both detailed routes ended with 0 violations, and the worst scan-enable slew fell to 104 ps. Its whole sign-off run ended SIGNOFF FAIL: the clock tree builder had left one clock gate copy's clock pin without a net, so two registers never clock and the gate-level bench, equivalence, structure and crossings checks fail on the final netlist. Setup missed by 10.0 ps on one endpoint (`runs/route-5.rst`). The tree stage now stops on an open clock pin, and a new run from that stage is needed.

## Targets and measured figures

Figures come from run route-5, one `make signoff` on a clean clone of commit `4f488d3` with an empty build folder (`runs/route-5.rst`), and from run route-3's second whole sign-off run (RTL `a49a799`, flow `700c7ef`, `runs/route-3.rst`), both on the full design at `LANES = 8`.

| target | limit | route-5 (one `make signoff`) | route-3 (whole sign-off, OPEN) |
|---|---|---|---|
| sustained throughput, `bench_lane_cycles_per_gaussian_x1000` | at most 40,000 | 40,000 | 40,000 (whole run 41,923) |
| bench runs on the RTL | all pass | 11 of 11 items | 11 of 11 items |
| bench on the synthesized and final netlists | all pass | 8 of 14 items: 6 runs fail on the final netlist (open gate clock pin) | 14 of 14 items |
| line and branch coverage | 90% each | 3 of 3 items pass | 99.6% and 99.1%, no exclusions |
| mutants caught | 85% of all, 70% in control | 2 of 2 items pass | 27 of 30 (90%), and 19 of 20 (95%) |
| equivalence, synthesis to final netlist, and RTL to final netlist | proved | fail: 2 registers without a clock; RTL compare also 48 registers and 4 outputs | 18,790 of 18,790 registers, 173 of 173 outputs |
| cells | about 50,000 | 99,235 synthesized | 99,235 synthesized (92,273 without buffers and ties) |
| core clock, setup at SS with extracted parasitics | met | -10.0 ps on 1 of 40,924 endpoints (a slack-only sign-off run outside make, since make's environment left the scan pins free in the whole run's functional mode) | -7.5 ps on 3 of 40,959 endpoints |
| hold at SS, TT and FF, both modes | met | met at every corner in both modes, `scan_en` timed in shift mode (same run) | -3.8 ps at FF on 2 scan inputs |
| slew, capacitance | Liberty's limits | pass; worst scan-enable slew 104 ps at SS | 21 scan-enable pins over 320 ps at SS (worst 391.0 ps) |
| clock-pin slew | at most 60 ps at TT | 47.3 ps | 42.1 ps |
| port registers near the mean clock arrival | within 50 ps (`clk`), 100 ps (`lite_clk`) | pass, worst 51.5 ps over both clocks and all corners | 20.9 ps and 20.7 ps at SS |
| scan | at most 12 balanced chains, every chain shifts | 12 chains of 1,565 or 1,566 flops; the shift simulation of the final netlist fails on chain 9 (257 of 257 bits wrong), which runs through the two unclocked registers | 12 chains of 1,565 or 1,566 flops, all shift on the final netlist |
| four-state run | no control output unknown after reset | passes, 3,020 cycles | passes, 3,020 cycles |
| signal layers, notch and its keep-out | M1 to M7, nothing in the notch or its 3 um strip | highest layer M7, nothing in the notch or the strip, 0.38% SLVT | M7, nothing in the notch (no keep-out then) |
| static IR drop | at most 3% per rail | not measured: the workload fails on the final netlist | 1.38% (VDD), 1.23% (VSS) |
| routing | clean | pass, 0 router violations, 885,874 um of wire | 1 M4 spacing violation against the notch obstruction |
| DRC and LVS | clean | both pass | both pass |
| power, workload at TT | reported | not measured, as for IR drop | 86.2 mW |

A figure of route-5's sign-off run that rests on the final netlist's function (bench, power) is affected by the two registers that never clock.
The 12-lane bench, the unit table and the layout checks of earlier runs are in `doc/plan.rst` and `runs/`.

The cell count is about twice the requirements' estimate of 50,000.
`doc/plan.rst` gives the synthesized cells by unit: the lanes, the scheduler with its 64-entry tracker, the feature register file and the parameter buffers hold 83% of them, most of it flip-flops that the plan asks for and their muxing.

The RTL supports 8, 10 and 12 lanes (`LANES` in `rtl/gmm_pkg.sv`), and the block is built at 8.
Six lanes, the smallest count the requirements accept, are not supported, because the coarse pass scores one codeword per lane in lanes 0 to 7 and a codebook word holds eight codewords.
With `LANES = 12` set in a copy of `gmm_pkg`, all seven bench runs pass, scoring one Gaussian every 3.33 cycles in the steady window with every lane busy (40,000 lane cycles per 1,000 Gaussians, as at 8 lanes), hits answered within 5 cycles and misses in 410 cycles.
Coverage, mutants and layout were not run at 12 lanes, and nothing was run at 10.
With unit boundaries kept (`scripts/unit_cells.tcl`), 12 lanes synthesize to 127,426 cells against 100,566 at 8, so `LANES` stays at 8.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model, the full-size RTL, the bench (all runs pass with the sustained figure at its limit), coverage, mutants, the two Murphi models, the four-state check, the constraints of both modes, the outline with its notch keep-out, the flow from synthesis to GDS and the hand-off views (each mode's SDC written by the timer), the integration notes, and two whole sign-off runs on designs rebuilt from an empty build folder (route-3 and route-5).
Route-5 closed the routing miss (0 router violations) and the scan-enable slew miss (worst 104 ps) of route-3.

Open, each in `signoff/pending` with its figure:
- the open clock pin that run route-5's tree builder left (gate-level bench, equivalence, structure and crossings). The stage now stops on it, the cause inside the builder's latency balancing is not found, and the design needs a new run from the tree stage;
- setup, -10.0 ps at SS on one endpoint of route-5 after the ECO's full route (route-3: -7.5 ps; route-4: +12.5 ps on the finish report). The ECO repairs with a 5 ps margin and then routes the whole design again, which moved this path by 15 ps;
- power and IR drop of route-5, which the sign-off could not measure because the workload fails on the final netlist;
- the project's shift simulation of route-5's final netlist, which fails on chain 9 from the same two registers (`make signoff` ended with 4 of its 6 steps passed);
Open, not in the list:
- the ECO stage routes the whole design again from its guides, since routing only the changed nets against the kept wires reached 3.9 million violations in route-3. That attempt was not diagnosed further, and a metal-only ECO needs it;
- hold repair adds about 3,400 buffers at the tree stage and 2,400 more in the ECO, half of them on scan hops between flops on different gated leaves (`runs/route-4.rst`). Stitching the chains again after the clock gates are copied is not done yet;
- the cell count, 99,235 against the requirements' estimate of about 50,000 (`doc/plan.rst` gives the count by unit);
- the release run (`signoff run --release`) and the `v1.0` tag wait for a run that signs off or for the best routed database of a finished closure;
- CI takes about 30 minutes against its aim of 20, most of it in global placement;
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
| `make cts`, `groute`, `droute`, `eco`, `final`, `views` | clock tree and hold repair, global and detailed routing, the ECO repair on extracted parasitics and its detailed route, fill and GDS, and the hand-off views |
| `make signoff` | everything to GDS and the views, the whole `signoff run`, then the project's own checks on the result |
| `make check_cases` | plants a fault for each of the project's own checks and passes only if each one fails |
| `yosys -c scripts/unit_cells.tcl` | synthesized cells by unit, with the flow's mapping (needs `FLOW_HOME`) |
| `python3 scripts/pin_table.py` | the pin map of the abstract LEF, as in `doc/integration.rst` |

Each flow stage writes a checkpoint in `build/gmm/`, and a stage is redone only when the content of its inputs changes.
Give `make signoff` the thread count and the sign-off run's options, for example `make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 10"`; the machine needs about 45 GB free for detailed routing.
In run route-5 the steps from synthesis to GDS and the views took 2 hours 42 minutes at 12 threads, of which the two detailed routes took 42 and 41 minutes at 39 GB each, and global placement and global routing ran slower than in route-3 beside other work on the machine. The whole sign-off run then took 75 minutes with `-j 10`.
`make ci` runs the flow at 12 threads, since CI has the machine to itself.
The landing CI of commit `952d2db`, the first at 12 threads, passed in 1,829 s, and that of `0289aa5` at 8 threads in 1,529 s, both over the aim of 20 minutes.
Global placement alone took 1,063 s at 12 threads in run route-6, so the flow to placement cannot meet that aim as it stands.
The bench checks (about 9 minutes with coverage and mutants) run beside the flow.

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
