# Hwamei-SSP

Hwamei-SSP is the split-spectrum grain-noise suppressor of a portable ultrasonic flaw detector SoC. It takes 12-bit A-scans from the acquisition front-end on a 16-bit AXI4-Stream (clk_core, 125 MHz, or 150 MHz in the 150 MHz grade), splits each A-scan into 12 overlapping Gaussian bands with four MAC lanes, normalizes each band's envelope by its running level, keeps one order statistic of the enabled bands per output period, and sends the result to the host DMA on a 32-bit AXI4-Stream (clk_fab, 100 MHz) through an asynchronous crossing buffer. It is one flat block, `ssp`, on IHP SG13G2, with five SRAM macros, in a 4:1 outline of 3114.72 x 778.68 um. Release 1.5 mends the resets: each reset input is sampled in every clock domain that it clears, so no reset reaches a register of another reset, a clock gate or a RAM pin between clock edges, and the block is laid out anew from rtl/, which now holds the output index stop of release 1.4.

![routed layout](runs/routed.png)

Routed layout of release 1.5 (run signoff-11): the five RAMs at the edges and the logic between them. The 42 spare clusters are too small to pick out at this scale; their places are in doc/spares.rst.

## Targets and results

The 125 MHz column is judged against the specification's limits and the 150 MHz column against the grade's own (implementation plan, section 150 MHz grade). Figures are from run signoff-11 (the flow of commit 5fdaf76, whose record is committed in 9b820a6), timing in ns from the sign-off command, except clk_fab setup, which is from the flow's report. Cell area and tie counts are from `make area-report` on the same build, clock slew from `make clock-slews`, and the output rate is measured by the testbench. The extra DRC rules ran in run drc-extra-8.

| Target | Limit | 125 MHz | 150 MHz |
|---|---|---|---|
| clk_core setup, func, slow corner (5% OCV, 240 ps) | no negative slack; from release 1.3: at least +1.0 (125) and +0.15 (150) | +1.517 | +0.229 |
| Setup, func, typical / fast corner | no negative slack | +2.560 / +3.130 | +1.826 / +2.396 |
| Setup, shift (50 ns), slow / typical / fast | no negative slack | +2.381 / +4.583 / +5.825 | the same |
| TNS, failing endpoints | 0 | 0, 0 in every mode and corner | 0, 0 in every mode and corner |
| Hold, every mode (50 ps), slow / typical / fast | no negative slack | +0.179 / +0.100 / +0.054 | the same |
| clk_fab setup, slow corner, 300 ps | no negative slack | +2.160 | the same |
| Port budgets (mean arrival) | fe_* 3.6 ns (125) or 3.0 ns (150), host_* 4.0 ns | met, port register skew 0.056 | met, port register skew 0.056 |
| Design rules (every SDC) | transition 1.0 ns on data, 0.25 ns on clocks; library capacitance and fanout | met at every corner (command's electrical check, flow's final reports) | the same |
| Clock slew, every pin of both clock networks | 0.25 ns at every corner and mode (statement of work: measured by the project) | worst 0.195 ns (clk_core) and 0.209 ns (clk_fab, at the crossing buffer's B_CLK), slow corner; 0.136 ns typical, 0.104 ns fast | the same |
| Resets | no reset reaches a register of another reset, a clock gate or a RAM pin between clock edges (release 1.5) | `make reset-paths` passes; the bench's reset runs pass | one RTL |
| Output rate, samples held off within an A-scan | one word every 4B = 48 cycles (ratio at most 1.01), 0 held off | 48 cycles, ratio 1.00, 0 held off | the same bench |
| Rank latency | at most 6 cycles | 5 by construction, RTL assertion in every run | unchanged RTL |
| Static IR drop | 3% per rail | 0.191% | 0.229% |
| Outline | 4:1, long edges north and south, at most 2,431,935 um2 | die 3114.72 x 778.68 um (aspect 4.000, 2,425,370 um2), core 3054.24 x 763.56 um | one layout |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | met (command's routing check) | one layout |
| DRC, LVS, antennas | clean, no violation | 0 markers (590 rules), LVS clean, extra rules 862 rules 0 markers (drc-extra-8), antennas 0 (command and strict deck) | one layout |
| Idle standard-cell power | at most 15% of full load | 4.9% (1.60 mW) | 4.7% (1.85 mW) |
| Partial load (half the bands) | at most 65% of full load | 57.9% (bands 0 to 5), even bands 56.1% | 57.9% (bands 0 to 5), even bands 56.1% |
| Full-load / idle / clock power, typical corner | release 1.1: at most 47.5 / 3.4 / 11.0 mW at 125 MHz | 42.35 / 1.60 / 6.56 mW | 50.75 / 1.85 / 7.85 mW (reported) |
| Standard-cell area without spares | release 1.3: at most 700,000 um2 | 696,744 um2 (707,108 with spares, command 707,108) | one layout |
| Spare cells | release 1.3: 1% to 2% of the area, every cell within 200 um | 504 free in 42 clusters, 1.29% of the area, farthest cell 157.4 um from a spare (`make spares`) | one layout |
| Tie cells | release 1.3: at most 500 | 862 (694 for the design, 168 for spares): **missed**, the library's fanout limit of 8 needs at least 526 for the 4,204 flop reset pins alone | one layout |
| Standard cells | about 45,000 (planned at B = 12) | 44,648 synthesized, 49,440 placed with tree, repair, ties, diodes and spares | one netlist |

The specification first planned about 32,000 cells at B = 16. Trial synthesis gave 50,287 cells at B = 16 and 45,299 at B = 12, so B was set to 12 and the planned size to 45,000 (run trial-synthesis). `make power` judges the three power targets of release 1.1 at 125 MHz beside the specification's two ratios, and `make power-150` judges the ratios at 150 MHz and reports the rest. Power comes from gate-level runs without cell delays, so glitch power is left out. The power of every state is tabulated in the release history.

## Status

In release 1.5 each reset input is sampled by a two-stage synchronizer in every domain that it clears, which asserts and releases the domain's reset at a clock edge, and the RAM port registers take no reset, so no reset reaches the host output register, a clock gate or a RAM pin between clock edges (interface document, section Resets; design review, finding DR-14). `make reset-paths` (in CI and `make signoff`) fails on release 1.4's RTL and passes now; `make clock-slews` (in `make signoff`) measures the clock slew that every constraint file limits. The block is laid out anew from rtl/, which now holds release 1.4's output index stop. The files of that metal-only change (`eco/`, `flow/spare_eco.tcl`, `flow/eco_route.py`, `flow/patch_paths.tcl`) stay in the tree outside the build and CI, and run at commit 743c2f2 (release 1.4).

The dev build and its record are run signoff-11 (runs/resets-1.rst), and the two misses it found were mended in 9b820a6. A fresh clone of 9b820a6 then ran `make release` once with an empty build folder, to SIGNOFF PASS ssp (32 checks) and SIGNOFF PASS ssp_150 (31 checks) from `signoff run --release`, and passed every own check, in 97 min 48 s (run release-8, runs/release-1.5.rst). Its build equals signoff-11's in all 18 stage outputs, GDS included. **Release 1.5 is commit d550caa**, which differs from 9b820a6 only in documents and run records. The kit's extra DRC rules ran with `make drc-extra` on signoff-11's GDS, which equals release-8's: PASS, 862 rules, 0 markers (run drc-extra-8). `bash .ci/run` passed on fresh clones of 9b820a6 in 13 min 5 s, of d550caa in 8 min 6 s and of aea696d (run records only) in 7 min 16 s. The commits after d550caa change only run records and this README.

Every target of the table is met but the tie-cell count of release 1.3. `signoff/pending` is empty.

Releases 1.4 (743c2f2), 1.3 (ec91623), 1.2 (ad05a68), 1.1 (b8f387c) and 1.0 (92f6b33) were built to SIGNOFF PASS from fresh clones in runs release-7, release-6, release-5, release-4 and rebuild-1.0. The history of every release is in doc/releases.rst.

## Open items

- Tie cells: 862, not at most 500. A tie cell can drive only 8 pins under the library's fanout limit, which the command's electrical check holds, and the 4,204 flop reset pins that need a constant alone take 526.
- The mutation check counts seven survivors. Six are the mutants proved equivalent by `make formal`; the seventh, valid_product of normalizer 3 stuck at 1, has no proof or catching test, as in release 1.4. Three hand-made mutants of the index stop logic pass the bench and are taken as unobservable by reading the RTL, without a proof. One step of the argument for mutant 92 rests on reading the RTL. The control-logic score is 70%, at the command's bar.
- A reset's clear reaches the registers and clock gate enables that follow the cleared flops on paths that start at the clear-to-output arcs, which STA does not time; no RAM pin depends on them (`make reset-paths`), and no check measures them.
- No run drops an A-scan's last word on a full crossing buffer (finding DR-13); the drop bit on the next word is covered by the overflow run.
- A configuration word accepted after rst_core_n falls may be lost under the specification, and no run checks what becomes of it.
- The 150 MHz grade's limits file is the project's own and is not part of the locked specification.
- The registers of clk_core spread by 0.354 ns at the slow corner (the command's clock skew), 0.325 ns in release 1.4.
- Density is left to the SoC's fill. The command does not check it on a block, and the block draws no fill of its own.
- The Liberty views are nominal. The block's 5% OCV is not in their setup and hold arcs, so the SoC must add it on the input paths (integration manual, section Timing views). The same two views serve both grades.

## Building and sign-off

The project needs these tools on the path: the `signoff` command (the project's sign-off, installed on the machine), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, SBY with Yices, Z3 and ABC, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK under `PDK_ROOT`. The `signoff` command is required, and only a run that ends in SIGNOFF PASS signs the block off. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, four-state check, reset paths, strict antenna checker on a failing input, flow through placement, floorplan check, spare check on the placement and on a failing copy, early sign-off of both grades, and bench, coverage, mutants and every goal on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/ssp/base/` |
| `make final gds views` | clock tree, routing, ECO, hold stage, final database, netlist, SPEF, GDS and the views in `build/ssp/base/` |
| `make views-update` | copies the LEF and both Liberty views into `views/`, where they are committed and compared with each build by the command |
| `make signoff` | rebuilds everything to the GDS and views, runs `signoff run signoff/ssp.toml` (125 MHz) and `signoff run signoff/ssp_150.toml` (150 MHz) and the project's own checks |
| `make release` | `make signoff` with the command's release bars (`--release`), after a changed record has been written by `make signoff SIGNOFF_FLAGS=--record` |
| `make drc-extra` | the command's drc with the kit's extra rules on the final GDS, outside `make signoff` (2 h 45 min at 4 jobs or more, with the command's time-outs tripled in the copied configuration) |
| `make antenna-strict` | the kit's antenna deck made stricter at run time (only a diode protects a gate) on the final GDS |
| `make scan-sim`, `make xcheck` | scan shift through all nine chains, and the four-state check after reset |
| `make reset-paths` | no reset input reaches a register of another reset, a clock gate or a RAM pin between clock edges, on a Yosys gate netlist of the RTL |
| `make clock-slews` | the slew at every pin of both clock networks on the final layout, at three corners with every constraint file, against the constraints' limit |
| `make power`, `make power-150` | power of the full, idle and partial loads at 125 MHz (with the release 1.1 targets) and at 150 MHz (the specification's ratios) |
| `make formal` | SBY proofs of the surviving mutants and of their rules (`make formal-fault` must fail two) |
| `make view-check` | the views at a small top against the block's own port timing (`make view-check-fault` must refuse wrong views) |
| `make spares`, `make spares-fault` | every standard cell within 200 um of a free spare and the free spares at 1% to 2% of the area, on the final layout, and the same check on a placement without two clusters, which must fail |
| `make area-report`, `make spare-table` | cell area by kind, tie cells by pin and nets over the design rules; the spare table doc/spares.rst |
| `make -f views.mk clock-report` | the built clock tree by branch and cell, its levels and leaves, the worst path between groups of clock sinks, and a picture of the tree |

After the command at both grades, `make signoff` runs scan-sim, xcheck, reset-paths, clock-slews, check-floorplan, power, power-150, antenna-strict, antenna-strict-fault, view-check, view-check-fault, spares, spares-fault, formal and formal-fault, and any failure fails the target. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which a release cannot do. `make -f views.mk pin-map clock-figures` regenerates the pin map and clock tables of the integration manual.

CI runs `.ci/run`, which installs what it needs and calls `make ci`. From a fresh clone with an empty HOME and build folder, `bash .ci/run` passed in 13 min 5 s with `NUM_CORES=3` on commit 9b820a6, beside the release run. One `make release` from a fresh clone took 97 min 48 s with `NUM_CORES=8`, beside CI and the extra DRC rules (run release-8).

## Documents

| Document | Contents |
|---|---|
| Hwamei-SSP interface | the specification of ports, configuration, filtering and resets |
| Hwamei-SSP implementation plan | clocks and resets, datapath, memories, floorplan, power, clock tree, the 150 MHz grade, spare cells, ties and design rules, the output index stop, and test |
| Verification | reference model, testbench, runs, proofs of the surviving mutants and results |
| Hwamei-SSP integration | the integration manual: speed grades, pins, supplies, clocks, budgets, design rules, resets, spare cells, release 1.5's changes, timing views and power |
| Design review | findings on the plan and how each was settled |
| Release history | commits, sign-off runs, figures and open items of every release |
| Spare cells | the spare clusters of the final layout and the spares in use, generated by `make spare-table` |

These are in `doc/`, with the release history in `doc/releases.rst` and the generated pin map, clock tables and spare table in `doc/pin_map.rst`, `doc/clock_figures.rst` and `doc/spares.rst`. The run records and layout pictures are in `runs/`, where `runs/table.rst` lists every run. The RTL is in `rtl/`, release 1.4's metal-only change in `eco/` (run at 743c2f2), the testbench in `tb/`, the reference model in `model/`, the constraints in `constraints/`, the flow in `flow/`, the committed views in `views/` and the sign-off configurations and limits in `signoff/`.
