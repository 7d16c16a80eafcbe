# Hualalai-GMM

Hualalai-GMM is the Gaussian-mixture acoustic scorer of a vehicle-cabin speech chip.
Up to four recognizers share it.
For each stream and frame it takes a 40-dimension feature vector and a list of senone IDs, fetches the selected Gaussians of each senone from DRAM over a 256-bit AXI4 port, scores them in eight lanes, caches the senone scores per frame, and returns a 20-bit log score for every ID.
It is one flat ASAP7 macro (level `gmm`, top `gmm_top`) with eight SRAMs, built for 1.000 GHz at the SS corner (0.63 V, 100 C).

<img src="runs/route.png" width="300" alt="routed design: L outline, score caches in the west leg, parameter buffers along the south edge">

The picture is the final layout of run route-7 (RTL of commit `a49a799`, flow of commit `dbd14df`), routed on M2 to M7 with the power grid up to M9. The notch is the empty north-east quarter.

**Status: not signed off.** The RTL was frozen at commit `0b96e7e`, and commit `a49a799` then took `score_tready` out of two clock gate enables for a global-route path of run route-2. The outline, 212.652 x 343.440 um (bounding box 73,033 um2), is fixed in the flow (derived in `doc/plan.rst`).

No run has yet ended SIGNOFF PASS, and no release has been made.
- Run route-3 (RTL `a49a799`, flow `700c7ef`) rebuilt everything from an empty build folder, and its second whole sign-off run ended SIGNOFF OPEN: 25 checks passed, and routing (one wire end at the notch), slack (setup -7.5 ps, hold -3.8 ps at FF) and electrical (21 scan-enable pins over the slew limit) were open (`runs/route-3.rst`).
- Run route-5 (flow `4f488d3`), one `make signoff THREADS=12` on a clean clone, closed the routing and scan-enable misses with a keep-out along the notch and a planned scan-enable tree. Its whole sign-off run ended SIGNOFF FAIL, because the clock tree builder dropped one of two clock gate copies placed on the same point, which left two registers without a clock (`runs/route-5.rst`).
- Run route-6 (flow `82d9fa6`), one `make signoff THREADS=12` on a clean clone, moves gate copies off taken points, repairs the ECO with a 20 ps setup margin and mends the last hold miss at an SRAM input by an SLVT swap. Both detailed routes ended with 0 violations, and its finish report met setup (+20.9 ps at SS) and hold (+3.1 ps at FF). The shift simulation of the final netlist, the four-state run and the routed floorplan check passed. Its whole sign-off run did not start, since `--release` cannot be combined with `--record`, and the recording run that followed was lost with the machine (`runs/route-6.rst`).
- Run route-7 repeats route-6's flow (commit `dbd14df`) on a clean clone with `make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 10"`, and every stage figure came out the same. Its whole sign-off run was stopped with the session about 40 minutes in, without a verdict: 15 checks had passed, slack among them in every mode and corner, and drc and lvs failed on 28 database wires missing from the GDS and 42,780 M2, M3 and V1 markers, most of them in one region (`runs/route-7.rst`, `signoff/pending`).

## Targets and measured figures

Route-7's whole sign-off run was stopped before its end, so each figure below names the run that gave it.
Every run is of the full design at `LANES = 8`.
"Finish report" is the flow's own timing of the final database with its extracted parasitics at SS and FF, whose setup came within 1 ps of the sign-off's in route-5.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, `bench_lane_cycles_per_gaussian_x1000` | at most 40,000 | 40,000 (whole bench run 41,923) | route-5 sign-off |
| bench runs on the RTL | all pass | 11 of 11 items | route-5 sign-off |
| bench on the synthesized and final netlists | all pass | 14 of 14 items | route-7 sign-off |
| line and branch coverage | 90% each | 99.6% and 99.1%, no exclusions | route-3 sign-off (route-5 passed) |
| mutants caught | 85% of all, 70% in control | 27 of 30 (90%), 19 of 20 (95%) | route-3 sign-off (route-5 passed) |
| equivalence, synthesis and RTL to final netlist | proved | pass (6 of 6 items each) | route-7 sign-off |
| cells | about 50,000 | 99,235 synthesized | every run since RTL freeze |
| core clock, setup at SS | met | met (sign-off slack check, 42 of 42 items); +20.9 ps on the finish report | route-7 |
| hold at SS and FF, both modes | met | met in both modes at every corner (same check); +11.9 ps at SS, +3.1 ps at FF on the finish report | route-7 |
| slew, capacitance | Liberty's limits | pass (13 of 13 items) | route-7 sign-off |
| clock-pin slew | at most 60 ps at TT | 47.3 ps | route-5 sign-off |
| port registers near the mean clock arrival | within 50 ps (`clk`), 100 ps (`lite_clk`) | pass, worst 51.5 ps over both clocks and all corners | route-5 sign-off |
| scan | at most 12 balanced chains, every chain shifts | 12 chains of 1,565 or 1,566 flops, all shift on the final netlist | route-6 |
| four-state run | no control output unknown after reset | passes, 3,020 cycles | route-6 |
| signal layers, notch and its keep-out, SLVT | M1 to M7, nothing in the notch or its 3 um strip, SLVT at most 35% | highest layer M7, nothing in the notch or the strip, 0.42% SLVT | route-6 |
| static IR drop | at most 3% per rail | 1.38% (VDD), 1.23% (VSS) | route-3 sign-off |
| routing | clean | 0 router violations in both detailed routes | route-6 (sign-off routing check: route-5 passed) |
| DRC and LVS | clean | both fail: 28 database wires missing from the GDS, 42,780 markers in M2, M3 and V1 rules (route-5 passed both) | route-7 sign-off |
| power, workload at TT | reported | 86.2 mW, an estimate (typical-only SRAM views) | route-3 sign-off |

The 12-lane bench, the unit table and the layout checks of earlier runs are in `doc/plan.rst` and `runs/`.

The cell count is about twice the requirements' estimate of 50,000.
`doc/plan.rst` gives the synthesized cells by unit: the lanes, the scheduler with its 64-entry tracker, the feature register file and the parameter buffers hold 83% of them, most of it flip-flops that the plan asks for and their muxing.

The RTL supports 8, 10 and 12 lanes (`LANES` in `rtl/gmm_pkg.sv`), and the block is built at 8.
Six lanes, the smallest count the requirements accept, are not supported, because the coarse pass scores one codeword per lane in lanes 0 to 7 and a codebook word holds eight codewords.
With `LANES = 12` set in a copy of `gmm_pkg`, all seven bench runs pass, scoring one Gaussian every 3.33 cycles in the steady window with every lane busy (40,000 lane cycles per 1,000 Gaussians, as at 8 lanes), hits answered within 5 cycles and misses in 410 cycles.
Coverage, mutants and layout were not run at 12 lanes, and nothing was run at 10.
With unit boundaries kept (`scripts/unit_cells.tcl`), 12 lanes synthesize to 127,426 cells against 100,566 at 8, so `LANES` stays at 8.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model, the full-size RTL, the bench (all runs pass with the sustained figure at its limit), coverage, mutants, the two Murphi models, the four-state check, the constraints of both modes, the outline with its notch keep-out, the flow from synthesis to GDS and the hand-off views (each mode's SDC written by the timer), and the integration notes.
Of route-3's misses, route-5 closed routing (0 router violations) and the scan-enable slew (worst 104 ps), and route-6 closed setup and hold on its finish report, with no clock pin left open by the tree.

Open, in `signoff/pending` with their figures:
- drc and lvs of route-7: 28 wires, vias or pins of the database are missing from the GDS, and 42,780 markers in five M2, M3 and V1 rules lie mostly in one region. Route-5's GDS passed both, and the cause was not read;

Open, not in the list:
- a whole sign-off run that ends, and so SIGNOFF PASS. Route-7's was stopped with routing, power, ir, clocks, sdc, constrained, exceptions and the record still running;
- the record in `runs/signoff.csv`, which still holds route-5's figures. That run timed its functional mode with the scan pins free, so its setup (-187.8 ps), exceptions (9) and timed endpoints (124,762) are not the design's, and a release run compares with them. A recording run of the slack, exceptions and constrained checks on a final database of the present flow must come first;
- the release run (`signoff run --release`) and the `v1.0` tag;
- hold repair adds 3,375 buffers at the tree stage and 2,445 more in the ECO (route-6). Trial stitch-2 (`runs/stitch-2.rst`) walked the scan chains in the order of the clock tree and gave each SRAM a delay chain of its own, which took the tree stage to 1,297 buffers (83 on scan inputs), but neither change is in the flow yet, since neither has been through routing. About 620 of the rest sit behind input ports, where the minimum input delay of 0 meets the derated capture clock;
- the ECO stage routes the whole design again from its guides, since routing only the changed nets against the kept wires reached 3.9 million violations in route-3. A probe found that the kept wires do not overlap the repaired cells in any number (`runs/route-6.rst`), and the cause is not found, so a metal-only ECO is not possible yet;
- the cell count, 99,235 against the requirements' estimate of about 50,000 (`doc/plan.rst` gives the count by unit);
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
In run route-7, on a machine that ran each stage about twice as slowly, the steps to GDS and the views took 4 hours 49 minutes, so `make signoff` and a release run do not fit one working session there.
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
