# Payette-CWD

Payette-CWD is the cross-die compute work distributor of a two-die GPU.
Each die carries one.
It takes grid descriptors from the command front end, walks their thread blocks, launches one block per core cycle on the least-loaded local core that fits it, and forwards batches of blocks to the peer die over a credit-based flit channel when the peer has more free capacity.
The block is one flat ASAP7 design at 800 MHz with twelve SRAM macros and one switched supply (VDD_SEAM) for the seam domain at its east end.

![Placed design of run 07, 400 x 100 um](runs/placed.png)

The block is **not signed off**.
Its flow has reached detailed routing, and no database has yet been routed, extracted and signed off as a whole.
The detailed routes of runs 09 and 11 both came down to two markers, where two stacked seam SRAMs meet; run 09's database was lost when fill failed after it, and run 11's route was stopped in its last passes at the end of the session (runs records of runs 09 and 11). The floorplan now separates those SRAMs, and fill is mended.
Runs 10 and 11 then made the netlist again with register names kept, so that the sign-off's `rtl` check passes, and rebuilt the clock trees with skew under 60 ps; run 11 meets timing at global route.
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
| Gate-level bench | every run on the synthesized and final netlist | 22 of 22 items pass on the synthesized netlist and the global-routed netlist of run 10 (the final netlist is not made yet) | `signoff run -D build=build/trial -D stage=grouted --only size,equiv,rtl,structure,crossings,gatesim`, commit 0a4955a |
| Logic checks | pass | size, equiv, structure, crossings and rtl pass on run 10 after global routing (rtl proves all but 88 of 33,700 points, which pass 20,000 random cycles) | same run |
| Instances | about 50,000 (32 to 64 cores) | 73,951 cells at synthesis; 80,334 standard cells and 12 macros after global routing, fillers and taps left out | synthesis of run 10; `scripts/design_figures.tcl` on the global-routed database of run 11 |
| Utilization after global routing | 65% placed at most | 59.9% (cells and macros over the core); densest 10 um bin 61.6%, tracker bins at most 60.9% | same |
| Starting utilization | 53% | 54.4% (18,503 um2 over 34,020 um2 of core) | frozen netlist, specification section on RTL freeze |
| Aspect ratio | about 6:1 | 4:1 die, 4.2:1 core (400 x 100 um die) | same |
| SLVT share | at most 25% of cells | 19.5% (15,703 of 80,334) after global routing | same |
| WNS, clk_core (SS, 5% OCV) | met at sign-off | 0.0 ps at global route | run 11 (`flow/route.tcl`), propagated clocks, global-route parasitics |
| WNS, clk_seam | met at sign-off | +40.1 ps at global route | same |
| WNS, clk_cfg | met at sign-off | +230.2 ps at global route | same |
| Crossing and isolation bounds | met | +1.4 ps at global route | same |
| Hold | met at SS and FF | +10.0 ps at global route (10 ps margin) | same |
| Global route overflow | none | 0 | same |
| Detailed route violations | none | 2 (M4 spacing where stacked seam SRAMs meet) in both routes; neither database kept | run 09, third start of `make droute`, lost in fill; run 11 (`flow/droute.tcl`), stopped in its late passes |
| Clock skew, all sinks (own report, SS, func) | under 60 ps | clk_core 48.7 ps, clk_seam 51.7 ps, clk_cfg 6.5 ps, macros included | `scripts/clock_report.tcl` on the clock-tree database of run 11, placement estimates; other corners and modes not run |
| Clock slew (own report) | Liberty and SDC limits | worst 189.8 ps against 320 ps (clk_core root input); clk_seam at most 128.1 ps | same |
| Protocol models | pass in under 5 minutes each | tracker 2.9M states in 184 s, seam scenarios 0 to 9 at most 85 s | `make model`, commit 1d243f8 |

## Open items

- No database has been routed in detail, extracted and signed off: the ECO stage, the GDS and the full sign-off run (all groups, every mode and corner, with power and IR from the bumps in `signoff/bumps.toml`) have not run, and `signoff run --only power,ir` on the global-routed database of run 11 could not run (extraction found no routed net). `make signoff` is written for them but has not been run from a clean checkout. Review rows B1 (the loop's extracted path) and B3 (IR on VDD_SEAM) wait for those runs.
- Detailed routing is slow, and the two markers where the stacked seam SRAMs met kept both routes going to the router's last pass. Run 09's route took 3 hours on eight threads and was lost in fill (mended since); run 11's, on twelve threads, reached those same two markers after 2 hours and was stopped in its twelfth pass, since the passes left would have run past the end of the session, before it saved a database (runs records of runs 09 and 11). The floorplan change that separates the SRAMs came after run 11's placement. The next route should start from the new floorplan and limit its passes once the count stops falling.
- Clock skew and slew are measured on the clock-tree stage of run 11 at SS in func only (pending row `clock-report:skew`); the port registers' spread against the sign-off's 5% or 30 ps rule has not been judged yet.
- Two findings of the bench and the crossing review stand without an RTL change: isolation must fall only after a seam reset (now a rule of the interface note), and a re-base waits for room in the incoming walker while completions are held (verification note). The isolation pulse of `test=absent` relies on no message having crossed.
- Three mutants survive, within the bars: 23 of the whole draw and 92 and 102 of the control draw (the verification note explains why no test from the ports reaches them).
- The outline is 4:1 against the specification's 6:1, because the 84 um SRAM sets the core height.
- CI takes 28 minutes in a dry run against the 20-minute aim; the two Icarus scan shift simulations of the placed netlist set that time.

## Tools

The project needs the `signoff` command of the machine, which is its sign-off.
It also uses Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models, with the ASAP7 platform of OpenROAD-flow-scripts where it is installed.

## Test command

CI runs `.ci/run`, whose test command is:

    signoff run signoff/payette_cwd.toml --only lock,design,bench,mutants

It runs beside the flow through global placement (`make place`), as do the four-state reset check and the isolation simulation with their planted faults.
Once the placed netlist exists, the scan shift simulation and its planted fault run beside `signoff run --early` on the placed database (`make early`), the floorplan and scan targets check with its planted faults, the flow's four stops on bad inputs, the design figures with the SLVT fault, the bump sources with a shifted bump array and the tracker loop report with its commit registers moved away (added after the dry run below).
A dry run from a clean clone of commit 9895b90 with an empty HOME passed in 28.1 minutes, at low priority beside the main flow on six threads; the scan shift simulations took 17 of them, after placement. The serial CI of commit 1e1cc36 took 48.3 minutes. Both are over the 20-minute aim.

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
