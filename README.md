# Hualalai-GMM

Hualalai-GMM is the Gaussian-mixture acoustic scorer of a vehicle-cabin speech chip.
Up to four recognizers share it.
For each stream and frame it takes a 40-dimension feature vector and a list of senone IDs, fetches the selected Gaussians of each senone from DRAM over a 256-bit AXI4 port, scores them in eight lanes, caches the senone scores per frame, and returns a 20-bit log score for every ID.
It is one flat ASAP7 macro (level `gmm`, top `gmm_top`) with eight SRAMs, built for 1.000 GHz at the SS corner (0.63 V, 100 C).

<img src="runs/route.png" width="300" alt="routed design: L outline, score caches in the west leg, parameter buffers along the south edge">

The picture is the final layout of runs route-9 and route-10 (RTL of commit `a49a799`, flow of commit `545793c`), routed on M2 to M7 with the power grid up to M9. The notch is the empty north-east quarter.

**Status: signed off at level `gmm`, tag `v1.0` (commit `0e26f20`).** Run route-10 (`runs/route-10.rst`) ran the single command `make signoff THREADS=12 SIGNOFF_FLAGS="--release -j 14"` in a clean checkout of commit `760850a` with no build folder. It built the design to GDS and the views, and its release run ended `SIGNOFF PASS gmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, after which the project's own checks all passed (`6 passed, 0 failed`, 4 hours 24 minutes).
Its DEF, LEF, netlist, Liberty views and SDC files equal those of run route-9, the build that `v1.0` was released from, and its GDS and SPEF differ from route-9's only in their dates.

The RTL was frozen at commit `0b96e7e`, and commit `a49a799` then took `score_tready` out of two clock gate enables for a global-route path of run route-2. The outline, 212.652 x 343.440 um (bounding box 73,033 um2), is fixed in the flow (derived in `doc/plan.rst`).

Routes 9 and 10 repeated the stage figures of routes 7 and 8 exactly at 12 threads: 3,375 hold buffers at the tree stage, no overflow at global route, 0 router violations after both detailed routes, and the same finish report.

## Targets and measured figures

Every figure is of the full design at `LANES = 8`, from run route-10 (`runs/route-10.rst`), whose figures equal route-9's: the release run where the last column says release, and the project's own checks of the same `make signoff` otherwise.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, `bench_lane_cycles_per_gaussian_x1000` | at most 40,000 | 40,000 (whole bench run 41,923) | release |
| bench runs on the RTL | all pass | 11 of 11 items | release |
| bench on the synthesized and final netlists | all pass | 14 of 14 items | release |
| line and branch coverage | 90% each | pass (3 of 3 items) | release |
| mutants caught | 85% of all, 70% in control | 27 of 30 (90%), 19 of 20 (95%) | release |
| equivalence, synthesis and RTL to final netlist | proved | pass (6 of 6 items each) | release |
| cells | about 50,000 | 99,235 synthesized, 109,421 in the final netlist | release, route-10 finish report |
| core clock, setup at SS | met | met in both modes at every corner (slack check, 42 of 42 items), worst +20.9 ps | release |
| hold at SS and FF, both modes | met | met (same check), worst +3.1 ps at FF | release |
| slew, capacitance | Liberty's limits | pass (13 of 13 items) | release |
| clock-pin slew | at most 60 ps at TT | 46.0 ps | release |
| port registers near the mean clock arrival | within 50 ps (`clk`), 100 ps (`lite_clk`) | 21.1 ps (`clk`), 52.6 ps (`lite_clk`), worst corner SS | release |
| scan | at most 12 balanced chains, every chain shifts | 12 chains of 1,565 or 1,566 flops, all shift on the final netlist | route-10, `make scan_shift_final` |
| four-state run | no control output unknown after reset | passes, 3,020 cycles | route-10, `make fourstate` |
| signal layers, notch and its keep-out, SLVT | M1 to M7, nothing in the notch or its 3 um strip, SLVT at most 35% | highest layer M7, nothing in the notch or the strip, 0.42% SLVT | route-10, `check_floorplan` on the final database |
| static IR drop | at most 3% per rail | 1.35% (VDD), 1.33% (VSS), an estimate (SRAM power from the limits file) | release |
| routing | clean | 0 router violations in both detailed routes; routing check 6 of 6 items | route-10 stages, release |
| DRC and LVS | clean | pass, on 154 of 770 windows for DRC | release |
| power, workload at TT | reported | 86.4 mW, an estimate (typical-only SRAM views) | release |

The 12-lane bench, the unit table and the layout checks of earlier runs are in `doc/plan.rst` and `runs/`.

The cell count is about twice the requirements' estimate of 50,000.
`doc/plan.rst` gives the synthesized cells by unit: the lanes, the scheduler with its 64-entry tracker, the feature register file and the parameter buffers hold 83% of them, most of it flip-flops that the plan asks for and their muxing.

The RTL supports 8, 10 and 12 lanes (`LANES` in `rtl/gmm_pkg.sv`), and the block is built at 8.
Six lanes, the smallest count the requirements accept, are not supported, because the coarse pass scores one codeword per lane in lanes 0 to 7 and a codebook word holds eight codewords.
With `LANES = 12` set in a copy of `gmm_pkg`, all seven bench runs pass, scoring one Gaussian every 3.33 cycles in the steady window with every lane busy (40,000 lane cycles per 1,000 Gaussians, as at 8 lanes), hits answered within 5 cycles and misses in 410 cycles.
Coverage, mutants and layout were not run at 12 lanes, and nothing was run at 10.
With unit boundaries kept (`scripts/unit_cells.tcl`), 12 lanes synthesize to 127,426 cells against 100,566 at 8, so `LANES` stays at 8.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model, the full-size RTL, the bench (all runs pass with the sustained figure at its limit), coverage, mutants, the two Murphi models, the four-state check, the constraints of both modes, the outline with its notch keep-out, the flow from synthesis to GDS and the hand-off views (each mode's SDC written by the timer), the integration notes with route-9's figures, and the release: SIGNOFF PASS at level `gmm` with `signoff/pending` empty, tagged `v1.0`, and repeated by one `make signoff` from an empty build folder (route-10).

Open, none of which the sign-off run fails on:
- hold repair adds 3,375 buffers at the tree stage and 2,445 more in the ECO (routes 6 to 10). Trial stitch-3 (`runs/stitch-3.rst`) put the tree-order scan walk and a delay chain for each SRAM into the tree stage and reached global route with 1,297 hold buffers, no overflow, setup -5.2 ps and hold +0.8 ps at FF, but neither change is in the flow yet, since neither has been through detailed routing and sign-off. Trial stitch-4 (`runs/stitch-4.rst`) put stitch-3 and eco-1 into one flow on a branch and repeated stitch-3's figures to global route, and its detailed route ended with 0 violations; its ECO stages and sign-off were not run. About 620 of the rest sit behind input ports, where the minimum input delay of 0 meets the derated capture clock;
- the ECO stage routes the whole design again from its guides, since routing only the changed nets against the kept wires reached 3.9 million violations in route-3. Trial eco-1 (`runs/eco-1.rst`) found the cause: the ECO stage writes its database after extraction, which rewrites every wire and drops the router's patches (40 checker markers in a test window before extraction, 54,173 after, `make eco_patch_probe`). With extraction in a session of its own, the changed nets routed alone on the kept wires to 0 violations in 4 iterations and 1,410 s against 2,466 s, and the finish report moved by less than 1 ps (setup +20.6 ps, hold +3.6 ps at FF). The change is not in the flow yet, since it has not been through GDS and sign-off;
- the cell count, 99,235 against the requirements' estimate of about 50,000 (`doc/plan.rst` gives the count by unit);
- CI takes longer than its aim of 20 minutes: the landing CIs of commits `7109817`, `4352902` and `760850a` passed in 3,393 s, 3,966 s and 1,726 s at 12 threads, most of it in global placement;
- drc ran on 154 of the die's 770 windows, which the command draws, so the rest of the GDS was not checked in the release run;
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
| `make eco_patch_probe` | the router's checker in one window of `5_2_route.odb`, before and after extraction (`runs/eco-1.rst`) |
| `make check_cases` | plants a fault for each of the project's own checks and passes only if each one fails |
| `yosys -c scripts/unit_cells.tcl` | synthesized cells by unit, with the flow's mapping (needs `FLOW_HOME`) |
| `python3 scripts/pin_table.py` | the pin map of the abstract LEF, as in `doc/integration.rst` |

Each flow stage writes a checkpoint in `build/gmm/`, and a stage is redone only when the content of its inputs changes.
Give `make signoff` the thread count and the sign-off run's options, for example `make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 10"`; the machine needs about 45 GB free for detailed routing.
In run route-5 the steps from synthesis to GDS and the views took 2 hours 42 minutes at 12 threads, of which the two detailed routes took 42 and 41 minutes at 39 GB each, and its whole sign-off run took 75 minutes with `-j 10`.
In run route-7, on a machine that ran each stage about twice as slowly, the steps to GDS and the views took 4 hours 49 minutes, and the routing check of route-8's recording run took 7,288 s.
In run route-9 the steps to GDS and the views took 2 hours 55 minutes at 12 threads and the release run 4,332 s with `-j 14`, the routing check the longest.
In run route-10 the whole `make signoff` took 4 hours 24 minutes: 3 hours 3 minutes to GDS and the views, 4,565 s of release run and 6 minutes of the project's own checks.
`make ci` runs the flow at 12 threads, since CI has the machine to itself.
The landing CI of commit `952d2db`, the first at 12 threads, passed in 1,829 s, that of `7109817`, on the slower machine, in 3,393 s, and that of `760850a` in 1,726 s, all over the aim of 20 minutes.
Global placement alone took 1,063 s at 12 threads in run route-6 and 2,381 s in route-7, so the flow to placement cannot meet that aim as it stands.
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
