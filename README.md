# Hwamei-SSP

Hwamei-SSP is the split-spectrum grain-noise suppressor of a portable ultrasonic flaw detector SoC. It takes 12-bit A-scans from the acquisition front-end on a 16-bit AXI4-Stream (clk_core, 125 MHz, or 150 MHz in the 150 MHz grade), splits each A-scan into 12 overlapping Gaussian bands with four MAC lanes, normalizes each band's envelope by its running level, keeps one order statistic of the enabled bands per output period, and sends the result to the host DMA on a 32-bit AXI4-Stream (clk_fab, 100 MHz) through an asynchronous crossing buffer. It is one flat block, `ssp`, on IHP SG13G2, with five SRAM macros, in a 4:1 outline of 3114.72 x 778.68 um.

![routed layout](runs/routed.png)

Routed layout of release 1.2 (run signoff-7, the flow of commit df1e74a).

## Status

Release 1.2 adds a **150 MHz speed grade**: one layout, GDS, LEF and pair of Liberty views signs off with clk_core at 125 MHz against the specification's limits (`signoff/ssp.toml`) and at 150 MHz against the grade's own limits (`signoff/ssp_150.toml`), which differ only in clk_core's functional period (6.666 ns) and the fe_* budgets (3.0 ns, 45% of it). The flow closes at the 150 MHz constraints. On the dev build of the flow of commit df1e74a (run signoff-7), `signoff run --record` gave **SIGNOFF PASS ssp (31 checks)** and **SIGNOFF PASS ssp_150 (30 checks)**, and every own check passed; the record was committed in df1e74a. The first record, signoff-6 (e489222), passed the command at both grades but failed the project's strict antenna deck on 6 gate shapes at ratios of 200.0 to 200.2, which the hold stage's new antenna margin pass mends (runs/grade-2.rst). A fresh clone of df1e74a with an empty build folder then ran `make release` once, from synthesis to **SIGNOFF PASS ssp (32 checks)** and **SIGNOFF PASS ssp_150 (31 checks)** from `signoff run --release`, and passed every one of the project's own checks, in 112 minutes with `NUM_CORES=8` (run release-5, runs/release-1.2.rst); its build equals signoff-7's in all 18 stage files and views, GDS included. The kit's extra DRC rules ran on that GDS with `make drc-extra`: PASS, 862 rules, 0 markers (run drc-extra-5). **Release 1.2 is the commit that brings this README**: it differs from df1e74a, where the release ran, only in the README, the integration manual, the plan and the run records.

Release 1.1 is commit b8f387c (runs signoff-5 and release-4) and release 1.0 is commit 92f6b33 (run signoff-4). A fresh clone of each ran `make release` to SIGNOFF PASS (32 checks) and every own check of its own in the previous session (runs release-4 and rebuild-1.0, runs/release-1.1.rst), and `bash .ci/run` passed on a fresh clone of each in this one. `signoff/pending` is empty.

Targets at both grades. The 125 MHz column is the specification's; the 150 MHz column is the grade's (plan, section 150 MHz grade). Timing in ns from the sign-off command; run signoff-7, flow and record of df1e74a, unless named.

| Target | Limit | 125 MHz | 150 MHz |
|---|---|---|---|
| clk_core setup, func, slow corner, 5% OCV, 240 ps | no negative slack | +1.317 (fe_tvalid to u_fe/main_data[10]) | +0.155 (u_history/history[229] to pair_sum[167]) |
| setup func, typical / fast corner | no negative slack | +2.443 / +3.068 | +1.709 / +2.334 |
| setup shift, slow / typical / fast (50 ns) | no negative slack | +2.357 / +4.571 / +5.828 | the same (shared shift mode) |
| TNS, failing endpoints | 0 | 0, 0 in every mode and corner | 0, 0 in every mode and corner |
| Hold, every corner and mode (50 ps) | no negative slack | +0.140 / +0.089 / +0.061 (slow / typical / fast) | the same |
| clk_fab setup, slow corner, 300 ps | no negative slack | +2.451 (flow's report) | the same |
| Port budgets (mean arrival) | fe_* 3.6 ns (125) or 3.0 ns (150), host_* 4.0 ns | met, port register skew 0.085 | met, port register skew 0.085 |
| Output rate | one word every 4B = 48 cycles (ratio at most 1.01) | 48 cycles, ratio 1.00 (bench) | the same bench |
| Samples held off within an A-scan | 0 | 0 | 0 |
| Rank latency | at most 6 cycles | 5 by construction, RTL assertion in every run | unchanged RTL |
| Static IR drop | 3% per rail | 0.154% | 0.184% |
| Outline | 4:1, long edges north and south, at most 2,431,935 um2 | die 3114.72 x 778.68 um (aspect 4.000, 2,425,370 um2), core 3054.24 x 763.56 um | one layout |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | met (command's routing check) | one layout |
| DRC, LVS | clean | 0 markers (590 rules of the main decks), LVS clean; extra rules: 862 rules 0 markers (drc-extra-5) | one layout |
| Antennas | no violation | command 0; strict deck 0 gate shapes over the ratio | one layout |
| Idle standard-cell power | at most 15% of full load | 4.8% (1.57 mW) | 4.6% (1.81 mW) |
| Partial load (half the bands) | at most 65% of full load | 57.9% (bands 0 to 5; even bands 56.1%) | 57.9% (bands 0 to 5; even bands 56.1%) |
| Full-load power (typical corner) | release 1.1: at most 47.5 mW (125 MHz) | 42.36 mW | 50.77 mW (reported) |
| Idle power (typical corner) | release 1.1: at most 3.4 mW (125 MHz) | 1.58 mW | 1.81 mW (reported) |
| Clock power, command's figure, full load | release 1.1: at most 11.0 mW (125 MHz) | 6.57 mW | 7.86 mW (reported) |
| Standard cells | about 45,000 (planned at B = 12) | 44,598 synthesized; 53,606 placed with tree, repair, ties and diodes | one netlist |

The specification first planned about 32,000 cells at B = 16. The trial synthesis gave 50,287 cells at B = 16 and 45,299 at B = 12, so B was set to 12 (runs/trial-synthesis.rst), and the planned size was corrected to 45,000. The three power targets of release 1.1 hold at 125 MHz, where `make power` judges them beside the specification's two ratios; `make power-150` judges the ratios at 150 MHz and reports the rest. Power figures come from the gate-level runs of each state, without cell delays, so glitch power is left out.

### Power

Each state is simulated on the final netlist and its activity read by the sign-off command's power check at the typical corner, with the extracted parasitics (`make power` and `make power-150` of run signoff-7):

| State | Grade | Total (mW) | Macros | Standard cells | Flip-flops | Clock tree | Clock gates | Other logic | Clock power (command) | Share of full load |
|---|---|---|---|---|---|---|---|---|---|---|
| full load, 12 bands | 125 MHz | 42.36 | 9.70 | 32.66 | 16.72 | 6.34 | 0.23 | 9.37 | 6.57 | 100% |
| idle | 125 MHz | 1.58 | 0.00 | 1.57 | 0.55 | 0.91 | 0.11 | 0.01 | 1.02 | 3.7% (cells 4.8%) |
| bands 0 to 5 | 125 MHz | 24.54 | 2.82 | 21.72 | 11.22 | 4.54 | 0.20 | 5.77 | 4.73 | 57.9% |
| even bands | 125 MHz | 23.77 | 2.61 | 21.16 | 11.01 | 4.38 | 0.20 | 5.57 | 4.58 | 56.1% |
| full load, 12 bands | 150 MHz | 50.77 | 11.64 | 39.13 | 20.03 | 7.59 | 0.28 | 11.24 | 7.86 | 100% |
| idle | 150 MHz | 1.81 | 0.00 | 1.81 | 0.61 | 1.06 | 0.14 | 0.01 | 1.20 | 3.6% (cells 4.6%) |
| bands 0 to 5 | 150 MHz | 29.39 | 3.39 | 26.00 | 13.42 | 5.42 | 0.23 | 6.93 | 5.65 | 57.9% |
| even bands | 150 MHz | 28.46 | 3.13 | 25.33 | 13.17 | 5.23 | 0.24 | 6.69 | 5.47 | 56.1% |

Flip-flops are the scan flops (the netlist has no lockup latches), the clock tree is the tree's buffers, and other logic includes the repair buffers, ties and antenna diodes. In idle the clock still runs through the trunk of the tree, the tap drivers, the gates' clock pins and the free branches to the registers that the plan keeps on the free clocks (reset synchronizers, the crossing buffer's pointers and flags, the host valid flag and the rank network's configuration registers).

## Release 1.2

Release 1.2 adds the 150 MHz grade. The RTL, the testbench, synthesis, the floorplan and the specification's limits are those of release 1.1; the flow from placement on, the clock tree's RAM taps and balance, and the sign-off configurations changed.

- Release 1.1's layout timed at 150 MHz (run grade-1, runs/grade-1.rst) missed setup in mode func at the slow corner by 0.531 ns on 169 of 9,954 endpoints (TNS -30.65 ns): 142 between registers of different clock gates, 26 within one gate, all in the normalizers (124), the level units (34) and the lanes (11), and one level-RAM read at -0.001 ns. The failing paths spent up to 1.8 ns in buf_1 fanout and placement buffers at up to 0.69 ns of slew, which the flow had never sized because at 125 MHz they had 0.75 ns to spare; their clock skew cost 0.15 ns on average between gates and 0.04 ns within one. The fe_tvalid path had +0.017 ns, with a buf_1 port buffer driving 126 fF at 0.80 ns of slew.
- The plan's section 150 MHz grade (doc/plan.rst) was committed on its own (d025164) before the flow change (7a32e62): every stage after the power grid times and repairs against `constraints/ssp_150_func.sdc`; input port buffers are sg13g2_buf_4; clk_core's RAM clock pins hang on the trunk's sixteenth-point buffers, one stage ahead of the tap drivers; the balance adds the nearest number of stages; setup is repaired after the tree, at global routing only below -0.4 ns (that estimate reads 0.6 to 0.7 ns pessimistic) and in the ECO on the extraction.
- The first build of that flow closed the grade (run grade-2, runs/grade-2.rst): the tree stage's setup repair took -0.584 ns to +0.003 ns on placement's estimate by sizing up 61 cells and adding 20 buffers, and after routing the classes of grade-1 read +0.155 (gated to other gate), +0.388 (within a gate), +0.341 (RAM reads) and +0.583 ns (fe_tvalid). No RTL change was needed, so function, proofs, coverage and mutants are those of release 1.1.
- That build's `make signoff` failed the project's strict antenna deck: 6 gate shapes at cumulative ratios of 200.0 to 200.2, on nets that the router's check put at 199.1 to 199.4, since the flow's antenna loops repaired only nets already over the rule. The hold stage now puts a diode beside every gate pin within 10% of its limit by the router's check (`flow/antenna_margin.tcl`): 9 pins, none after, and the strict deck found 0 (df1e74a, run signoff-7).
- `signoff/ssp_150.toml` and `signoff/ssp_150.limits.toml` are the grade's sign-off configuration and limits, `constraints/ssp_150_func.sdc` its functional constraints (shift is shared), and `make signoff`/`make release` run both configurations and `make power-150`. The hand-off views include the constraints of both grades, and doc/integration.rst gives each grade's clocks, budgets and constraints.

| Figure | Release 1.1 (signoff-5, release-4) | Release 1.2 (signoff-7) |
|---|---|---|
| setup func slow / typical / fast, 125 MHz | +0.751 / +2.123 / +2.904 | +1.317 / +2.443 / +3.068 |
| setup func slow / typical / fast, 150 MHz | -0.531 (169 failing, TNS -30.65) / +1.389 / +2.170 | +0.155 / +1.709 / +2.334 |
| setup shift slow / typical / fast | +1.525 / +4.089 / +5.547 | +2.357 / +4.571 / +5.828 |
| hold, both modes, slow / typical / fast | +0.164 / +0.100 / +0.054 | +0.140 / +0.089 / +0.061 |
| failing endpoints, TNS | 0 at 125 MHz; 169, -30.65 ns at 150 MHz (func, slow) | 0 everywhere |
| clk_core register latency and spread, slow | 1.905 to 2.262 ns, 0.358 | 1.970 to 2.318 ns, 0.348 |
| clk_core register spread, typical / fast | 0.217 / 0.135 | 0.204 / 0.110 |
| clk_core RAM clock latency, slow | 1.139 to 1.297 ns | 0.992 to 1.097 ns |
| clk_fab register spread, slow | 0.148 | 0.088 |
| port register skew | 0.146 | 0.085 |
| clock buffers, balance stages, hold buffers after the tree | 901, 102, 28 | 937, 139, 24 |
| cell area (command), utilization | 722,017 um2, 56% | 728,728 um2 (+0.9%), 57% |
| placed instances without fill | 52,941 | 53,606 |
| power full / idle / partial, 125 MHz (mW) | 42.18 / 1.55 / 24.43 | 42.36 / 1.58 / 24.54 |
| power full / idle / partial, 150 MHz (mW) | 50.55 / 1.78 / 29.25 (grade-1) | 50.77 / 1.81 / 29.39 |
| clock power, full load, 125 / 150 MHz (mW) | 6.56 / 7.84 | 6.57 / 7.86 |

What stays open in release 1.2:

- The 150 MHz grade has 0.155 ns of setup at the slow corner. Its worst path, in the history unit, has a nand2_1 driving 0.154 pF of routed wire (1.216 ns), which the ECO left because it repairs only below +0.03 ns.
- The grade's limits file is the project's own, not part of the locked specification.
- clk_core's registers still spread by 0.35 ns at the slow corner, within branches and from the wires; the grade closed by sizing without a change to it.
- The tie cells stay one per constant pin (4,219 tiehi and 732 tielo in release 1.1), which the job left for later.
- Density is left to the SoC's fill. The command does not check it on a block, and the block draws no fill of its own.
- The mutation check itself still counts the six proved mutants as survivors, 29 of 30 and 15 of 20 caught (runs/lemma-1.rst). One step of the argument for mutant 92 rests on reading the RTL.
- The Liberty views are nominal: the block's 5% OCV is not in their setup and hold arcs, and the SoC must add it on the input paths (doc/integration.rst). The same two views serve both grades, since their arcs do not depend on the period.
- Releases 1.0 and 1.1 were rebuilt to sign-off from fresh clones in the previous session (runs/release-1.1.rst), not again in this one; in this one `bash .ci/run` passed on a fresh clone of each (runs/release-1.2.rst).

## Release 1.1

Release 1.1 is commit b8f387c. It changes the clock tree and nothing else of the design: the RTL, the testbench, the constraints, the floorplan, placement and the sign-off configuration are those of release 1.0, and placement repeated release 1.0's database bit for bit.

- The tree builder of release 1.0 split each clock into a tree for the clock gates and one for the free registers and balanced them with 101 sg13g2_buf_16 delay buffers above the gates, which took 2.43 mW in every state, 54% of idle power; its leaves held 3 to 6 sinks, and 100 um buffer spacing made chains of fanout 1 (runs/clock-1.rst).
- `flow/cts.tcl` now builds the tree itself, to the plan's Clock tree section: a buffer at the clk_core pin and an H-tree along the centre line to tap drivers; on each tap a clock gate, moved next to its registers, or the head buffer of the free registers; below it a root, middles and leaves of at most 8 sinks; RAM clock pins on the taps; each buffer the smallest that keeps about 0.1 ns of transition. A balance pass then puts buf_2 stages below the gates of early branches. A first build with a wider wire rule on the trunk stopped in the hold stage's incremental routing (DRT-0206), and the trunk keeps the default rule (runs/clock-2.rst).
- `make power` also reports the command's clock power and holds the three release 1.1 targets, which release 1.0's reports fail. Its breakdown now finds the tree's buffers anywhere in the hierarchy: release 1.0's clock tree was 16.58 mW, not 16.00, since 24 delay buffers inside modules had been counted as other logic.
- The timing views list each pin's arcs in a fixed order, so that two builds of one layout give equal views.
- `make -f views.mk clock-report` reports the tree by branch and cell, its levels and leaves, the worst paths between groups of clock sinks, and draws the tree.
- The integration manual and the committed Liberty views and clock tables follow the new tree; the LEF and the pin map did not change. Its power section no longer counts lockup latches, which the netlist does not have.

| Figure | Release 1.0 (signoff-4) | Release 1.1 (signoff-5, release-4) |
|---|---|---|
| clock buffers | 1,548: 925 buf_8, 623 buf_16 | 901: 261 buf_2, 478 buf_4, 117 buf_8, 45 buf_16 |
| leaves of 7 or 8 sinks | 179 of 918 | 600 of 604 |
| clk_core register latency, slow corner | 2.040 to 2.719 ns (skew 0.679) | 1.905 to 2.262 ns (skew 0.358) |
| clk_core register skew, typical and fast | 0.427, 0.301 ns | 0.217, 0.135 ns |
| clk_core gate latency, slow corner | 1.160 to 2.126 ns | 1.131 to 1.298 ns |
| clock power, full load, idle, bands 0 to 5 (mW) | 16.89, 3.90, 12.99 | 6.56, 0.99, 4.72 |
| total power, full load and idle (mW) | 52.75, 4.46 | 42.18, 1.55 |
| setup func, slow / typical / fast (ns) | +0.711 / +2.106 / +2.892 | +0.751 / +2.123 / +2.904 |
| setup shift, slow / typical / fast (ns) | +1.191 / +3.833 / +5.329 | +1.525 / +4.089 / +5.547 |
| hold func and shift, slow / typical / fast (ns) | +0.131 / +0.088 / +0.049 | +0.164 / +0.100 / +0.054 |
| TNS | 0 everywhere | 0 everywhere |
| hold buffers after the tree | 165 | 28 |
| cell area (command) | 762,694 um2, utilization 58.1% | 722,017 um2, utilization 56.4% |

What stayed open in release 1.1 (the fe_tvalid input buffer and clk_fab's spread are mended in release 1.2, above):

- Density is left to the SoC's fill. The command does not check it on a block, and the block draws no fill of its own.
- The mutation check itself still counts the six proved mutants as survivors, 29 of 30 and 15 of 20 caught (runs/lemma-1.rst). One step of the argument for mutant 92 rests on reading the RTL.
- The Liberty views are nominal: the block's 5% OCV is not in their setup and hold arcs, and the SoC must add it on the input paths (doc/integration.rst).
- The worst setup path is still fe_tvalid to u_fe/skid_data[8] (+0.751 ns), whose input buffer is a sg13g2_buf_1 driving 126 fF. The tree moved it the right way, so it was left.
- clk_core's registers still spread by 0.36 ns at the slow corner, within branches and from the wires, which the balance pass does not see on placement's estimate. clk_fab's spread rose from 0.060 to 0.148 ns, since its branches were less than one balance stage apart.
- release-4's build was not compared file by file with signoff-5's, whose build folder was lost with an earlier machine. Its views, recorded figures, power figures, clock tree picture, clock tables and pin map were found equal (runs/release-1.1.rst).

## Release 1.0

Release 1.0 is commit 92f6b33 with the figures of run signoff-4 (runs/signoff-4.rst), recorded with run release-2 and the extra DRC rules in runs/release-1.0.rst. Closed in it:

- the 4:1 outline within the area fixed at RTL freeze, held by the floorplan check and the command's goals;
- an antenna diode at every RAM input, so that the stricter antenna deck finds nothing (runs/antenna-2.rst);
- a hold stage after the ECO, which times its routes from a new extraction and mends hold, RAM output loads, RAM input slews and fanout;
- a repeatable rebuild: two builds of one flow agree in every stage file (runs/repeat-1.rst);
- SBY proofs that the six surviving mutants change no port under named rules (doc/verification.rst);
- the kit's extra DRC rules on the release GDS, 0 markers (runs/drc-extra-3.rst);
- the hand-off views, committed in `views/`, held equal to each build by the command and tried at a small top (runs/views-1.rst), with the integration manual (doc/integration.rst).

## Using it

The project needs these tools on the path: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, SBY with Yices, Z3 and ABC, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK under `PDK_ROOT`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, four-state check, strict antenna checker on a failing input, flow through placement, floorplan check, early sign-off of both grades, and bench, coverage, mutants and every goal on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/ssp/base/` |
| `make final gds views` | clock tree, routing, ECO, hold stage, final database, netlist, SPEF, GDS and the hand-off views |
| `make signoff` | rebuilds everything to GDS and the views, runs `signoff run signoff/ssp.toml` (125 MHz) and `signoff run signoff/ssp_150.toml` (150 MHz) and the project's own checks |
| `make release` | `make signoff` with the command's release bars (`--release`); a changed record is first written by `make signoff SIGNOFF_FLAGS=--record` |
| `make drc-extra` | the command's drc with the kit's extra rules on the final GDS, outside `make signoff` (2 h 45 min at 4 jobs or more; the copied configuration triples the command's time-outs) |
| `make antenna-strict` | the kit's antenna deck made stricter at run time (only a diode protects a gate) on the final GDS |
| `make scan-sim`, `make xcheck`, `make power`, `make power-150` | scan shift through all nine chains, four-state check after reset, power of the full, idle and partial loads at 125 MHz (with the release 1.1 targets) and at 150 MHz (the specification's ratios) |
| `make formal` | SBY proofs of the surviving mutants and of their rules (`make formal-fault` must fail two) |
| `make view-check` | the views at a small top against the block's own port timing (`make view-check-fault` must refuse wrong views) |
| `make -f views.mk clock-report` | the built clock tree by branch and cell, its levels and leaves, the worst path between groups of clock sinks, and a picture of the tree |

`make signoff` runs, after the command at both grades: scan-sim, xcheck, check-floorplan, power, power-150, antenna-strict, antenna-strict-fault, view-check, view-check-fault, formal and formal-fault. Any failure fails the target. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which a release cannot do.

CI runs `.ci/run`, which installs what it needs and calls `make ci`. From a fresh clone with an empty HOME and build folder, `bash .ci/run` passed in 7 min 40 s with the default `NUM_CORES=8` on commit ad05a68, whose files differ from this commit's only in the README and the run records; before that in 13 min 39 s with `NUM_CORES=3` on commit df1e74a, the commit of the release run, whose files differ from this commit's only in the README, the manuals and the run records, while the release run used 8 more cores beside it; on release 1.1 (b8f387c) in 12 min 36 s and on release 1.0 (92f6b33) in 10 min 48 s, the same way (runs/release-1.2.rst). One `make release` from a fresh clone took 112 minutes with `NUM_CORES=8` for release 1.2 (release-5, 55 of them to GDS and views, with both grades signed off and the power states run at both), against 71 minutes for release 1.1 (release-4).

### Hand-off views

`make views` writes every view of the final database into `build/ssp/base/views/`: `final.gds`, the abstract `ssp.lef`, the timing models `ssp_slow.lib` and `ssp_fast.lib`, the netlist `final.v`, the SPEF of the slow, typical and fast extractions and the constraints of both grades and modes (`ssp_func.sdc`, `ssp_150_func.sdc`, `ssp_shift.sdc`). `make views-update` copies the LEF and both Liberty files into `views/`, where they are committed, and the sign-off command compares them with each build. `make -f views.mk pin-map clock-figures` regenerates the pin map and clock tables of the integration manual (`doc/pin_map.rst`, `doc/clock_figures.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level self-checking testbench |
| `model/` | bit-exact reference model, which also generates `tests/cases/` |
| `tests/` | generated cases, the four-state check, scan and power scripts, mutant proofs, view checks and deliberate faults |
| `constraints/` | SDC for the func mode of each grade and the shared shift mode |
| `flow/` | ORFS synthesis settings and the flow's Tcl stages |
| `views/` | committed LEF and Liberty views of the release |
| `signoff/` | sign-off configurations of both grades, the locked limits, the 150 MHz grade's own limits and the (empty) pending list |
| `doc/` | interface specification, implementation plan, verification plan, integration manual, design review |
| `runs/` | run table, run records and layout pictures |
