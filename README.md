# Payette-CWD

Payette-CWD is the cross-die compute work distributor of a two-die GPU.
Each die carries one.
It takes grid descriptors from the command front end, walks their thread blocks, launches one block per core cycle on the least-loaded local core that fits it, and forwards batches of blocks to the peer die over a credit-based flit channel when the peer has more free capacity.
The block is one flat ASAP7 design at 800 MHz with twelve SRAM macros and one switched supply (VDD_SEAM) for the seam domain at its east end.

![Placed design of run 07, 400 x 100 um](runs/placed.png)

The block is **not signed off**.
Its flow has reached detailed routing: clock trees (run 08) and global routing with repair (run 09) are done and meet timing on the flow's estimates, but the first detailed route had 3,140 violations left after three passes and two and a half hours, and was stopped unfinished.
The ECO stage, the GDS and the full sign-off run in the `func`, `seam_off` and `shift` modes have therefore not run on a routed database.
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
| Gate-level bench | every run on the synthesized and final netlist | 22 of 22 items pass on the synthesized netlist and the clock-tree netlist | `signoff run -D stage=cts --only gatesim`, commit 0c2e133 |
| Logic checks | pass | size, equiv, structure and crossings pass; rtl fails (pending) | `signoff run -D stage=cts --only size,equiv,rtl,structure,crossings`, commit 15ef757 |
| Instances | about 50,000 (32 to 64 cores) | 73,822 cells at synthesis; 80,713 standard cells and 12 macros after global routing, fillers and taps left out | synthesis; `make design-figures FIGURES_STAGE=grouted` on run 09 |
| Utilization after global routing | 65% placed at most | 60.1% (cells and macros over the core) | same |
| Starting utilization | 53% | 54.4% (18,503 um2 over 34,020 um2 of core) | frozen netlist, specification section on RTL freeze |
| Aspect ratio | about 6:1 | 4:1 die, 4.2:1 core (400 x 100 um die) | same |
| SLVT share | at most 25% of cells | 18.7% (15,066 of 80,713) after global routing | same |
| WNS, clk_core (SS, 5% OCV) | met at sign-off | 0.0 ps at global route | run 09 (`make route`), propagated clocks, global-route parasitics |
| WNS, clk_seam | met at sign-off | +33.2 ps at global route | same |
| WNS, clk_cfg | met at sign-off | +201.9 ps at global route | same |
| Crossing and isolation bounds | met | +1.1 ps at global route | same |
| Hold | met at SS and FF | +10.0 ps at global route (10 ps margin) | same |
| Global route overflow | none | 0 | same |
| Detailed route violations | none | 3,140 after three passes, unfinished | run 09 (`make droute`), stopped |
| Clock skew at the registers (own report, SS) | under 60 ps | clk_core 54.3 ps, clk_seam 82.7 ps, clk_cfg 9.3 ps; all sinks with macros: 74.4 ps on clk_core | `scripts/clock_report.tcl` on the clock-tree database of run 08, placement estimates |
| Clock slew (own report) | Liberty and SDC limits | worst 206.4 ps against 320 ps, at a clk_seam leaf input | same |
| Protocol models | pass in under 5 minutes each | tracker 2.9M states in 184 s, seam scenarios 0 to 9 at most 85 s | `make model`, commit 1d243f8 |

## Open items

- Detailed routing, the ECO stage, the GDS and the full sign-off run (all groups, every mode and corner, with power and IR from the bumps in `signoff/bumps.toml`) have not run on a routed database. `make signoff` is written for them but has not been run from a clean checkout. Review rows B1 and B3 wait for those runs.
- The first detailed route of run 09 took 43 to 59 minutes a pass on eight threads and 28 GB, sharing the machine, and left 24,127, 3,984 and 3,140 violations after its first three passes. The router writes its markers only at the end, so their places are unknown; a restart with a report after every pass wrote none after its first pass (the same 24,127 violations, in 36 minutes alone on the machine) and was stopped. The suspects (hold buffers crowding the rows, the SRAMs' pin edges, M2) are not checked yet (runs record of run 09).
- The `rtl` check fails: 3,787 registers and 956 macro inputs of the netlist are not proved against the RTL (listed in `signoff/pending`). Equivalence with the synthesized netlist passes, and every bench run passes on the gate-level netlists. Synthesis merges and renames registers, and the next synthesis must keep register names before mapping.
- Clock skew over 60 ps on clk_seam (82.7 ps) and on clk_core with the macro pins (74.4 ps), and clock-tree slews up to 206 ps, from the own report on the clock-tree stage. The port registers' spread against the sign-off's 5% or 30 ps rule has not been judged yet.
- Two findings of the bench and the crossing review stand without an RTL change: isolation must fall only after a seam reset (now a rule of the interface note), and a re-base waits for room in the incoming walker while completions are held (verification note). The isolation pulse of `test=absent` relies on no message having crossed.
- Three mutants of the control draw survive (92, 102 and 107 in the control list; the verification note explains why no port test reaches 92 and 102), within the bar.
- The outline is 4:1 against the specification's 6:1, because the 84 um SRAM sets the core height.
- CI takes 43.7 minutes against the 20-minute aim.

## Tools

The project needs the `signoff` command of the machine, which is its sign-off.
It also uses Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models, with the ASAP7 platform of OpenROAD-flow-scripts where it is installed.

## Test command

CI runs `.ci/run`, whose test command is:

    signoff run signoff/payette_cwd.toml --only lock,design,bench,mutants

It runs beside the flow through global placement (`make place`).
CI then runs the four-state reset check and the isolation simulation with their planted faults, `signoff run --early` on the placed database (`make early`), the floorplan and scan targets check with its planted faults, the flow's four stops on bad inputs, the design figures with the SLVT fault, the bump sources with a shifted bump array, and the scan shift simulation with its planted fault.
A dry run from a clean clone of commit 80b8fe8 with an empty HOME passed in 43.7 minutes, over the 20-minute aim.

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
| `bump-sources` | writes `signoff/bumps.toml`, the bump feed points of the IR run, from the floorplan's grid (with a `-fault` twin) |
| `xprop-sim`, `iso-sim`, `scan-sim` | the four-state reset check, the isolation simulation and the scan shift simulation (`SCAN_STAGE`), each with a `-fault` twin |
| `model` | both Murphi models, the seam model in all ten scenarios (outside CI) |

`build/` holds every result and is not committed.
