# Payette-CWD

Payette-CWD is the cross-die compute work distributor of a two-die GPU.
Each die carries one.
It takes grid descriptors from the command front end, walks their thread blocks, launches one block per core cycle on the least-loaded local core that fits it, and forwards batches of blocks to the peer die over a credit-based flit channel when the peer has more free capacity.
The block is one flat ASAP7 design at 800 MHz with twelve SRAM macros and one switched supply (VDD_SEAM) for the seam domain at its east end.
The RTL is frozen at commit 9631f05, with the outline fixed at 400 x 100 um (specification, section on RTL freeze).

![Floorplan of run 17: macros, seam region, isolation slice and pins by interface](runs/floorplan.png)

The picture is drawn by `make floorplan-picture` from the final database of run 17.

## Status

The current release is 1.1, the design of run 20 (runs record of run 20): `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` in a clean clone, which rebuilt release 1.0 byte for byte as run 17's final database and then applied release 1.1's ECO to it.
Release 1.2, which adds spare cells, has been built in a development run only (run 21, section Release 1.2 below).
The table below gives release 1.1's figures from run 20 beside release 1.0's from run 17 (`make signoff` in a clean clone, whose stages all come from the scripts of commit 36579f1), unless a row names another run or commit.
Both sign-off configurations end in **SIGNOFF PASS**: release 1.0 with 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable), release 1.1 with 28 (lock, antenna, rebuilt, levels, faults and record not applicable), and 29 in its release run, the record among them.
Of the project's own figures that `make signoff` runs after each, only the tracker loop's distance bound misses, so `make signoff` ends with a non-zero exit on that check alone.
The block is therefore **not signed off** as a whole: the sign-off command passes, also with its release bars, and four targets that the project measures itself stay open in `signoff/pending`, the loop bound and the densest bin after three attempts each, and the outline's two fixed at RTL freeze.
Figures that rest on the abstract SRAM models (power, IR drop, and timing to and from the twelve macros) are estimates, since the fakeram and fakeregfile macros have Liberty and LEF views only.

Closed on run 17, and held by release 1.1 in run 20:

- Every sign-off check: setup, hold, electrical, clocks, routing, drc, lvs, power, ir, gatesim, rtl, equiv, crossings, the bench, coverage and mutants among them.
- Static IR drop on the grid of commit e6fd34e: VDD 1.95%, VSS 1.22%, VDD_SEAM 1.42% against 2.4% (run 15: 4.39% and 2.87%, missed).
- Detailed routing on that grid converged to no marker in twelve passes; the last eight markers lay in one spot where the clock gates of six tracker cores stand together, and the router's stubborn-tiles pass cleared them.
- The ECO stage repairs on the routed database: it swapped 741 cells to SLVT, added four hold buffers and two slew buffers, sized four cells, legalized the ten changed cells with every other cell held, and routed only the nets that changed, for setup +5.2 ps and hold +1.5 ps at sign-off (run 15: +0.94 and +0.37 ps).
- The own clock skew, scan shift simulation of the final netlist, launch rate at 32 and 64 cores, and the isolation simulation on the final netlist with every seam net forced to X.
- The hand-off Liberty models match flat timing within 0.2 ps at SS, TT and FF on release 1.1's final database in run 20 (`make handoff-eco1-compare`), and by the same figures on release 1.0's: they are written without port drivers, and each clock-to-output table holds the flat delay and slew at the pin for each external load, so that the resistance between an output buffer and its pin is in it (integration notes, boundary comparison; before: +38.5 ps at SS with the drivers, then -5.9 ps at FF with the buffer's own table, on run 17's final database).
- Release 1.1's ECO on release 1.0's routed database: 103 cells brought in and 23 swept, then 15 SLVT swaps and one hold buffer, with no other cell moved and no router marker; ports, pins, pin order, outline and placement unchanged but the 23 listed removals (frozen check), setup +5.37 ps and hold +1.20 ps in every mode at every corner.

Open:

- The tracker loop's farthest data cell lies 107.4 um from its commit register on run 17's final database and on release 1.1's, against the 60 um of review row B1, with +8.8 and +8.2 ps of slack (row `loop-path-distance`). A fence of the registers alone, a fence of their whole fan-in cone and the table banks moved beside the launch pins all missed (runs records of runs 16 and 18). The worst paths start at the table banks, which the plan places beside the launch pins.
- The densest 10 um bin is 72.6% at the west mouth of the seam SRAM gap, over the plan's 65% (row `densest-bin`), after three attempts.
- The outline is 4:1 against the requirements' 6:1 and starts at 54.4% against 53% (rows `aspect-ratio` and `starting-utilization`), both fixed at RTL freeze by the 84 um SRAM height and the 50 um bump pitch.
- The command counts each SRAM at its Liberty power plus the locked 2.5 mW (4.8 to 6.9 mW), where the specification takes 2.5 mW, so its IR load is heavier than the specification's; nothing fails on it.
- Two findings of the bench and the crossing review stood without an RTL change in release 1.0: isolation must fall only after a seam reset (a rule of the interface note), against which release 1.1 now fails safe by holding the clamps, and a re-base waits for room in the incoming walker while completions are held (verification note), which stands in release 1.1 too.
- Three mutants survive within the bars: 23 of the whole draw and 92 and 102 of the control draw (verification note), the same three in release 1.1's draw.

## Release 1.0

Release 1.0 is the design of run 17: `make signoff` in a clean clone (stages from the scripts of commit 36579f1), then `signoff run signoff/payette_cwd.toml --release -j 12` and `make handoff` in the same clone at commit 96697af, whose later commits change no stage's input.

- Verdict of the release run: **SIGNOFF PASS**, 28 checks passed (the record among them, against `runs/signoff.csv`), lock, frozen, antenna, rebuilt, levels and faults not applicable, in 1,056 s.
- Its bench's workload run: 1000 local launches per 1000 core cycles, 484 per 1000 forwarded, 0 blocks over the peer's capacity, 6 cycles from queue head to first launch.
- Delivered views (`make handoff`): the GDS, the abstract LEF, the netlist, Liberty timing models and SPEF at SS, TT and FF, the SDC of `func`, `seam_off` and `shift`, and the UPF; the integration notes (`doc/integration.rst`) describe them.
- Open in 1.0: the tracker loop bound, the densest bin, the aspect ratio, the starting utilization and the hand-off models' boundary timing, each in `signoff/pending` with its figure and cause. The hand-off models as delivered with 1.0 missed flat timing by up to 38.5 ps; `make handoff` now writes them without port drivers and with flat output tables, within 0.2 ps on the same database (Status). The sign-off command passes, but the block is not signed off as a whole while `make signoff` fails on the loop bound.

## Release 1.1

Release 1.1 makes the block fail safe when the power controller lowers `pwr_iso_en` without a seam reset: the clamps then stay on until a qualifying seam reset has been seen and released, and `STATUS.ISO_HELD` shows it (interface note, section on power control; `ID.REVISION` 0x02).
It is a functional ECO on release 1.0's final database: the RTL, model and bench changes are the patches in `eco/`, which `make` applies to a copy in `build/eco1/src`, and `flow/payette_cwd/eco1.tcl` brings the changed cones of the patched synthesis into the routed database, places and legalizes them with every other cell held, routes only their nets, and hands over to the repair and extraction stage. `signoff/payette_cwd_eco1.toml` is its sign-off configuration, with a frozen table from release 1.0's final database and goals on the ECO's size.
The change went through its own review (design review, rows R1 to R6).

Release 1.1 is the design of run 20 (runs record of run 20): `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` in a clean clone with an empty build folder, started at commit cb72259 and continued, with no stage input changed, at commit ed3cfe0 from its global route and at commit b8aa549 from the ECO's routed database; then `signoff run signoff/payette_cwd_eco1.toml --release -j 12` at commit b8aa549 and `make handoff` at commit 3b16795, which changes no stage input, in the same clone.

- Verdict of the release run: **SIGNOFF PASS**, 29 checks passed (the record among them, 24 of 24 against `runs/signoff.csv`), lock, antenna, rebuilt, levels and faults not applicable, in 1,168 s.
- The ECO's sign-off run in `make signoff` (with `--record`, which wrote the `payette_cwd_eco1` rows of `runs/signoff.csv`): SIGNOFF PASS, 28 checks; setup +5.37 ps (SS, func and seam_off) and hold +1.20 ps (FF, every mode) against release 1.0's +5.23 and +1.48 ps; IR drop 1.95% (VDD), unchanged; power 86.45 mW (release 1.0: 86.44 mW).
- The frozen check against release 1.0's final database: no change in ports, pins, pin order, outline or placement beyond the 23 listed removals, 0 cells moved. The ECO's goals: 104 cells added (at most 130: the ECO's 103 and one hold buffer), 23 removed (at most 30), 15 resized (the SLVT swaps), 452 nets routed again (at most 600).
- The ECO: 15 changed cone roots (11 new registers and the data pins of `seam_iso` and of `cfg_rdata` bits 8, 9 and 18), 92 gates and 11 registers brought in, 23 cells swept; the ECO's route took 933, 165, 134, 14, 11, 11 and 0 markers, the repair stage's 75, 73, 76, 5, 5 and 0. Release 1.0's database was rebuilt byte for byte in the same run, and its own sign-off run passed as before. The picture `runs/eco1_final.png` marks the ECO's cells.
- Bench of the patched RTL: 12 of 12 runs (17 items) pass, and on the synthesized and final netlists 24 of 24; 97.6% of lines and 96.75% of branches covered; mutants 29 of 30 and 18 of 20; the workload run gives 1000 local launches per 1000 core cycles, 484 forwarded, 0 blocks over the peer's capacity and 6 cycles from queue head to first launch, as in release 1.0.
- Own scripts on the ECO's final database: clock skew and slew, scan shift, the gate-level isolation simulation in its isolated and hold cases (its two faults fail), the design figures and the launch rate (1000 at 32 and 64 cores) pass; the tracker loop misses its distance bound as in release 1.0.
- Delivered views: `make handoff` writes release 1.1's in `build/payette_cwd_eco1/handoff` (and release 1.0's in `build/payette_cwd/handoff`); `make handoff-eco1-compare` reads -0.2 ps at SS (`d2d_tx_flit[110]`), -0.1 ps at TT and -0.1 ps at FF against flat timing, within the 5 ps tolerance, and its two faults fail; the integration notes give the table.
- Open in 1.1: the tracker loop bound (107.4 um, slack +8.2 ps), the densest bin (72.6%), the aspect ratio and the starting utilization, each in `signoff/pending` with its figure and cause and unchanged by the ECO; `make signoff` still ends with a non-zero exit on the loop bound. The hand-off models' limits at the top level stand as in release 1.0, and hold into the `desc_data` pins needs at least the constraints' driver there (integration notes, timing models).

## Release 1.2 (in development)

Release 1.2 puts 882 spare cells into the base layers, in 42 clusters of 21 (32 always-on and 10 on `VDD_SEAM` in the seam region) with 210 tie cells, so that a fix after the base layers are made can be done in metal and vias alone (floorplan note, spare cells).
It is an ECO on release 1.1's final database: `flow/payette_cwd/eco2.tcl` picks the cluster points from the placed design (`flow/spare_plan.py`, from the plan in `flow/payette_cwd/spares.json`), places the spares and their tie cells with every other cell held, marks them FIRM and don't-touch, routes only the tie nets and hands over to the repair and extraction stage.
`signoff/payette_cwd_eco2.toml` is its sign-off configuration, with release 1.1's design file and netlist, a frozen table from release 1.1's final database and goals from the plan.
`scripts/check_spares.tcl` (`make check-spares`, with two faults) checks the spares, and `flow/spare_map.py` with `flow/spare_map.tcl` (`make spare-map`) maps a patch onto them.

Release 1.2 has been built only in a development run (runs record of run 21), from copies of run 20's release 1.0 and 1.1 folders. Its release run, `make signoff` from a clean checkout with an empty build folder and then `signoff run signoff/payette_cwd_eco2.toml --release` and `make handoff`, has been started (run 22, a clean clone of commit 710e93c) and is not finished, so release 1.1 stays the current release. Its first part rebuilt release 1.0 byte for byte as run 20 (final database and netlist; the GDS differs only in its date records) with SIGNOFF PASS, and release 1.1's ECO up to its routed database, again byte for byte run 20's (runs record of run 22).

- ECO: 1,092 cells added, none moved or removed; the tie nets' route took 790, 598, 599, 68, 5, 5 and 0 markers (57 min, 37.1 GB); the repair stage changed nothing.
- Spare check on the final database: every cluster full, every input tied to a tie cell of its own domain, outputs open, spare flops off the clock tree and the chains, none in the other domain or at the seam SRAM gap's mouths; reach 28.9 um (always-on) and 27.9 um (seam) against 30 um; densest bin holding a spare 61.4% against 65%. Both faults fail as they must.
- Sign-off of the development run's final database: **SIGNOFF PASS**, 30 checks passed (goals and the record among them; antenna, rebuilt, levels and faults not applicable). The run's first sign-off run had failed on one goal, 717 nets routed again against a first bound of 600, which the configuration now sets at 800 from the 42 clusters (runs record of run 21). The frozen check reads no change in ports, pins, pin order, outline or placement, and 1,092 cells added, none removed, moved or resized; the logic and clock-tree checks except the 84 spare flops.
- Against release 1.1: setup +5.13 ps (+5.37), hold +1.61 ps (+1.20), IR drop 1.95% / 1.22% / 1.42% (unchanged), power 86.456 mW (86.454), densest bin 72.6% (unchanged), 80,424 design cells with the spares counted apart.
- Release 1.1's patch mapped onto the spares, as a count: 119 cells, all assigned, 73 within 30 um; the longest distance 61.6 um, and AND2, OA211 and NOR2 the kinds most short, so a fix of that size stays a base-layer ECO.
- Hand-off views of the development run, with the spare inventory (`payette_cwd_spares.csv`): `make handoff-eco2-compare` reads -0.2 ps at SS, -0.1 ps at TT and +0.1 ps at FF against flat timing, within 5 ps, and its faults fail.
- Own scripts on its final database: design figures, clock skew and slew, scan shift (84 spare flops off the chains), the gate-level isolation simulation (1,092 spare cells left out) and its fault pass; the tracker loop misses its distance bound as before.
- Open in 1.2: the rest of the release run (release 1.1's repair stage and sign-off, release 1.2, the release run of its configuration and its hand-off views), which will also show whether release 1.1's final database still comes out byte for byte with this commit's scripts; the tracker loop bound, the densest bin, the aspect ratio and the starting utilization, unchanged. The spares' don't-touch marks hold against tie repair in a trial, but `remove_buffers` removes spare buffers named to it despite them, so no later stage may call it on spares (runs record of run 21).

## Targets and results

| Target | Specification | Release 1.1 (run 20) | Release 1.0 (run 17) | Source |
|---|---|---|---|---|
| Local launch rate, workload run | 1000 per 1000 core cycles | 1000 | 1000 | sign-off and release runs (bench `test=workload`) |
| Forwarded work over the peer's capacity | 0 blocks | 0 | 0 | sign-off and release runs |
| Blocks forwarded in the workload run | about half | 484 per 1000 | 484 per 1000 | sign-off and release runs |
| Queue head to first launch | at most 10 core cycles | 6 | 6 | sign-off run (bench `test=latency`) |
| Launch rate at 32 and 64 cores | 1000 at both | 1000 at 32 and at 64 cores | 1000 at 32 and at 64 cores | `scripts/launch_rate.sh` in `make signoff` (the patched copy's for 1.1) |
| Bench runs | all pass, under 40 s together | 12 of 12 pass (17 items); the sign-off run's `rtl_simulation_s` reads 2.2 s | 11 of 11 pass; 4.2 s of simulation in all at commit b0faa20 | sign-off run |
| Coverage | 90% of lines and branches | 97.6% of lines, 96.75% of branches | 97.6% of lines, 96.6% of branches | sign-off run |
| Mutants | 85% of the whole draw, 70% of the control draw | 29 of 30 (96.7%), and 18 of 20 (90%) | 29 of 30 (96.7%), and 18 of 20 (90%) | sign-off run |
| Gate-level bench | every run on the synthesized and final netlist | 24 of 24 pass | 22 of 22 pass; on the final netlist the memory test passes on every macro and reports the first failing address of each planted stuck-at-1 bit (51, 71 and 90 for the three macro kinds) | sign-off run (gatesim) |
| Logic checks | pass | size, equiv (against the patched synthesis), structure, crossings and rtl pass (rtl proves all but 88 of 10,800 registers' next states, which 64 random runs of 20,000 cycles find equal) | size, equiv, structure, crossings and rtl pass (rtl proves all but 88 of 10,789 registers' next states, which 64 random runs of 20,000 cycles find equal) | sign-off run |
| Instances | about 50,000 (32 to 64 cores) | 73,934 cells at synthesis; 80,424 standard cells and 12 macros on the final database, fillers, decaps and taps left out | 73,951 cells at synthesis; 80,343 standard cells and 12 macros | `make design-figures FIGURES_STAGE=final` (for 1.1 in `make signoff-eco1`) |
| Utilization | 65% placed at most, no region above about 65% | 60.0% of the core in cells and macros; densest 10 um bin 72.6% at (311, 45) um in the seam region (missed), tracker bins at most 60.0% | the same | design figures |
| Starting utilization | 53% | 54.4% (18,503 um2 over 34,020 um2 of core) (missed) | the same | frozen netlist (specification, section on RTL freeze) |
| Aspect ratio | about 6:1 | 4:1 die, 4.2:1 core (missed) | the same | frozen outline; design figures |
| Die area | at most 41,000 um2 | 40,000 um2 | 40,000 um2 | sign-off run (goals) |
| SLVT share | at most 25% of cells | 20.7% (16,628 of 80,424) | 20.6% (16,580 of 80,343) | design figures |
| Setup, every clock, mode and corner | met at sign-off | +5.37 ps worst (SS, func and seam_off) | +5.23 ps worst (SS, func and seam_off) | sign-off run |
| Hold | met at SS and FF | +1.20 ps worst (FF, every mode) | +1.48 ps worst (FF, func and seam_off) | sign-off run |
| Global route overflow | none | 0 (the ECO's global route) | 0 | flow logs |
| Detailed route violations | none | 0 after the ECO's route (seven passes) and the repair stage's (six) | 0 after twelve passes, and 0 after the ECO stage's route | flow logs; the sign-off's routing check finds no marker, open or short in either |
| Clock skew, all sinks (own report) | under 60 ps | at SS clk_core 52.7 ps, clk_seam 32.0 ps | at SS clk_core 53.0 ps, clk_seam 32.0 ps | clock report on the final database with the sign-off run's parasitics |
| Clock slew at TT, register pins | at most 60 ps (sign-off) | 37.3 ps worst, 0 of 10,469 pins over | 37.3 ps worst, 0 of 10,458 pins over | sign-off run |
| Clock slew (own report) | Liberty and SDC limits | worst 140.1 ps against 320 ps (clk_core root input) | worst 140.0 ps against 320 ps | clock report |
| Tracker loop (review row B1) | slack not negative, within 60 um of the commit register | +8.2 ps; 107.4 um (missed) | +8.8 ps; 107.4 um (missed) | `scripts/loop_path.tcl` in `make signoff` |
| Power (estimate) | reported, SRAMs at the specification's 2.5 mW each | 86.45 mW at TT on the workload run | 86.44 mW | sign-off run; the command adds the locked 2.5 mW to each SRAM's Liberty power |
| IR drop, static (estimate) | at most 2.4% | VDD 1.95%, VSS 1.22%, VDD_SEAM 1.42% | the same | sign-off run |
| Isolation on the final netlist | no unknown at an always-on flop with the seam off | isolated and hold cases pass: 7,616 flops and 46 clock gate latches free of X with 16,540 seam nets forced to X; the clamp and hold faults fail | 7,605 flops and 46 clock gate latches free of X; the planted fault fails | `make eco1-iso-sim-gate` and its faults (1.1), `make iso-sim-gate ISO_STAGE=final` (1.0) |
| Hand-off models against flat timing | within 5 ps | -0.2 ps at SS, -0.1 ps at TT, -0.1 ps at FF | the same (run 20's rebuild of release 1.0; run 17's database by hand gave the same) | `make handoff-eco1-compare` and `make handoff-compare` in run 20's clone |
| Protocol models | pass in under 5 minutes each | tracker 2.9M states in 184 s, seam scenarios 0 to 9 at most 85 s | the same | `make model`, commit 1d243f8 |

`runs/signoff.csv` holds the figures of run 17's sign-off run for `payette_cwd`, of run 20's ECO sign-off run for `payette_cwd_eco1` and of run 21's first sign-off run, a development run, for `payette_cwd_eco2`.

## Test command

CI runs `.ci/run`, whose test command is:

    signoff run signoff/payette_cwd.toml --only lock,design,bench,mutants

It runs beside the flow through global placement (`make place`), as do the four-state reset check and the isolation simulation with their planted faults, and release 1.1's bench (`signoff run signoff/payette_cwd_eco1.toml --only design,bench`) with its RTL isolation simulation and fault, and release 1.2's design and bench checks on its own configuration (the same bench, 56 s at two threads in the dry run below).
A dry run of commit 99a3e19, the first with release 1.1's bench, from a clean clone with an empty HOME, ended with exit 0 after 911 s (15.2 minutes), within the 20-minute aim, while a trial of the ECO ran its first steps beside it (commit 6ca1443 alone on the machine: 844 s). CI itself passed on commit ed3cfe0, which has release 1.1's bench, in 852 s, and on commit b8aa549 in 888 s. A dry run of commit bfdcab2, with the flat output tables of the hand-off models (which CI does not build), ended with exit 0 after 885 s beside the release clone's detailed route. A dry run of commit bd09136, with release 1.1's records and the ECO's picture targets, from a clean clone with an empty HOME, ended with exit 0 after 852 s, alone on the machine. A dry run of commit b69c261, with release 1.2's design and bench checks, from a clean clone with an empty HOME, ended with exit 0 after 795 s (13.3 minutes) alone on the machine (commit 8924c2e beside other runs: 959 s).
Once the placed netlist exists, the scan shift simulation and its planted fault run beside the checks on the placed database, which run side by side (`make -j 4`): `signoff run --early` (`make early`), the floorplan and scan targets check with its planted faults, the flow's four stops on bad inputs, the design figures with the SLVT fault, the bump sources with a shifted bump array, the tracker loop report with its commit registers moved away, and the UPF check on the placed netlist with its fault.

## Make targets

| Target | What it does |
|---|---|
| `synth`, `floorplan`, `place` | Yosys synthesis, floorplan with power grid and scan flops, global placement, scan stitching and repair |
| `cts`, `route`, `droute`, `final`, `gds` | clock trees (far registers moved to nearer leaves) and repair, global route and repair, detailed route and fill, the ECO stage on the routed database (extraction, SLVT swaps, slew, setup and hold repair with the changed cells legalized in place, the cells and nets at any router marker placed and routed again, and only those nets routed by the incremental router), and the GDS from KLayout; each saves its database in `build/payette_cwd` |
| `signoff` | everything above from a clean checkout, then the whole `signoff run` and the project's own figures on the final database (`signoff-base`), then the same for release 1.1's ECO (`signoff-eco1`) and release 1.2's (`signoff-eco2`, with the spare check, its faults and the patch mapping), one release after the other also under `make -j`. Every step runs even after one fails, and the make fails at the end with the failed steps named. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `eco1-synth`, `eco1` | release 1.1: the patched copy of the RTL synthesized, and the ECO on release 1.0's final database with the repair stage after it, in `build/payette_cwd_eco1`. The patched copy of the bench, model, tests and scripts and `build/eco1/design.json` feed only the bench and the simulations, so a change there does not synthesize the ECO again |
| `eco2`, `check-spares`, `spare-map` | release 1.2: the spare ECO on release 1.1's final database with the repair stage after it, in `build/payette_cwd_eco2`; the spare check (with `check-spares-fault`); release 1.1's patch mapped onto the spares as a count (with `spare-map-fault`) |
| `eco1-iso-sim`, `eco1-iso-sim-gate` | release 1.1's isolation simulations on the patched RTL and on the ECO's final netlist, with their faults (`-fault`, and `eco1-iso-sim-gate-hold-fault` on release 1.0's netlist) |
| `handoff` | the views for chip integration in `build/payette_cwd/handoff`, in `build/payette_cwd_eco1/handoff` for release 1.1 and in `build/payette_cwd_eco2/handoff` for release 1.2 with its spare inventory (`handoff-views` for one folder): the GDS, the abstract LEF, the netlist, a Liberty timing model and the SPEF at SS, TT and FF, one SDC file for each mode and the UPF for the netlist's flat names, each corner and mode in a session of its own (`flow/handoff.tcl`), and `handoff-views-fault` for each folder, in which the `func` constraints' view comes out empty and its session must stop on its own check, with `check-upf` and its fault |
| `handoff-compare` | each corner's Liberty model read back into OpenSTA against the flat timing of the same ports on the final database, both without driving cells, within 5 ps at any port, with a `-fault` twin, and `handoff-lib-fault`, which must stop the output tables' writer on a missing figure (`handoff-eco1-compare` and `handoff-eco2-compare` for the ECOs' databases) |
| `check-upf` | the UPF and the netlist of a stage (`UPF_STAGE`, default `final`, the hand-off's pair) read together in OpenROAD, failing on any domain element, supply, isolation signal or clamp that the netlist lacks, with a `-fault` twin that gives it the UPF of the RTL and a UPF with one seam cell renamed |
| `picture` | the layout picture of a stage (`PICTURE_STAGE`, default `placed`), with the layers named in `PNG_LAYERS` |
| `eco2-picture` | `runs/eco2_final.png`: release 1.2's final floorplan with the spares and their tie cells marked against release 1.1's final DEF |
| `eco1-picture` | `runs/eco1_final.png`: release 1.1's final floorplan with the ECO's added, swapped and removed cells marked against release 1.0's final DEF, from the DEFs that `make eco1` wrote (with a `-fault` twin) |
| `floorplan-picture` | `runs/floorplan.png` from the same stage: outline, macros, seam region, isolation slice and pins by interface |
| `early` | `signoff run --early` on the placed database |
| `check-floorplan`, `check-floorplan-fault` | the floorplan and scan targets check, and its planted faults |
| `check-flow-faults` | the flow's stops on an unconstrained endpoint, an unmatched constraint, an illegal macro and an open supply pin |
| `clock-report`, `design-figures` | skew, insertion delay and clock slew per clock, mode and corner; die, core, aspect ratio, utilization and SLVT share; each with a `-fault` twin |
| `loop-path` | the tracker's launch loop into its commit registers: worst slack and the farthest cell from the endpoint register (design review, row B1), with a `-fault` twin |
| `bump-sources` | writes `signoff/bumps.toml`, the bump feed points of the IR run, from the floorplan's grid (with a `-fault` twin) |
| `xprop-sim`, `iso-sim`, `scan-sim` | the four-state reset check, the isolation simulation and the scan shift simulation (`SCAN_STAGE`), each with a `-fault` twin |
| `iso-sim-gate` | the isolation simulation on the flat netlist of a stage (`ISO_STAGE`, default `final`), with every net of a `u_seam` cell forced to X, and its `-fault` twin |
| `model` | both Murphi models, the seam model in all ten scenarios (outside CI) |

`build/` holds every result and is not committed.

## Tools

The project needs the `signoff` command of the machine, which is its sign-off.
It also uses Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models, with the ASAP7 platform of OpenROAD-flow-scripts where it is installed.
