# Payette-CWD

Payette-CWD is the cross-die compute work distributor of a two-die GPU.
Each die carries one.
It takes grid descriptors from the command front end, walks their thread blocks, launches one block per core cycle on the least-loaded local core that fits it, and forwards batches of blocks to the peer die over a credit-based flit channel when the peer has more free capacity.
The block is one flat ASAP7 design at 800 MHz with twelve SRAM macros and one switched supply (VDD_SEAM) for the seam domain at its east end.

![Final layout of run 13, 400 x 100 um: routing on M5 to M7](runs/final.png)

The block is **not signed off**.
Run 13 is the first design routed in detail, extracted, streamed to GDS and put through the whole sign-off run, in the `func`, `seam_off` and `shift` modes at SS, TT and FF (runs record of run 13).
Its detailed route ended with no router marker after eight passes in 1 hour 48 minutes on twelve threads; the empty gap between the stacked seam SRAMs removed the slow late passes of run 12.
The ECO stage met setup on extracted parasitics (-68.9 to +1.0 ps on clk_core) with 595 threshold swaps that keep every wire and footprint, made on the routed database as the router left it.
Its sign-off run (`signoff run signoff/payette_cwd.toml -j 10 -D build=build/trial5b --record`, commit ac5075e, 35 minutes) ends in SIGNOFF FAIL, and every miss now stands in `signoff/pending` with its figure and cause: hold at two endpoints behind `scan_in[1]` (-14.4 ps at SS), slew on 119 data pins at SS (worst 0.391 ns against 0.32 ns) and on 2 clock pins at TT (80.6 ps against 60 ps), three scan inputs with no buffer, and static IR drop of 7.49% on VDD, 4.33% on VSS and 3.91% on VDD_SEAM against 2.4%. The run failed rather than stayed open because the clock slew row was written only after it had read the pending list, and one row (lvs) had nothing left under it; both are corrected.
Setup (+0.96 ps), routing, the kit's deck (80 of 400 windows), lvs, power, gatesim on the final netlist, bench, coverage, mutants and the logic checks pass; `runs/signoff.csv` holds its figures.
Run 13 ran the flow of commit 2528006 in a build folder of its own; the committed flow is that flow again, with the ECO stage of commit ac5075e, since the density cap tried in run 14 was taken out. `make signoff` has not yet been run from a clean checkout.
The RTL is frozen at commit 9631f05, with the outline fixed at 400 x 100 um (specification, section on RTL freeze).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Local launch rate, workload run | 1000 per 1000 core cycles | 1000 | bench, `test=workload`, commit aca2dc3 (`signoff run ... --only lock,design,bench,coverage,mutants`) |
| Forwarded work over the peer's capacity | 0 blocks | 0 | same run |
| Blocks forwarded in the workload run | about half | 484 per 1000 | same run |
| Queue head to first launch | at most 10 core cycles | 6 | same run, `test=latency` |
| Launch rate at 32 and 64 cores | 1000 at both | 1000 at 32 and at 64 cores | `scripts/launch_rate.sh`, commit 0c2e133 |
| Bench runs | all pass, under 40 s together | 11 of 11 pass, 4.2 s of simulation in all | pass: the run of the first row; time: the bench's runs at commit b0faa20 |
| Coverage | 90% of lines and branches | 97.6% of lines, 96.6% of branches | the run of the first row |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 18 of 20 | the run of the first row |
| Gate-level bench | every run on the synthesized and final netlist | 22 of 22 items pass on the synthesized netlist and run 13's final netlist, BIST runs among them | sign-off run of run 13 (`signoff run signoff/payette_cwd.toml -j 10 -D build=build/trial5b --record`), commit ac5075e |
| Logic checks | pass | size, equiv, structure, crossings and rtl pass on run 13's final netlist (rtl proves all but 88 of 33,700 points, which pass 20,000 random cycles) | same run |
| Instances | about 50,000 (32 to 64 cores) | 73,951 cells at synthesis; 80,143 standard cells and 12 macros after global routing, fillers and taps left out | synthesis of run 12 (same netlist as runs 10 and 13); `make design-figures FIGURES_STAGE=grouted` on run 13 |
| Utilization after global routing | 65% placed at most | 59.9% (cells and macros over the core); densest 10 um bin 72.3% at (311, 45) um in the seam region (missed there), tracker bins at most 60.0% | same |
| Starting utilization | 53% | 54.4% (18,503 um2 over 34,020 um2 of core) | frozen netlist, specification section on RTL freeze |
| Aspect ratio | about 6:1 | 4:1 die, 4.2:1 core (400 x 100 um die) | same |
| SLVT share | at most 25% of cells | 20.5% (16,438 of 80,143) on the final database, after the ECO's swaps | `make design-figures FIGURES_STAGE=final` on run 13 |
| Setup, every clock, mode and corner | met at sign-off | +0.96 ps worst (clk_core, SS); the flow read +1.0 ps on clk_core, +41.7 ps on clk_seam and +270.4 ps on clk_cfg after the ECO | sign-off run of run 13; `make final` on run 13 |
| Crossing and isolation bounds | met | +29.1 ps on extracted parasitics | `make final` on run 13 |
| Hold | met at SS and FF | -14.4 ps at SS (missed): 2 endpoints from `scan_in[1]`, in every mode and corner | sign-off run of run 13 |
| Global route overflow | none | 0 | run 13 (`make route`, commit 2528006) |
| Detailed route violations | none | 0 after eight passes (1 hour 48 minutes, twelve threads) | run 13 (`make droute`, commit 2fb8d23) |
| Clock skew, all sinks (own report) | under 60 ps | at SS: clk_core 64.9 ps (missed), clk_seam 32.7 ps, clk_cfg 12.1 ps; at FF 58.0, 23.7 and 9.0 ps; the same in all three modes, macros included | clock report on run 13's final database with the sign-off run's SS and FF parasitics |
| Clock slew (own report) | Liberty and SDC limits | worst 140.6 ps against 320 ps (clk_core root input); clk_seam 28.5 ps against 227 ps at an SRAM clock pin | same |
| Power | reported, SRAMs at the specification's 2.5 mW each | 86.43 mW | sign-off run of run 13 |
| IR drop, static | at most 2.4% | VDD 7.49%, VSS 4.33%, VDD_SEAM 3.91% (all missed), from the bumps in `signoff/bumps.toml` | same |
| Protocol models | pass in under 5 minutes each | tracker 2.9M states in 184 s, seam scenarios 0 to 9 at most 85 s | `make model`, commit 1d243f8 |

## Open items

- The sign-off run of run 13 fails on hold (2 endpoints behind `scan_in[1]`, -14.4 ps), data slew (119 pins, worst 0.391 ns), clock slew at TT (2 pins, 80.6 ps), three unbuffered scan inputs and static IR drop on all three nets; each is a row of `signoff/pending` with its cause.
- `make signoff` has not been run from a clean checkout: the flow through detailed route takes about 3 hours on this machine (run 13: clock trees, global route and detailed route), which did not fit beside the sign-off runs of this milestone. Run 13 ran the flow of commit 2528006, which the committed flow equals through detailed routing; its ECO stage was run by hand in two steps and then committed as `flow/eco.tcl` and `flow/eco_apply.tcl` (commit ac5075e).
- The ECO stage keeps every wire: it repairs setup by threshold swaps only. A routed ECO (legalized new cells, their nets routed again) routed every net again on run 13 and was stopped, rebuffering needs global routes that the routed database lacks (RSZ-0074), and the resizer's own threshold move crashed (runs record of run 13). So hold, slew and the unbuffered scan inputs are not repaired after routing.
- IR drop misses on all three nets, worst at the SRAMs (design review, row B3, for VDD_SEAM); the cause is not diagnosed yet.
- clk_core's skew is 64.9 ps at SS (58.0 ps at FF), against 60 ps, on run 13's final database (pending row `clock-report:skew`); the sign-off's own clock check is listed above.
- The tracker loop's farthest data cell lies 95.7 um from its commit register on run 13's final database, against the 60 um of review row B1 (pending row `loop-path:distance`); its slack there is +1.3 ps.
- Placement leaves the densest 10 um bin at 72.3% after global routing, at the west mouth of the seam SRAM gap, over the 65% target; a density cap there moved the crowding to the east mouth (run 14) and was taken out.
- Detailed routing's first three passes cost 4 to 6 processor hours each over about 80,000 cells; early markers gather in the tracker's pin-dense bins (runs record of run 13). No cheaper route has been found.
- Two findings of the bench and the crossing review stand without an RTL change: isolation must fall only after a seam reset (now a rule of the interface note), and a re-base waits for room in the incoming walker while completions are held (verification note). The isolation pulse of `test=absent` relies on no message having crossed.
- Three mutants survive, within the bars: 23 of the whole draw and 92 and 102 of the control draw (the verification note explains why no test from the ports reaches them).
- The outline is 4:1 against the specification's 6:1, because the 84 um SRAM sets the core height.
- The design figures script counts the decaps that fill placed as cells, so on a final database its utilization (93.0% on run 13) is not comparable with the 65% target, which it judges after global routing.
- CI took 21.5 minutes in a dry run of commit 7a08cc5 against the 20-minute aim; the Icarus scan shift simulations of the placed netlist set that time.

## Tools

The project needs the `signoff` command of the machine, which is its sign-off.
It also uses Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models, with the ASAP7 platform of OpenROAD-flow-scripts where it is installed.

## Test command

CI runs `.ci/run`, whose test command is:

    signoff run signoff/payette_cwd.toml --only lock,design,bench,mutants

It runs beside the flow through global placement (`make place`), as do the four-state reset check and the isolation simulation with their planted faults.
Once the placed netlist exists, the scan shift simulation and its planted fault run beside `signoff run --early` on the placed database (`make early`), the floorplan and scan targets check with its planted faults, the flow's four stops on bad inputs, the design figures with the SLVT fault, the bump sources with a shifted bump array and the tracker loop report with its commit registers moved away.
A dry run from a clean clone of commit 7a08cc5 with an empty HOME passed (exit 0) in 21.5 minutes at low priority, beside the ECO stage and the first sign-off run of run 13, and one of commit a9705d5 in 24.9 minutes beside a sign-off run on four cores. The dry run of commit b7669ab took 24.4 minutes, that of commit 9895b90 28.1 and the serial CI of commit 1e1cc36 48.3. All are over the 20-minute aim.

## Make targets

| Target | What it does |
|---|---|
| `synth`, `floorplan`, `place` | Yosys synthesis, floorplan with power grid and scan flops, global placement, scan stitching and repair |
| `cts`, `route`, `droute`, `final`, `gds` | clock trees and repair, global route and repair, detailed route and fill, the ECO stage (SLVT swaps chosen on extracted timing, then made on the routed database), and the GDS from KLayout; each saves its database in `build/payette_cwd` |
| `signoff` | everything above from a clean checkout, then the whole `signoff run` and the project's own figures on the final database |
| `picture` | the layout picture of a stage (`PICTURE_STAGE`, default `placed`) |
| `early` | `signoff run --early` on the placed database |
| `check-floorplan`, `check-floorplan-fault` | the floorplan and scan targets check, and its planted faults |
| `check-flow-faults` | the flow's stops on an unconstrained endpoint, an unmatched constraint, an illegal macro and an open supply pin |
| `clock-report`, `design-figures` | skew, insertion delay and clock slew per clock, mode and corner; die, core, aspect ratio, utilization and SLVT share; each with a `-fault` twin |
| `loop-path` | the tracker's launch loop into its commit registers: worst slack and the farthest cell from the endpoint register (design review, row B1), with a `-fault` twin |
| `bump-sources` | writes `signoff/bumps.toml`, the bump feed points of the IR run, from the floorplan's grid (with a `-fault` twin) |
| `xprop-sim`, `iso-sim`, `scan-sim` | the four-state reset check, the isolation simulation and the scan shift simulation (`SCAN_STAGE`), each with a `-fault` twin |
| `model` | both Murphi models, the seam model in all ten scenarios (outside CI) |

`build/` holds every result and is not committed.
