# Hwamei-SSP

Hwamei-SSP is the split-spectrum grain-noise suppressor of a portable ultrasonic flaw detector SoC. It takes 12-bit A-scans from the acquisition front-end on a 16-bit AXI4-Stream (clk_core, 125 MHz, or 150 MHz in the 150 MHz grade), splits each A-scan into 12 overlapping Gaussian bands with four MAC lanes, normalizes each band's envelope by its running level, keeps one order statistic of the enabled bands per output period, and sends the result to the host DMA on a 32-bit AXI4-Stream (clk_fab, 100 MHz) through an asynchronous crossing buffer. It is one flat block, `ssp`, on IHP SG13G2, with five SRAM macros, in a 4:1 outline of 3114.72 x 778.68 um. Release 1.4 is a metal-only change of release 1.3: the output index of a host word stops at 4095 instead of wrapping after 4096 periods.

![routed layout](runs/routed.png)

Routed layout of release 1.4 (run signoff-10): the five RAMs at the edges and the logic between them. The 42 spare clusters and the 61 nets that the metal-only change routed again are too small to pick out at this scale; the spares' places and the 29 in use are in doc/spares.rst.

## Targets and results

The 125 MHz column is judged against the specification's limits and the 150 MHz column against the grade's own (implementation plan, section 150 MHz grade). Figures are from run signoff-10 (the flow of commit 8fd13a5, whose record is committed), timing in ns from the sign-off command, except clk_fab setup, which is from the flow's report. Cell area and tie counts are from `make area-report` on release 1.3 (run signoff-8), whose cells release 1.4 keeps. The extra DRC rules ran in run drc-extra-7, and the output rate is measured by the testbench.

| Target | Limit | 125 MHz | 150 MHz |
|---|---|---|---|
| clk_core setup, func, slow corner (5% OCV, 240 ps) | no negative slack; release 1.3 and 1.4: at least +1.0 (125) and +0.15 (150) | +1.463 | +0.206 |
| Setup, func, typical / fast corner | no negative slack | +2.523 / +3.115 | +1.789 / +2.381 |
| Setup, shift (50 ns), slow / typical / fast | no negative slack | +2.338 / +4.518 / +5.764 | the same |
| TNS, failing endpoints | 0 | 0, 0 in every mode and corner | 0, 0 in every mode and corner |
| Hold, every mode (50 ps), slow / typical / fast | no negative slack | +0.205 / +0.112 / +0.052 | the same |
| clk_fab setup, slow corner, 300 ps | no negative slack | +2.229 | the same |
| Port budgets (mean arrival) | fe_* 3.6 ns (125) or 3.0 ns (150), host_* 4.0 ns | met, port register skew 0.071 | met, port register skew 0.071 |
| Design rules (every SDC) | transition 1.0 ns on data, 0.25 ns on clocks; library capacitance and fanout | met at every corner (command's electrical check, flow's final reports) | the same |
| Output rate, samples held off within an A-scan | one word every 4B = 48 cycles (ratio at most 1.01), 0 held off | 48 cycles, ratio 1.00, 0 held off | the same bench |
| Rank latency | at most 6 cycles | 5 by construction, RTL assertion in every run | unchanged RTL |
| Static IR drop | 3% per rail | 0.176% | 0.211% |
| Outline | 4:1, long edges north and south, at most 2,431,935 um2 | die 3114.72 x 778.68 um (aspect 4.000, 2,425,370 um2), core 3054.24 x 763.56 um | one layout |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | met (command's routing check) | one layout |
| DRC, LVS, antennas | clean, no violation | 0 markers (590 rules), LVS clean, extra rules 862 rules 0 markers (drc-extra-7), antennas 0 (command and strict deck) | one layout |
| Metal-only change | release 1.4: cells added, removed, moved 0; nets rerouted as few as the patch needs | 0, 0, 0 (and 0 resized); 61 nets rerouted (command's frozen check against the rebuilt release 1.3) | one layout |
| Idle standard-cell power | at most 15% of full load | 4.9% (1.60 mW) | 4.7% (1.84 mW) |
| Partial load (half the bands) | at most 65% of full load | 57.9% (bands 0 to 5), even bands 56.2% | 57.8% (bands 0 to 5), even bands 56.1% |
| Full-load / idle / clock power, typical corner | release 1.1: at most 47.5 / 3.4 / 11.0 mW at 125 MHz | 42.37 / 1.60 / 6.60 mW | 50.79 / 1.84 / 7.90 mW (reported) |
| Standard-cell area without spares | release 1.3: at most 700,000 um2 | 696,383 um2 (706,747 with spares, command 706,747) | one layout |
| Spare cells | release 1.3: 1% to 2% of the area, every cell within 200 um | 475 free of 504 in 42 clusters (29 used by release 1.4), 1.25% of the area, farthest cell 158.5 um from a free spare (`make spares`, signoff-10; 1.29% before the change, signoff-8) | one layout |
| Tie cells | release 1.3: at most 500 | 864 (696 for the design, 168 for spares): **missed**, the library's fanout limit of 8 needs at least 523 for the 4,181 flop pins alone | one layout |
| Standard cells | about 45,000 (planned at B = 12) | 44,598 synthesized for release 1.3's layout (44,687 for the patched RTL), 49,558 placed with tree, repair, ties, diodes and spares | one netlist |

The specification first planned about 32,000 cells at B = 16. Trial synthesis gave 50,287 cells at B = 16 and 45,299 at B = 12, so B was set to 12 and the planned size to 45,000 (run trial-synthesis). `make power` judges the three power targets of release 1.1 at 125 MHz beside the specification's two ratios, and `make power-150` judges the ratios at 150 MHz and reports the rest. Power comes from gate-level runs without cell delays, so glitch power is left out. The power of every state is tabulated in the release history.

## Status

Release 1.4 makes the output index stop at 4095 (interface document, section Host words) as a metal-only change on the layout of release 1.3 (implementation plan, section Metal-only change of release 1.4). rtl/ stays as released in 1.3, and make rebuilds that layout from it; the RTL change is the patch `eco/index_stop.patch`, which make applies to a copy for the bench, the proofs and the equivalence check. `flow/spare_eco.tcl` rewires 29 spare cells of clusters 36 to 38 into a stop flag and 12 OR gates in front of the rank network, and `flow/eco_route.py` routes only the 61 changed nets, with every other net held. The new case lengths_long (the lengths run followed by an A-scan of 4,100 periods and a short one) takes the place of lengths in the bench's 12 runs (Verification, section Runs).

The dev build rebuilt the base equal to release-6's in all 18 stage files, GDS included, and the patched layout gave SIGNOFF PASS ssp (32 checks) and SIGNOFF PASS ssp_150 (31 checks) with `signoff run --record`, with the frozen check passing at both grades, and passed every check of the project's own (run signoff-10, runs/eco-1.rst). A fresh clone of bd23284, the commit of that record, then ran `make release` once with an empty build folder, to SIGNOFF PASS ssp (33 checks) and SIGNOFF PASS ssp_150 (32 checks) from `signoff run --release`, and passed every own check, in 66 minutes (run release-7, runs/release-1.4.rst). Its base equals release-6's and its patched layout signoff-10's, GDS included. **Release 1.4 is commit 743c2f2**, which differs from bd23284 only in documents and run records. The kit's extra DRC rules ran with `make drc-extra` on signoff-10's GDS, which equals release-7's: PASS, 862 rules, 0 markers (run drc-extra-7). `bash .ci/run` passed on a fresh clone of 743c2f2 in 5 min 35 s. The commits after it change only run records and this README.

Every target of the table is met but the tie-cell count of release 1.3, which a metal-only change cannot touch. `signoff/pending` is empty.

Releases 1.3 (ec91623), 1.2 (ad05a68), 1.1 (b8f387c) and 1.0 (92f6b33) were last built to SIGNOFF PASS from fresh clones in runs release-6, release-5, release-4 and rebuild-1.0. For release 1.4, `bash .ci/run` passed on a fresh clone of each of them and of 8fd13a5 (runs/release-1.4.rst). The history of every release is in doc/releases.rst.

## Open items

- Tie cells: 864, not at most 500. A tie cell can drive only 8 pins under the library's fanout limit, which the command's electrical check holds, and the 4,181 flop pins that need a constant alone take 523.
- Metal4, Metal5, Via3 and Via4 are not held by the change: ten rerouted nets lost their spans there, on Metal2 and Metal3 now (runs/eco-1.rst). Holding them needs a step that cuts branches out of a routed net, which the flow does not have.
- Scan does not reach the stop flag (a spare flop left off the chains), so the faults that need the flag high are not tested by scan.
- The mutation check counts six survivors. Five are the mutants proved equivalent by `make formal`; the sixth, valid_product of normalizer 3 stuck at 1, is new in release 1.4's draw and has no proof or catching test. Three hand-made mutants of the new logic pass the bench and are taken as unobservable by reading the RTL, without a proof. One step of the argument for mutant 92 rests on reading the RTL.
- The 150 MHz grade's limits file is the project's own and is not part of the locked specification.
- The registers of clk_core spread by 0.325 ns at the slow corner (the command's clock skew), 0.311 ns before the change.
- Density is left to the SoC's fill. The command does not check it on a block, and the block draws no fill of its own.
- The Liberty views are nominal. The block's 5% OCV is not in their setup and hold arcs, so the SoC must add it on the input paths (integration manual, section Timing views). The same two views serve both grades.

## Building and sign-off

The project needs these tools on the path: the `signoff` command (the project's sign-off, installed on the machine), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, SBY with Yices, Z3 and ABC, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK under `PDK_ROOT`. The `signoff` command is required, and only a run that ends in SIGNOFF PASS signs the block off. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, four-state check, strict antenna checker on a failing input, flow through placement, floorplan check, spare check on the placement and on a failing copy, early sign-off of both grades, and bench, coverage, mutants and every goal on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/ssp/base/` |
| `make final gds views` | clock tree, routing, ECO, hold stage, final database, netlist, SPEF, GDS and the views of release 1.3's layout in `build/ssp/base/` |
| `make metal` | release 1.4: the patched RTL's synthesis, the spare ECO on the base's final database, and the final stage, GDS and hand-off views of the patched layout in `build/ssp/metal/` |
| `make views-update` | copies the LEF and both Liberty views into `views/`, where they are committed and compared with each build by the command |
| `make signoff` | rebuilds everything to the patched GDS and views, runs `signoff run signoff/ssp.toml` (125 MHz) and `signoff run signoff/ssp_150.toml` (150 MHz) and the project's own checks |
| `make release` | `make signoff` with the command's release bars (`--release`), after a changed record has been written by `make signoff SIGNOFF_FLAGS=--record` |
| `make drc-extra` | the command's drc with the kit's extra rules on the final GDS, outside `make signoff` (2 h 45 min at 4 jobs or more, with the command's time-outs tripled in the copied configuration) |
| `make antenna-strict` | the kit's antenna deck made stricter at run time (only a diode protects a gate) on the final GDS |
| `make scan-sim`, `make xcheck` | scan shift through all nine chains, and the four-state check after reset |
| `make power`, `make power-150` | power of the full, idle and partial loads at 125 MHz (with the release 1.1 targets) and at 150 MHz (the specification's ratios) |
| `make formal` | SBY proofs of the surviving mutants and of their rules (`make formal-fault` must fail two) |
| `make view-check` | the views at a small top against the block's own port timing (`make view-check-fault` must refuse wrong views) |
| `make spares`, `make spares-fault` | every standard cell within 200 um of a free spare and the free spares at 1% to 2% of the area, on the final layout, and the same check on a placement without two clusters, which must fail |
| `make area-report`, `make spare-table` | cell area by kind, tie cells by pin and nets over the design rules; the spare table doc/spares.rst |
| `make FLOW_VARIANT=metal patch-paths` | the worst setup and hold slack through every net of the spare ECO at both grades |
| `make -f views.mk clock-report` | the built clock tree by branch and cell, its levels and leaves, the worst path between groups of clock sinks, and a picture of the tree |

Checks of the final layout run on the patched layout (`FLOW_VARIANT=metal`), those of the placement on the base. After the command at both grades, `make signoff` runs scan-sim, xcheck, check-floorplan, power, power-150, antenna-strict, antenna-strict-fault, view-check, view-check-fault, spares, spares-fault, formal and formal-fault, and any failure fails the target. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which a release cannot do. `make -f views.mk pin-map clock-figures` regenerates the pin map and clock tables of the integration manual.

CI runs `.ci/run`, which installs what it needs and calls `make ci`. From a fresh clone with an empty HOME and build folder, `bash .ci/run` passed in 10 min 9 s with `NUM_CORES=3` on commit 8fd13a5, beside a sign-off run (run ci-8fd13a5). One `make release` from a fresh clone took 66 minutes with `NUM_CORES=8` (run release-7).

## Documents

| Document | Contents |
|---|---|
| Hwamei-SSP interface | the specification of ports, configuration, filtering and resets |
| Hwamei-SSP implementation plan | datapath, memories, floorplan, power, clock tree, the 150 MHz grade, spare cells, ties and design rules, the metal-only change of release 1.4, and test |
| Verification | reference model, testbench, runs, proofs of the surviving mutants and results |
| Hwamei-SSP integration | the integration manual: speed grades, pins, supplies, clocks, budgets, design rules, spare cells, release 1.4's masks and views, timing views and power |
| Design review | findings on the plan and how each was settled |
| Release history | commits, sign-off runs, figures and open items of every release |
| Spare cells | the spare clusters of the final layout and the spares in use, generated by `make spare-table` |

These are in `doc/`, with the release history in `doc/releases.rst` and the generated pin map, clock tables and spare table in `doc/pin_map.rst`, `doc/clock_figures.rst` and `doc/spares.rst`. The run records and layout pictures are in `runs/`, where `runs/table.rst` lists every run. The RTL of release 1.3 is in `rtl/` and release 1.4's change to it in `eco/`, the testbench in `tb/`, the reference model in `model/`, the constraints in `constraints/`, the flow in `flow/`, the committed views in `views/` and the sign-off configurations and limits in `signoff/`.
