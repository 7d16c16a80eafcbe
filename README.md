# Hualalai-GMM

Hualalai-GMM is the Gaussian-mixture acoustic scorer of a vehicle-cabin speech chip.
Up to four recognizers share it.
For each stream and frame it takes a 40-dimension feature vector and a list of senone IDs, fetches the selected Gaussians of each senone from DRAM over a 256-bit AXI4 port, scores them in eight lanes, caches the senone scores per frame, and returns a 20-bit log score for every ID.
It is one flat ASAP7 macro (level `gmm`, top `gmm_top`) with eight SRAMs, built for 1.000 GHz at the SS corner (0.63 V, 100 C).

<img src="runs/route.png" width="300" alt="routed design: L outline, score caches in the west leg, parameter buffers along the south edge">

The picture is the final layout of release 1.2 (run route-14), written by the flow's finish step; it is routed on M2 to M7 with the power grid up to M9. The notch is the empty north-east quarter.

**Status: signed off. Release 1.2, tag `v1.2` at commit `79a2de4`, ended `SIGNOFF PASS` with `--release` in run route-14, one `make signoff THREADS=12 SIGNOFF_FLAGS="--release -j 14"` in a clean clone with no build folder, and the project's own steps of that command passed (10 of 10).**
Every figure below is route-14's unless it names another run (`runs/route-14.rst`).
Release 1.2 keeps a read that waits for `m_axi_arready` offered, unchanged, across a core reset (`doc/interface.rst`, Resets), which releases 1.1 (tag `v1.1`, commit `9faef42`) and 1.0 (tag `v1.0`, commit `0e26f20`) withdraw.

The RTL was frozen at commit `0b96e7e`, commit `a49a799` then took `score_tready` out of two clock gate enables for a global-route path of run route-2, and commit `697b8a9` holds the read over a core reset. The outline, 212.652 x 343.440 um (bounding box 73,033 um2), is fixed in the flow (derived in `doc/plan.rst`).

## Targets and measured figures

Every figure is of the full design at `LANES = 8`, from the sign-off run of route-14 where the last column says sign-off, and from the project's own steps of the same command otherwise.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, `bench_lane_cycles_per_gaussian_x1000` | at most 40,000 | 40,000 (41,923 over the whole run) | sign-off |
| bench runs on the RTL | all pass | 12 of 12 items (eight runs) | sign-off |
| bench on the synthesized and final netlists | all pass | 16 of 16 items | sign-off |
| line and branch coverage | 90% each | 99.6% of lines, 99.1% of branches | sign-off |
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
| routing | clean | 0 router violations after the last route; routing check 6 of 6 items | stages, sign-off |
| DRC and LVS | clean | pass; DRC on 154 of 770 windows (coverage below, under Open) | sign-off |
| abstract | pins clear of obstructions, reachable from outside | `scripts/check_lef.py` passes; `make parent_test` passes | own steps |
| power, workload at TT | reported | 86.1 mW, an estimate (typical-only SRAM views) | sign-off |

Hold repair at the tree stage is led by paths behind input ports (689 of 1,581 buffers), which the minimum input delay of 0 asks for, ahead of SRAM inputs (681).
The worst hold path at FF ends at an SRAM's write data.

### Earlier releases

| figure | 1.0 (route-10, as route-9) | 1.1 (route-11, repeated by route-12) |
|---|---|---|
| hold buffers at `4_2_hold` | 3,375, stopped at the 3% bound | 1,297 |
| hold buffers in the ECO | 2,445 | 301 |
| nets routed again after the ECO | every net, 3,062 s | 1,384 changed nets, 1,604 s |
| cells in the final netlist | 109,421 | 104,685 |
| standard-cell area | 16,294.3 um2 | 15,811.7 um2 |
| workload power at TT, an estimate | 86.35 mW | 86.41 mW |
| worst setup at SS | +20.9 ps | +20.2 ps |
| worst hold at FF | +3.1 ps | +2.2 ps |
| clock-pin slew at TT | 46.0 ps | 47.9 ps |
| static drop, VDD and VSS | 1.35%, 1.33% | 1.36%, 1.43% |
| abstract | obstructions cover every pin | pins cleared, checked |

To rebuild a release, check out its tag in a clean clone with no build folder and run `make signoff THREADS=12 SIGNOFF_FLAGS="--release -j 14"`: tag `v1.2` (commit `79a2de4`) for release 1.2, as run route-14 did, tag `v1.1` (commit `9faef42`) for release 1.1, as run route-12 did, or tag `v1.0` (commit `0e26f20`) for release 1.0.
Commit `760850a` carries 1.0's flow and RTL and built it in one command (run route-10); at `v1.0` itself the build and the sign-off were two commands (run route-9).

The unit table and the layout checks of earlier runs are in `doc/plan.rst` and `runs/`.

The cell count is about twice the requirements' estimate of 50,000.
`doc/plan.rst` gives the synthesized cells by unit: the lanes, the scheduler with its 64-entry tracker, the feature register file and the parameter buffers hold 83% of them, most of it flip-flops that the plan asks for and their muxing.

The RTL supports 8, 10 and 12 lanes (`LANES` in `rtl/gmm_pkg.sv`), and the block is built at 8.
Six lanes, the smallest count the requirements accept, are not supported, because the coarse pass scores one codeword per lane in lanes 0 to 7 and a codebook word holds eight codewords.
With `LANES = 12` set in a copy of `gmm_pkg` at commit `d82eb90` (release 1.2's RTL), sign-off's design and bench checks pass, all eight bench runs among them (`held_read` too, 12 of 12 items), scoring one Gaussian every 3.33 cycles in the steady window with every lane busy (40,000 lane cycles per 1,000 Gaussians, as at 8 lanes, and 43,029 over the whole run), with hits answered within 5 cycles and misses in 410 cycles.
Coverage, mutants and layout were not run at 12 lanes, and nothing was run at 10.
With unit boundaries kept (`scripts/unit_cells.tcl`), 12 lanes synthesize to 127,426 cells against 100,566 at 8, so `LANES` stays at 8.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model, the full-size RTL, the bench (all runs pass with the sustained figure at its limit), coverage, mutants, the two Murphi models, the four-state check, the constraints of both modes, the outline with its notch keep-out, the flow from synthesis to GDS and the hand-off views, the integration notes, and the design signed off as release 1.2 (above).

Open:
- the ECO route: in release 1.2's flow the incremental route of the ECO's changed nets stops on a pin without access point (DRT-1231) on a flop that the ECO left alone, and the stage then routes every signal net again (`runs/route-13.rst`); why the kept wires leave that pin without access was not read;
- the ECO's figures move in its route by more than the aim of 2 ps: in release 1.2, setup at SS fell from +20.0 to -37.6 ps and hold at FF from +6.0 to +3.5 ps in the full route, and 25 SLVT swaps in `5_5_eco_vt` gave +21.0 ps; the ECO times the nets it changes without wires (`[WARNING EST-0027] no estimated parasitics. Using wire load models.`), and trial eco-2 (`runs/eco-2.rst`), which estimated them from their placement, did worse after the route, so the ECO stays as it is;
- DRC coverage: on release 1.2's layout the sign-off run's draw and nine more (seeds 101 to 109, run on route-13's GDS, whose geometry is the same) all pass and cover 387 of the die's 583 windows with cells or wires, 66.4% against an aim of 90% (`scripts/drc_coverage.py`, `runs/route-14.rst`). Each draw favours dense windows, and the sparse windows beside the SRAMs and along the notch stay unchecked;
- the cell count, 99,226 against the requirements' estimate of about 50,000 (`doc/plan.rst` gives the count by unit);
- CI takes longer than its aim of 20 minutes: the landing CI of commit `d82eb90` passed in 2,068 s at 12 threads, most of it in global placement;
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
| `make eco_patch_probe` | trial eco-1 (`runs/eco-1.rst`), run at commit `1337cc5`: the router's checker in one window of `5_2_route.odb`, before and after extraction; neither `make signoff` nor CI runs it |
| `make scan_order_trial` | trial stitch-2 (`runs/stitch-2.rst`), run at commit `028b5b9`: the scan chains walked in clock-tree order on `4_1_cts.odb`, which the tree stage has done itself since commit `e3dbf82`; neither `make signoff` nor CI runs it |
| `make check_cases` | plants a fault for each of the project's own checks and passes only if each one fails |
| `make parent_test` | places the abstract in a parent, runs pdngen over its supply pins and routes to its edge pins |
| `make hold_classes` | hold buffers of each repair stage by class (scan hops, SRAM inputs, input ports, functional paths) |
| `make worst_paths` | the three worst setup and hold paths at SS and FF of both modes on the final database |
| `python3 scripts/check_lef.py LEF` | the abstract's pins against its obstructions |
| `$PYTHON_EXE scripts/drc_coverage.py GDS RUN...` | the die's windows with cells or wires that the window files of the given drc runs cover together; fails under 90% |
| `yosys -c scripts/unit_cells.tcl` | synthesized cells by unit, with the flow's mapping (needs `FLOW_HOME`) |
| `python3 scripts/pin_table.py` | the pin map of the abstract LEF, as in `doc/integration.rst` |

Each flow stage writes a checkpoint in `build/gmm/`, and a stage is redone only when the content of its inputs changes.
Give `make signoff` the thread count and the sign-off run's options, as above; the machine needs about 45 GB free for detailed routing.
In run route-14 the whole command took 4 hours 6 minutes: 11,241 s to GDS and the views, 2,706 s of release run with `-j 14` and 805 s of the project's other steps; the detailed route took 3,111 s and the ECO route 3,344 s (556 s of the incremental route that stops, then the full route), each at 39 GB at most.
`make ci` runs the flow at 12 threads, since CI has the machine to itself, and global placement is most of it (1,355 s in route-14), so the flow to placement cannot meet the aim of 20 minutes as it stands.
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
