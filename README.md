# Hualalai-GMM

Hualalai-GMM is the Gaussian-mixture acoustic scorer of a vehicle-cabin speech chip.
Up to four recognizers share it.
For each stream and frame it takes a 40-dimension feature vector and a list of senone IDs, fetches the selected Gaussians of each senone from DRAM over a 256-bit AXI4 port, scores them in eight lanes, caches the senone scores per frame, and returns a 20-bit log score for every ID.
It is one flat ASAP7 macro (level `gmm`, top `gmm_top`) with eight SRAMs, built for 1.000 GHz at the SS corner (0.63 V, 100 C).

<img src="runs/route.png" width="300" alt="routed design: L outline, score caches in the west leg, parameter buffers along the south edge">

The picture is the final layout of run route-13 (RTL of commit `697b8a9`, flow of commit `9dba43b`), written by the flow's finish step; it is routed on M2 to M7 with the power grid up to M9. The notch is the empty north-east quarter.

**Status: not signed off. The release run of main's design (run route-13, commit `9dba43b`) ended `SIGNOFF FAIL gmm: 28 passed; failed: record`, and the record check is its only failure.**
Commit `697b8a9` changes the read master so that a read waiting for `m_axi_arready` stays offered, unchanged, across a core reset (`doc/interface.rst`, Resets), and commit `f4f3c23` adds the bench run `held_read` that fails without it.
Run route-13 (`runs/route-13.rst`) built that RTL from synthesis in a clean clone with no build folder, with `make signoff THREADS=12 SIGNOFF_FLAGS="--release -j 14"`.
Its first attempt, at `8245d93`, stopped in the ECO route on a pin without access point (DRT-1231); commit `9dba43b` makes that stage route every net again in that case, and the same clone, moved to `9dba43b`, ran the same command again, keeping the stages before the ECO route by their stamps.
A single command from an empty build folder at `9dba43b` has not been run.
Every timing, layout and function check of the sign-off run passed; the record check failed because the wire length, 910,706 um, is 3.4% under the 942,458 um that route-11 recorded in `runs/signoff.csv`, outside its 2% bound, and route-13's wires were already that short at its detailed route, before the ECO (`runs/route-13.rst`).
A `--record` run of the same layout then ended `SIGNOFF PASS` and renewed `runs/signoff.csv` (`runs/route-13.rst`), and a release run of one command from an empty build folder at the commit that carries it has not yet ended.
The project's own steps of the same command passed (`9 passed, 1 failed`, the failure being the sign-off run), as `runs/route-13.rst` lists.
The last signed-off design is release 1.1, tag `v1.1` (commit `9faef42`, run route-12), and release 1.0 is tag `v1.0` (commit `0e26f20`); both withdraw such a read at a core reset.
The figures below are route-13's unless marked as a release's.

The RTL was frozen at commit `0b96e7e`, commit `a49a799` then took `score_tready` out of two clock gate enables for a global-route path of run route-2, and commit `697b8a9` holds the read over a core reset. The outline, 212.652 x 343.440 um (bounding box 73,033 um2), is fixed in the flow (derived in `doc/plan.rst`).

## Targets and measured figures

Every figure is of the full design at `LANES = 8`, from the sign-off run of route-13 where the last column says sign-off, and from the project's own steps of the same run otherwise.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, `bench_lane_cycles_per_gaussian_x1000` | at most 40,000 | 40,000 | sign-off |
| bench runs on the RTL | all pass | 12 of 12 items (eight runs) | sign-off |
| bench on the synthesized and final netlists | all pass | 16 of 16 items | sign-off |
| line and branch coverage | 90% each | pass (3 of 3 items) | sign-off |
| mutants caught | 85% of all, 70% in control | 27 of 30 (90%), 19 of 20 (95%) | sign-off |
| equivalence, synthesis and RTL to final netlist | proved | pass (6 of 6 items) | sign-off |
| cells | about 50,000 | 99,226 synthesized, 104,008 in the final netlist | sign-off, finish report |
| core clock, setup at SS | met | met in both modes at every corner (slack check, 42 of 42 items), worst +21.0 ps | sign-off |
| hold at SS and FF, both modes | met | met (same check), worst +3.5 ps at FF | sign-off |
| slew, capacitance | Liberty's limits | pass (13 of 13 items) | sign-off |
| clock-pin slew | at most 60 ps at TT | 36.9 ps | sign-off |
| port registers near the mean clock arrival | within 50 ps (`clk`), 100 ps (`lite_clk`) | 25.3 ps (`clk`, FF), 9.6 ps (`lite_clk`, SS) | sign-off |
| scan | at most 12 balanced chains, every chain shifts | 12 chains of 1,565 or 1,566 flops, all shift on the final netlist | `make scan_shift_final` |
| four-state run | no control output unknown after reset | passes, 3,020 cycles | `make fourstate` |
| signal layers, notch and its keep-out, SLVT | M1 to M7, nothing in the notch or its 3 um strip, SLVT at most 35% | highest layer M7, nothing in the notch or the strip, 0.5% SLVT | `check_floorplan` on the final database |
| static IR drop | at most 3% per rail | 1.32% (VDD), 1.24% (VSS), an estimate (SRAM power from the limits file) | sign-off |
| routing | clean | 0 router violations in the detailed route and in the full route after the ECO; routing check 6 of 6 items | stages, sign-off |
| DRC and LVS | clean | pass; DRC on 154 of 770 windows, and on four more draws of 154 (seeds 101 to 104), all passing; for coverage see `runs/route-13.rst` | sign-off, `--only drc --seed`, `scripts/drc_coverage.py` |
| abstract | pins clear of obstructions, reachable from outside | `scripts/check_lef.py` passes; `make parent_test` passes | own steps |
| power, workload at TT | reported | 86.1 mW, an estimate (typical-only SRAM views) | sign-off |

### Releases 1.0 and 1.1, and run route-13

| figure | 1.0 (route-10, as route-9) | 1.1 (route-11, repeated by route-12) | route-13, not signed off |
|---|---|---|---|
| hold buffers at `4_2_hold` | 3,375, stopped at the 3% bound | 1,297 | 1,581 |
| hold buffers in the ECO | 2,445 | 301 | 243 |
| nets routed again after the ECO | every net, 3,062 s | 1,384 changed nets, 1,604 s | every net, 4,124 s, after the incremental route of 1,281 nets stopped |
| cells in the final netlist | 109,421 | 104,685 | 104,008 |
| standard-cell area | 16,294.3 um2 | 15,811.7 um2 | 15,738.8 um2 |
| workload power at TT, an estimate | 86.35 mW | 86.41 mW | 86.15 mW |
| worst setup at SS | +20.9 ps | +20.2 ps | +21.0 ps |
| worst hold at FF | +3.1 ps | +2.2 ps | +3.5 ps |
| clock-pin slew at TT | 46.0 ps | 47.9 ps | 36.9 ps |
| static drop, VDD and VSS | 1.35%, 1.33% | 1.36%, 1.43% | 1.32%, 1.24% |
| abstract | obstructions cover every pin | pins cleared, checked | pins cleared, checked |

Hold repair at the tree stage is led by paths behind input ports (689 of 1,581 in route-13), which the minimum input delay of 0 asks for, ahead of SRAM inputs (681).
In release 1.1 both timing margins were smaller than 1.0's, since the setup swaps stop at the ECO margin of 20 ps and the worst hold path at FF was an input port path that the ECO repaired on an estimate (`runs/route-11.rst`); in route-13, whose ECO route was a full one, the worst hold path at FF ends at an SRAM's write data (+3.5 ps).

To rebuild a release, check out its tag in a clean clone with no build folder and run `make signoff THREADS=12 SIGNOFF_FLAGS="--release -j 14"`: tag `v1.1` (commit `9faef42`) for release 1.1, as run route-12 did, or tag `v1.0` (commit `0e26f20`) for release 1.0.
Commit `760850a` carries the same flow and RTL and did so in one command (run route-10); at `v1.0` itself the build and the sign-off were two commands (run route-9).

The 12-lane bench, the unit table and the layout checks of earlier runs are in `doc/plan.rst` and `runs/`.

The cell count is about twice the requirements' estimate of 50,000.
`doc/plan.rst` gives the synthesized cells by unit: the lanes, the scheduler with its 64-entry tracker, the feature register file and the parameter buffers hold 83% of them, most of it flip-flops that the plan asks for and their muxing.

The RTL supports 8, 10 and 12 lanes (`LANES` in `rtl/gmm_pkg.sv`), and the block is built at 8.
Six lanes, the smallest count the requirements accept, are not supported, because the coarse pass scores one codeword per lane in lanes 0 to 7 and a codebook word holds eight codewords.
With `LANES = 12` set in a copy of `gmm_pkg`, all seven bench runs pass, scoring one Gaussian every 3.33 cycles in the steady window with every lane busy (40,000 lane cycles per 1,000 Gaussians, as at 8 lanes), hits answered within 5 cycles and misses in 410 cycles.
Coverage, mutants and layout were not run at 12 lanes, and nothing was run at 10.
With unit boundaries kept (`scripts/unit_cells.tcl`), 12 lanes synthesize to 127,426 cells against 100,566 at 8, so `LANES` stays at 8.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model, the full-size RTL, the bench (all runs pass with the sustained figure at its limit), coverage, mutants, the two Murphi models, the four-state check, the constraints of both modes, the outline with its notch keep-out, the flow from synthesis to GDS and the hand-off views, the integration notes, release 1.0 (SIGNOFF PASS with `--release`, tag `v1.0`), and release 1.1 (SIGNOFF PASS with `--release` in one command, tag `v1.1`), which added the tree-order scan walk and the SRAM delay chains in the tree stage, extraction as stage `5_3_extract`, the ECO route of changed nets only, setup mended on the routed wires by SLVT swaps, and an abstract whose pins are clear of obstructions, with its own check and a parent-style test.

Open:
- main's design is not signed off until a release run of one command from an empty build folder passes at the commit that carries route-13's record;
- the incremental ECO route of route-13 stopped on a pin without access point (DRT-1231) on a flop that the ECO left alone, and the stage fell back to routing every net (`runs/route-13.rst`); why the kept wires leave that pin without access was not read;
- the ECO's figures move in its route by more than the aim of 2 ps: in release 1.1 it times the nets it changes without wires (`[WARNING EST-0027] no estimated parasitics. Using wire load models.`), and setup fell from +20.0 to -1.7 ps and hold at FF from +6.0 to +2.8 ps, which the SLVT swaps of `5_5_eco_vt` mend for setup; in route-13's full route setup fell from +20.0 to -37.6 ps and hold at FF from +6.0 to +3.5 ps, and 25 swaps gave +21.0 ps. Trial eco-2 (`runs/eco-2.rst`) estimated the changed nets from their placement instead, and did worse after the route (setup -4.4 ps, hold at FF -6.3 ps), so the flow keeps 1.1's ECO. The routed source that OpenROAD offers stopped with RSZ-0074;
- DRC coverage: on release 1.1's GDS twenty draws of 154 windows (the sign-off run's and seeds 101 to 119) all pass and cover 438 of the die's 583 windows with cells or wires, 75.1% against an aim of 90% (`scripts/drc_coverage.py`, `runs/route-12.rst`); on route-13's GDS five draws (the sign-off run's and seeds 101 to 104) pass, with the coverage in `runs/route-13.rst`. Each draw favours dense windows, and the sparse windows beside the SRAMs and along the notch stay unchecked;
- the cell count, 99,226 against the requirements' estimate of about 50,000 (`doc/plan.rst` gives the count by unit);
- CI takes longer than its aim of 20 minutes: the landing CIs of commits `760850a`, `a05bd05` and `9faef42` passed in 1,726 s, 1,767 s and 1,871 s at 12 threads, most of it in global placement, and `.ci/run` on a clean clone of commit `93f65f7`, with an empty HOME, passed here in 1,851 s beside four DRC draws;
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
| `make parent_test` | places the abstract in a parent, runs pdngen over its supply pins and routes to its edge pins |
| `make hold_classes` | hold buffers of each repair stage by class (scan hops, SRAM inputs, input ports, functional paths) |
| `make worst_paths` | the three worst setup and hold paths at SS and FF of both modes on the final database |
| `python3 scripts/check_lef.py LEF` | the abstract's pins against its obstructions |
| `$PYTHON_EXE scripts/drc_coverage.py GDS RUN...` | the die's windows with cells or wires that the window files of the given drc runs cover together; fails under 90% |
| `yosys -c scripts/unit_cells.tcl` | synthesized cells by unit, with the flow's mapping (needs `FLOW_HOME`) |
| `python3 scripts/pin_table.py` | the pin map of the abstract LEF, as in `doc/integration.rst` |

Each flow stage writes a checkpoint in `build/gmm/`, and a stage is redone only when the content of its inputs changes.
Give `make signoff` the thread count and the sign-off run's options, for example `make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 10"`; the machine needs about 45 GB free for detailed routing.
In run route-5 the steps from synthesis to GDS and the views took 2 hours 42 minutes at 12 threads, of which the two detailed routes took 42 and 41 minutes at 39 GB each, and its whole sign-off run took 75 minutes with `-j 10`.
In run route-7, on a machine that ran each stage about twice as slowly, the steps to GDS and the views took 4 hours 49 minutes, and the routing check of route-8's recording run took 7,288 s.
In run route-9 the steps to GDS and the views took 2 hours 55 minutes at 12 threads and the release run 4,332 s with `-j 14`, the routing check the longest.
In run route-10 the whole `make signoff` took 4 hours 24 minutes: 3 hours 3 minutes to GDS and the views, 4,565 s of release run and 6 minutes of the project's own checks.
In run route-12, the release run of 1.1, the whole `make signoff` took 3 hours 39 minutes: 8,918 s to GDS and the views, 3,403 s of release run and 841 s of the project's other steps.
In run route-13 the stages from synthesis to `5_3_eco` took 6,983 s (sum of the stage times) in the first attempt, and the second attempt's layout steps 5,924 s, of which 582 s were the incremental ECO route that stopped and 4,124 s the full route after it; its sign-off run took 3,094 s with four DRC draws beside it.
In run route-11 the stages from synthesis to the ECO route took 7,692 s, the ECO route of the changed nets alone 1,604 s against route-10's 3,062 s, and the second command (from `5_5_eco_vt` to the end) 1 hour 28 minutes, of which 3,407 s were the `--record` run with four DRC draws beside it.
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
