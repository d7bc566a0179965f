# Payette-CWD

Payette-CWD is the cross-die compute work distributor of a two-die GPU.
Each die carries one.
It takes grid descriptors from the command front end, walks their thread blocks, launches one block per core cycle on the least-loaded local core that fits it, and forwards batches of blocks to the peer die over a credit-based flit channel when the peer has more free capacity.
The block is one flat ASAP7 design at 800 MHz with twelve SRAM macros and one switched supply (VDD_SEAM) for the seam domain at its east end.

![Global-routed design of run 12, 400 x 100 um](runs/grouted.png)

The block is **not signed off**.
Its flow has reached detailed routing three times, and no database has yet been routed, extracted and signed off as a whole.
Run 12, the committed flow from an empty build folder, met timing at global route with no overflow, but its detailed route fell only to 72 markers in eight passes, each late pass held by single slow workers for up to 17 minutes, and was stopped at 3 hours 10 minutes without a saved database (runs record of run 12).
The layout picture shows a suspected cause, not yet confirmed by a route: the gap left between the stacked seam SRAMs held 227 cells, 98 of them flops, in 1.8 um of rows, beside the densest bin of the core. The floorplan now narrows that gap to 3.78 um, inside the SRAMs' halos, so that it holds no row. Run 13 on it met timing at global route with no overflow (clk_core +0.1 ps, clk_seam +19.6 ps, bounds +13.1 ps, hold +10.0 ps), but the displaced cells raised the densest bin, at the gap's west mouth, from 64.9% to 72.3%; its detailed route was started at the end of the session (runs record of run 13).
The ECO stage, the GDS and the full sign-off run in the `func`, `seam_off` and `shift` modes have therefore still not run on a routed database.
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
| Gate-level bench | every run on the synthesized and final netlist | 22 of 22 items pass on the synthesized netlist and the global-routed netlist of run 10 (the final netlist is not made yet) | `signoff run -D build=build/trial -D stage=grouted --only size,equiv,rtl,structure,crossings,gatesim`, commit 0a4955a |
| Logic checks | pass | size, equiv, structure, crossings and rtl pass on run 10 after global routing (rtl proves all but 88 of 33,700 points, which pass 20,000 random cycles) | same run |
| Instances | about 50,000 (32 to 64 cores) | 73,951 cells at synthesis; 80,226 standard cells and 12 macros after global routing, fillers and taps left out | synthesis of run 12 (same netlist as run 10); `make design-figures FIGURES_STAGE=grouted` on run 12, commit 5afe860 |
| Utilization after global routing | 65% placed at most | 59.9% (cells and macros over the core); densest 10 um bin 64.9%, tracker bins at most 59.8% | same |
| Starting utilization | 53% | 54.4% (18,503 um2 over 34,020 um2 of core) | frozen netlist, specification section on RTL freeze |
| Aspect ratio | about 6:1 | 4:1 die, 4.2:1 core (400 x 100 um die) | same |
| SLVT share | at most 25% of cells | 19.7% (15,769 of 80,226) after global routing | same |
| WNS, clk_core (SS, 5% OCV) | met at sign-off | +0.4 ps at global route | run 12 (`make route`, commit 9895b90), propagated clocks, global-route parasitics |
| WNS, clk_seam | met at sign-off | +8.7 ps at global route | same |
| WNS, clk_cfg | met at sign-off | +286.7 ps at global route | same |
| Crossing and isolation bounds | met | 0.0 ps at global route | same |
| Hold | met at SS and FF | +10.0 ps at global route (10 ps margin) | same |
| Global route overflow | none | 0 | same |
| Detailed route violations | none | 72 after eight passes, stopped without a database; runs 09 and 11 ended at 2 (M4 spacing where stacked seam SRAMs met) | run 12 (`make droute`, commit 5afe860); runs records of runs 09, 11 and 12 |
| Clock skew, all sinks (own report) | under 60 ps | at SS: clk_core 63.4 ps (missed), clk_seam 22.2 ps, clk_cfg 30.1 ps; at FF: 54.5, 17.0 and 26.9 ps; the same in all three modes, macros included | `make clock-report FIGURES_STAGE=cts` on run 12's clock-tree database, placement estimates |
| Clock slew (own report) | Liberty and SDC limits | worst 193.9 ps against 320 ps (clk_core root input); clk_seam at most 65.8 ps | same |
| Protocol models | pass in under 5 minutes each | tracker 2.9M states in 184 s, seam scenarios 0 to 9 at most 85 s | `make model`, commit 1d243f8 |

## Open items

- No database has been routed in detail, extracted and signed off: the ECO stage, the GDS and the full sign-off run (all groups, every mode and corner, with power and IR from the bumps in `signoff/bumps.toml`) have not run, and power and ir cannot run before detailed routing (extraction found no routed net). `make signoff` is written for them but has not been run from a clean checkout. Review rows B1 (the loop's extracted path) and B3 (IR on VDD_SEAM) wait for those runs. The kit's deck passes on the GDS of run 12's global-routed database (80 of 400 windows), so the grid, taps, cells and macros hold its rules there.
- Detailed routing is slow and has not converged. Run 09 took 3 hours on eight threads and run 11 2 hours on twelve to reach two markers where the stacked seam SRAMs met; run 12, with the SRAMs separated, took 3 hours 10 minutes to reach 72 markers, its late passes held by single workers, and was stopped (runs records of runs 09, 11 and 12). The cells packed into the gap between the separated SRAMs are the suspected cause; the gap now lies inside the SRAMs' halos, and that has not yet been through a detailed route. Every pass also costs 2.5 to 6 processor hours over about 80,000 cells, which has no diagnosis yet.
- Clock skew and slew are measured on run 12's clock-tree database with placement estimates, at both corners and in all three modes: clk_core's skew is 63.4 ps at SS against the report's 60 ps (pending row `clock-report:skew`). The port registers' spread against the sign-off's 5% or 30 ps rule has not been judged yet.
- On run 13's floorplan the bin in front of the outgoing seam SRAMs' pins at mid-height held 72.3% after global routing, over the 65% target. A 45% density cap there for global placement, now in the flow, took the densest placed bin from 70.9% to 62.7% in a placement trial; it has not been through the later stages (runs record of run 13).
- The tracker loop's farthest data cell lies 92.9 um from its commit register at run 12's global route, against the 60 um of review row B1 (pending row `loop-path:distance`); its slack there is +9.1 ps.
- Two findings of the bench and the crossing review stand without an RTL change: isolation must fall only after a seam reset (now a rule of the interface note), and a re-base waits for room in the incoming walker while completions are held (verification note). The isolation pulse of `test=absent` relies on no message having crossed.
- Three mutants survive, within the bars: 23 of the whole draw and 92 and 102 of the control draw (the verification note explains why no test from the ports reaches them).
- The outline is 4:1 against the specification's 6:1, because the 84 um SRAM sets the core height.
- CI takes 24.4 minutes in a dry run against the 20-minute aim; the Icarus scan shift simulations of the placed netlist set that time.

## Tools

The project needs the `signoff` command of the machine, which is its sign-off.
It also uses Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models, with the ASAP7 platform of OpenROAD-flow-scripts where it is installed.

## Test command

CI runs `.ci/run`, whose test command is:

    signoff run signoff/payette_cwd.toml --only lock,design,bench,mutants

It runs beside the flow through global placement (`make place`), as do the four-state reset check and the isolation simulation with their planted faults.
Once the placed netlist exists, the scan shift simulation and its planted fault run beside `signoff run --early` on the placed database (`make early`), the floorplan and scan targets check with its planted faults, the flow's four stops on bad inputs, the design figures with the SLVT fault, the bump sources with a shifted bump array and the tracker loop report with its commit registers moved away.
A dry run from a clean clone of commit b7669ab with an empty HOME passed in 24.4 minutes, at low priority beside a trial flow on six threads: synthesis and placement took 10.5 minutes, and the scan shift simulations, whose four phases now run side by side, 13.4 after placement. The dry run of commit 9895b90 took 28.1 minutes and the serial CI of commit 1e1cc36 48.3. All are over the 20-minute aim.

## Make targets

| Target | What it does |
|---|---|
| `synth`, `floorplan`, `place` | Yosys synthesis, floorplan with power grid and scan flops, global placement, scan stitching and repair |
| `cts`, `route`, `droute`, `final`, `gds` | clock trees and repair, global route and repair, detailed route and fill, the ECO stage on the extracted database, and the GDS from KLayout; each saves its database in `build/payette_cwd` |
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
