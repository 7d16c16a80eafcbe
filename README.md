# Hualalai-GMM

Hualalai-GMM is the Gaussian-mixture acoustic scorer of a vehicle-cabin speech chip.
Up to four recognizers share it.
For each stream and frame it takes a 40-dimension feature vector and a list of senone IDs, fetches the selected Gaussians of each senone from DRAM over a 256-bit AXI4 port, scores them in eight lanes, caches the senone scores per frame, and returns a 20-bit log score for every ID.
It is one flat ASAP7 macro (level `gmm`, top `gmm_top`) with eight SRAMs, built for 1.000 GHz at the SS corner (0.63 V, 100 C).

<img src="runs/route.png" width="300" alt="routed design: L outline, score caches in the west leg, parameter buffers along the south edge">

The picture is the GDS of run route-3 (RTL of commit `a49a799`, flow of commit `700c7ef`), routed on M2 to M7 with the power grid up to M9. The notch is the empty north-east quarter.

**Status: not signed off.** The RTL was frozen at commit `0b96e7e`, and commit `a49a799` then took `score_tready` out of two clock gate enables for a global-route path of run route-2. The outline that 52% utilization of the L gives on the frozen netlist, 212.652 x 343.440 um (bounding box 73,033 um2), is fixed in the flow (derived in `doc/plan.rst`).
Run route-3 rebuilt everything from an empty build folder through synthesis, scan, placement, the clock tree, routing, the ECO stage, fill and GDS, and a whole `signoff run signoff/gmm.toml --record` judged it (`runs/route-3.rst`).
That run ended SIGNOFF FAIL: 25 checks passed, slack and electrical were open on the pending list, and routing failed on one router violation that the list did not yet name. That violation, an M4 wire end of one net within spacing of the notch's routing obstruction, is now listed too, and a second whole run on the same database then ended SIGNOFF OPEN: 25 passed; open: routing, slack, electrical.
The ECO stage has since been given margins for the change that routing the whole design again brings. Its repair with those margins ran on route-3's detailed route (run route-4), and its full route was stopped to give the machine to the sign-off run, so it is not yet judged.

## Targets and measured figures

Figures come from the commit or run named in each row, on the full design at `LANES = 8`. Route-3 is the RTL of `a49a799` with the flow of `700c7ef`.

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput, `bench_lane_cycles_per_gaussian_x1000` | at most 40,000 | 40,000 (whole run 41,923) | `signoff` bench, route-3 |
| cache-hit latency, ID taken to score valid | at most 7 cycles | 5 cycles, worst over the timing run | `scripts/check_bench.py` on the bench logs of route-3's sign-off run |
| bench runs on the RTL | all pass | 11 of 11 items | `signoff` bench, route-3 |
| bench on the synthesized and final netlists | all pass | 14 of 14 items | `signoff` gatesim, route-3 |
| line and branch coverage | 90% each | 99.6% and 99.1%, no exclusions | `signoff` coverage, route-3 |
| mutants caught | 85% of all, 70% in control | 27 of 30 (90%), and 19 of 20 (95%) | `signoff` mutants, route-3 |
| equivalence, RTL to synthesis to final netlist | proved | 18,790 of 18,790 registers, 173 of 173 outputs | `signoff` equiv and rtl, route-3 |
| cells | about 50,000 | 99,235 synthesized (92,273 without buffers and ties) | `signoff` size, route-3 |
| utilization of the L at start | 52% | 51.9% at the floorplan, 55.4% placed, 57.5% routed | floorplan report and `check_floorplan`, route-3 |
| core clock, setup at SS with extracted parasitics | met | -7.5 ps on 3 of 40,959 endpoints | `signoff` slack, route-3 |
| hold at SS, TT and FF, both modes | met | -3.8 ps at FF on 2 scan inputs; met at SS and TT | `signoff` slack, route-3 |
| slew, capacitance | Liberty's limits | 21 scan-enable pins over 320 ps at SS (worst 391.0 ps), 26 at FF | `signoff` electrical, route-3 |
| clock-pin slew | at most 60 ps at TT | 42.1 ps | `signoff` clocks, route-3 |
| port registers near the mean clock arrival | within 50 ps (`clk`), 100 ps (`lite_clk`) | 20.9 ps and 20.7 ps at SS, 0 of 831 over | `signoff` clocks, route-3 |
| constraints, exceptions, crossings | clean | pass (12 exceptions, each with its reason) | `signoff` sdc, constrained, exceptions, crossings, route-3 |
| scan | at most 12 balanced chains, every chain shifts | 12 chains of 1,565 or 1,566 flops; shift simulation passes on all 12 of the final netlist | `make scan_shift_final`, route-3 |
| four-state run | no control output unknown after reset | passes, 3,020 cycles | `make fourstate`, commit `a49a799` |
| SLVT share | at most 35% of cells | 332 of 105,804 cells (0.3%) | `check_floorplan` on route-3's final database |
| signal layers | M1 to M7 | highest layer used M7, no wiring in the notch | `check_floorplan` on route-3's final database |
| static IR drop | at most 3% per rail | 1.38% (VDD), 1.23% (VSS), ideal supplies on the M9 pins | `signoff` ir, route-3 |
| routing | clean | 1 M4 spacing violation against the notch obstruction | `signoff` routing, route-3 |
| DRC and LVS | clean | both pass; the deck ran on 154 of 770 windows, as the command draws them | `signoff` drc and lvs, route-3 |
| power, workload at TT | reported | 86.2 mW | `signoff` power, route-3 |

The cell count is about twice the planned estimate.
Most of it is flip-flops that the plan itself asks for (the 160-entry feature register file, two 128-bit word registers per lane, 64 tracker entries, 64 log-add accumulators, the landing FIFOs and the outstanding-burst queue) and their muxing.
Six lanes, the smallest accepted count, would remove about 5,800 cells at the 2,900 cells a lane measured in the engine's trial synthesis, leaving about 93,000 (an estimate, not synthesized), and would need a different coarse-pass sequence, because a codebook word holds eight codewords. `LANES` therefore stays at 8.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model, the full-size RTL, the bench (all runs pass with the sustained figure at its limit), coverage, mutants, the two Murphi models, the four-state check, the constraints of both modes, the outline, the flow from synthesis to GDS and the hand-off views, and one whole sign-off run on a design rebuilt from an empty build folder (route-3).

Open, each in `signoff/pending` with its figure:
- setup (-7.5 ps) and hold at FF (-3.8 ps) of route-3. The ECO stage had met hold at +2.0 ps, and routing the whole design again moved both, so the stage now repairs with margins of 5 ps (setup), 6 ps (hold) and 25% (slew);
- 21 scan-enable pins over the slew limit in route-3, with the same cause;
- one router violation against the notch's routing obstruction (M4, on the notch's west edge), which two detailed routes left. Keeping cells back from the notch's edges needs a new placement;
- the cell count, 99,235 against the estimate of about 50,000;
- the ECO stage routes the whole design again from its guides, since routing only the changed nets against the kept wires did not converge (`runs/route-3.rst`);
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

Each flow stage writes a checkpoint in `build/gmm/`, and a stage is redone only when the content of its inputs changes.
In run route-3 the stages from synthesis to GDS took about 2 hours 5 minutes (8 threads to global routing, 12 for the two detailed routes of about 40 minutes and 39 GB each), and the whole sign-off run 74 minutes with `-j 10`. Give `make signoff` the thread count, for example `make signoff THREADS=8`; the machine needs about 45 GB free for detailed routing.
`make ci` took 29 minutes on a clean clone of commit `92b0ce5` with an empty `HOME` at 4 threads, beside a sign-off run, 27 of them in the flow to placement, against an aim of 20. The bench checks (about 9 minutes with coverage and mutants) run beside the flow.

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
