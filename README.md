# Hwamei-SSP

Hwamei-SSP is the split-spectrum grain-noise suppressor of a portable ultrasonic flaw detector SoC. It takes 12-bit A-scans from the acquisition front-end on a 16-bit AXI4-Stream (clk_core, 125 MHz, or 150 MHz in the 150 MHz grade), splits each A-scan into 12 overlapping Gaussian bands with four MAC lanes, normalizes each band's envelope by its running level, keeps one order statistic of the enabled bands per output period, and sends the result to the host DMA on a 32-bit AXI4-Stream (clk_fab, 100 MHz) through an asynchronous crossing buffer. It is one flat block, `ssp`, on IHP SG13G2, with five SRAM macros, in a 4:1 outline of 3114.72 x 778.68 um.

![routed layout](runs/routed.png)

Routed layout of release 1.3 (run signoff-8): the five RAMs at the edges and the logic between them. The 42 spare clusters are too small to pick out at this scale; their places are in doc/spares.rst.

## Targets and results

The 125 MHz column is judged against the specification's limits and the 150 MHz column against the grade's own (implementation plan, section 150 MHz grade). Figures are from run signoff-8 (the flow of commit 4e6dda0, whose record is committed), timing in ns from the sign-off command, except clk_fab setup, which is from the flow's report, and cell area and tie counts, which are from `make area-report`. The extra DRC rules ran in run drc-extra-6, and the output rate is measured by the testbench.

| Target | Limit | 125 MHz | 150 MHz |
|---|---|---|---|
| clk_core setup, func, slow corner (5% OCV, 240 ps) | no negative slack; release 1.3: at least +1.0 (125) and +0.15 (150) | +1.463 | +0.215 |
| Setup, func, typical / fast corner | no negative slack | +2.523 / +3.115 | +1.789 / +2.381 |
| Setup, shift (50 ns), slow / typical / fast | no negative slack | +2.338 / +4.517 / +5.763 | the same |
| TNS, failing endpoints | 0 | 0, 0 in every mode and corner | 0, 0 in every mode and corner |
| Hold, every mode (50 ps), slow / typical / fast | no negative slack | +0.205 / +0.112 / +0.052 | the same |
| clk_fab setup, slow corner, 300 ps | no negative slack | +2.228 | the same |
| Port budgets (mean arrival) | fe_* 3.6 ns (125) or 3.0 ns (150), host_* 4.0 ns | met, port register skew 0.072 | met, port register skew 0.072 |
| Design rules (every SDC) | transition 1.0 ns on data, 0.25 ns on clocks; library capacitance and fanout | met at every corner; worst data 0.797 ns, worst clock 0.220 ns (slow) | the same |
| Output rate, samples held off within an A-scan | one word every 4B = 48 cycles (ratio at most 1.01), 0 held off | 48 cycles, ratio 1.00, 0 held off | the same bench |
| Rank latency | at most 6 cycles | 5 by construction, RTL assertion in every run | unchanged RTL |
| Static IR drop | 3% per rail | 0.176% | 0.211% |
| Outline | 4:1, long edges north and south, at most 2,431,935 um2 | die 3114.72 x 778.68 um (aspect 4.000, 2,425,370 um2), core 3054.24 x 763.56 um | one layout |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | met (command's routing check) | one layout |
| DRC, LVS, antennas | clean, no violation | 0 markers (590 rules), LVS clean, extra rules 862 rules 0 markers (drc-extra-6), antennas 0 (command and strict deck) | one layout |
| Idle standard-cell power | at most 15% of full load | 4.9% (1.60 mW) | 4.7% (1.84 mW) |
| Partial load (half the bands) | at most 65% of full load | 57.9% (bands 0 to 5), even bands 56.2% | 57.8% (bands 0 to 5), even bands 56.1% |
| Full-load / idle / clock power, typical corner | release 1.1: at most 47.5 / 3.4 / 11.0 mW at 125 MHz | 42.37 / 1.60 / 6.61 mW | 50.78 / 1.84 / 7.90 mW (reported) |
| Standard-cell area without spares | release 1.3: at most 700,000 um2 | 696,383 um2 (706,747 with spares, command 706,747) | one layout |
| Spare cells | release 1.3: 1% to 2% of the area, every cell within 200 um | 504 cells in 42 clusters, 1.33%, farthest cell 158.5 um from a spare | one layout |
| Tie cells | release 1.3: at most 500 | 864 (696 for the design, 168 for spares): **missed**, the library's fanout limit of 8 needs at least 523 for the 4,181 flop pins alone | one layout |
| Standard cells | about 45,000 (planned at B = 12) | 44,598 synthesized, 49,558 placed with tree, repair, ties, diodes and spares | one netlist |

The specification first planned about 32,000 cells at B = 16. Trial synthesis gave 50,287 cells at B = 16 and 45,299 at B = 12, so B was set to 12 and the planned size to 45,000 (run trial-synthesis). `make power` judges the three power targets of release 1.1 at 125 MHz beside the specification's two ratios, and `make power-150` judges the ratios at 150 MHz and reports the rest. Power comes from gate-level runs without cell delays, so glitch power is left out. The power of every state is tabulated in the release history.

## Status

Release 1.3 adds spare cells for later fixes in metal only, shares the tie cells among nearby pins, and puts the design rules that the block is closed to in every constraint file (implementation plan, section Spare cells, ties and design rules). The RTL, the testbench, the synthesized netlist and both grades' limits are those of release 1.2. The dev build of the flow of commit 4e6dda0 gave SIGNOFF PASS ssp (31 checks) and SIGNOFF PASS ssp_150 (30 checks) with `signoff run --record`, and passed every check of the project's own (run signoff-8, runs/release-1.3.rst). A fresh clone of 665e7f5, the commit of that record, then ran `make release` once with an empty build folder, to SIGNOFF PASS ssp (32 checks) and SIGNOFF PASS ssp_150 (31 checks) from `signoff run --release`, and passed every own check (run release-6). Its build equals signoff-8's in all 18 stage files and views, GDS included. The kit's extra DRC rules ran with `make drc-extra` on signoff-8's GDS, which equals release-6's (run drc-extra-6). **Release 1.3 is commit ec91623**, which differs from 665e7f5 only in documents and run records; the commits after it change only run records and this README's wording.

Release 1.3 meets every target of the table but one: it has 864 tie cells against the issue's 500. A tie cell can drive only 8 pins under the library's fanout limit, which the command's electrical check holds, and the 4,181 flop pins that need a constant alone take 523. `signoff/pending` is empty.

Releases 1.2 (ad05a68), 1.1 (b8f387c) and 1.0 (92f6b33) were last built to SIGNOFF PASS from fresh clones in runs release-5, release-4 and rebuild-1.0. For release 1.3, `bash .ci/run` passed on a fresh clone of each (runs ci-ad05a68-2, ci-b8f387c-3 and ci-92f6b33-3). The history of every release is in doc/releases.rst.

## Open items

- Tie cells: 864, not at most 500 (above). 491 of the 563 tie-high cells already hold the full 8 pins.
- The 150 MHz grade's limits file is the project's own and is not part of the locked specification.
- The registers of clk_core still spread by 0.31 ns at the slow corner (the command's clock skew), within branches and from the wires.
- Density is left to the SoC's fill. The command does not check it on a block, and the block draws no fill of its own.
- The mutation check still counts the six proved mutants as survivors, 29 of 30 and 15 of 20 caught (runs/lemma-1.rst). One step of the argument for mutant 92 rests on reading the RTL.
- The Liberty views are nominal. The block's 5% OCV is not in their setup and hold arcs, so the SoC must add it on the input paths (integration manual, section Timing views). The same two views serve both grades.
- The spare flops are held in reset with their clock pins tied low. A fix that uses one must join it to the clock tree within the fanout limit and sign off its timing then (integration manual, section Spare cells).

## Building and sign-off

The project needs these tools on the path: the `signoff` command (the project's sign-off, installed on the machine), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, SBY with Yices, Z3 and ABC, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK under `PDK_ROOT`. The `signoff` command is required, and only a run that ends in SIGNOFF PASS signs the block off. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, four-state check, strict antenna checker on a failing input, flow through placement, floorplan check, spare check on the placement and on a failing copy, early sign-off of both grades, and bench, coverage, mutants and every goal on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/ssp/base/` |
| `make final gds views` | clock tree, routing, ECO, hold stage, final database, netlist, SPEF, GDS and the hand-off views in `build/ssp/base/views/` |
| `make views-update` | copies the LEF and both Liberty views into `views/`, where they are committed and compared with each build by the command |
| `make signoff` | rebuilds everything to GDS and the views, runs `signoff run signoff/ssp.toml` (125 MHz) and `signoff run signoff/ssp_150.toml` (150 MHz) and the project's own checks |
| `make release` | `make signoff` with the command's release bars (`--release`), after a changed record has been written by `make signoff SIGNOFF_FLAGS=--record` |
| `make drc-extra` | the command's drc with the kit's extra rules on the final GDS, outside `make signoff` (2 h 45 min at 4 jobs or more, with the command's time-outs tripled in the copied configuration) |
| `make antenna-strict` | the kit's antenna deck made stricter at run time (only a diode protects a gate) on the final GDS |
| `make scan-sim`, `make xcheck` | scan shift through all nine chains, and the four-state check after reset |
| `make power`, `make power-150` | power of the full, idle and partial loads at 125 MHz (with the release 1.1 targets) and at 150 MHz (the specification's ratios) |
| `make formal` | SBY proofs of the surviving mutants and of their rules (`make formal-fault` must fail two) |
| `make view-check` | the views at a small top against the block's own port timing (`make view-check-fault` must refuse wrong views) |
| `make spares`, `make spares-fault` | every standard cell within 200 um of a spare cell and the spares at 1% to 2% of the area, on the final layout, and the same check on a copy without two clusters, which must fail |
| `make area-report`, `make spare-table` | cell area by kind, tie cells by pin and nets over the design rules; the spare table doc/spares.rst |
| `make -f views.mk clock-report` | the built clock tree by branch and cell, its levels and leaves, the worst path between groups of clock sinks, and a picture of the tree |

After the command at both grades, `make signoff` runs scan-sim, xcheck, check-floorplan, power, power-150, antenna-strict, antenna-strict-fault, view-check, view-check-fault, spares, spares-fault, formal and formal-fault, and any failure fails the target. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which a release cannot do. `make -f views.mk pin-map clock-figures` regenerates the pin map and clock tables of the integration manual.

CI runs `.ci/run`, which installs what it needs and calls `make ci`. From a fresh clone with an empty HOME and build folder, `bash .ci/run` passed in 12 min 36 s with `NUM_CORES=3` on commit 665e7f5, beside a release run (run ci-665e7f5). One `make release` from a fresh clone took 95 minutes with `NUM_CORES=8` (run release-6).

## Documents

| Document | Contents |
|---|---|
| Hwamei-SSP interface | the specification of ports, configuration, filtering and resets |
| Hwamei-SSP implementation plan | datapath, memories, floorplan, power, clock tree, the 150 MHz grade, spare cells, ties and design rules, and test |
| Verification | reference model, testbench, runs, proofs of the surviving mutants and results |
| Hwamei-SSP integration | the integration manual: speed grades, pins, supplies, clocks, budgets, design rules, spare cells, timing views and power |
| Design review | findings on the plan and how each was settled |
| Release history | commits, sign-off runs, figures and open items of every release |
| Spare cells | the spare clusters of the final layout, generated by `make spare-table` |

These are in `doc/`, with the release history in `doc/releases.rst` and the generated pin map, clock tables and spare table in `doc/pin_map.rst`, `doc/clock_figures.rst` and `doc/spares.rst`. The run records and layout pictures are in `runs/`, where `runs/table.rst` lists every run. The RTL is in `rtl/`, the testbench in `tb/`, the reference model in `model/`, the constraints in `constraints/`, the flow in `flow/`, the committed views in `views/` and the sign-off configurations and limits in `signoff/`.
