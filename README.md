# Hwamei-SSP

Hwamei-SSP is the split-spectrum grain-noise suppressor of a portable ultrasonic flaw detector SoC. It takes 12-bit A-scans from the acquisition front-end on a 16-bit AXI4-Stream (clk_core, 125 MHz), splits each A-scan into 12 overlapping Gaussian bands with four MAC lanes, normalizes each band's envelope by its running level, keeps one order statistic of the enabled bands per output period, and sends the result to the host DMA on a 32-bit AXI4-Stream (clk_fab, 100 MHz) through an asynchronous crossing buffer. It is one flat block, `ssp`, on IHP SG13G2, with five SRAM macros, in a 4:1 outline of 3114.72 x 778.68 um.

![routed layout](runs/routed.png)

Routed layout of run signoff-4 (commit 92f6b33), the release 1.0 layout.

## Status

The block is **released as 1.0** at commit 92f6b33. A fresh clone of commit 9dd76a1 with an empty build folder rebuilt every stage from synthesis to GDS and the views with `make release`. A release compares its figures with the record and cannot write it, so the record was written by `signoff run signoff/ssp.toml --record` on that build (SIGNOFF PASS, 31 checks) and committed in 92f6b33. In the same clone at 92f6b33, where the content stamps found every stage unchanged, `make release` then gave **SIGNOFF PASS (32 checks passed)** from `signoff run signoff/ssp.toml --release` and passed every one of the project's own checks (run signoff-4 in `runs/`). A second fresh clone, of commit aebf51a, whose flow equals 92f6b33's, ran `make release` once from an empty build folder to SIGNOFF PASS (32 checks) and every own check in 1 h 50 min, and its build equals signoff-4's in all 18 stage files, views and GDS (run release-2, runs/release-1.0.rst). The kit's extra DRC rules, which a release of this size leaves out of the command's run, passed on that GDS with `make drc-extra`: 862 rules, 0 markers (run drc-extra-3). `signoff/pending` is empty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 240 ps | no negative slack | +0.711 ns func, +1.191 ns shift | signoff-4, 92f6b33 |
| Hold, every corner and mode (50 ps) | no negative slack | +0.049 ns (fast corner, both modes) | signoff-4, 92f6b33 |
| clk_fab setup, slow corner, 300 ps | no negative slack | +2.214 ns (flow's report) | signoff-4, 92f6b33 |
| Port budgets (fe_* 3.6 ns, host_* 4.0 ns, mean arrival) | met | met, port register skew 0.150 ns | signoff-4, 92f6b33 |
| Modes | func and shift | both pass, slow, typical and fast corners | signoff-4, 92f6b33 |
| Output rate | one word every 4B = 48 cycles (ratio at most 1.01) | 48 cycles, ratio 1.00 | signoff-4 bench, 92f6b33 |
| Samples held off within an A-scan | 0 | 0 | signoff-4 bench, 92f6b33 |
| Rank latency | at most 6 cycles | 5 by construction, RTL assertion in every run | signoff-4 bench, 92f6b33 |
| Static IR drop | 3% per rail | 0.17% (VSS), 0.11% (VDD) | signoff-4, 92f6b33 |
| Outline | 4:1, long edges north and south, at most 2,431,935 um2, 52% | die 3114.72 x 778.68 um (aspect 4.000, 2,425,370 um2), core 3054.24 x 763.56 um, 52.65% | signoff-4, 92f6b33 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | 0 nets above Metal5, 0 supply nets above TopMetal1 | signoff-4, 92f6b33 |
| DRC, LVS | clean | 0 markers (590 rules of the main decks, 272 extra rules), LVS clean | signoff-4 and drc-extra-3, 92f6b33 |
| Antennas | no violation | command 0; strict deck 0 gate shapes over the ratio | signoff-4, 92f6b33 |
| Idle standard-cell power | at most 15% of full load | 10.4% (4.46 mW) | signoff-4 (make power), 92f6b33 |
| Partial load (half the bands) | at most 65% of full load | 62.3% (bands 0 to 5; even bands 61.0%) | signoff-4 (make power), 92f6b33 |
| Full-load power (typical corner) | reported | 52.75 mW | signoff-4, 92f6b33 |
| Standard cells | about 45,000 (planned at B = 12) | 44,598 synthesized | signoff-4, 92f6b33 |

The specification first planned about 32,000 cells at B = 16. The trial synthesis gave 50,287 cells at B = 16 and 45,299 at B = 12, so B was set to 12 (runs/trial-synthesis.rst), and the planned size was corrected to 45,000. Power figures come from the gate-level runs of each state, without cell delays, so glitch power is left out.

### Power

Each state is simulated on the final netlist and its activity read by the sign-off command's power check at the typical corner, with the extracted parasitics (`make power`, run signoff-4):

| State | Total (mW) | Macros | Standard cells | Flip-flops | Clock tree | Clock gates | Other logic | Share of full load |
|---|---|---|---|---|---|---|---|---|
| full load, 12 bands | 52.75 | 9.71 | 43.04 | 16.85 | 16.00 | 0.31 | 9.88 | 100% |
| idle | 4.46 | 0.00 | 4.46 | 0.56 | 3.20 | 0.12 | 0.59 | 8.5% (cells 10.4%) |
| bands 0 to 5 | 32.86 | 2.82 | 30.04 | 11.31 | 12.16 | 0.25 | 6.32 | 62.3% |
| even bands | 32.19 | 2.62 | 29.57 | 11.11 | 12.08 | 0.26 | 6.12 | 61.0% |

Flip-flops include the lockup latches, the clock tree is the tree builder's buffers, and other logic includes the repair buffers, ties and antenna diodes. In idle the clock still runs through the tree above the unit clock gates and to the registers that the plan keeps on the free clocks (reset synchronizers, the crossing buffer's pointers and flags, the host valid flag and the rank network's configuration registers).

## Release 1.0

Release 1.0 is commit 92f6b33 with the figures of run signoff-4 (runs/signoff-4.rst), recorded with run release-2 and the extra DRC rules in runs/release-1.0.rst. Later commits add records and documents, give `make drc-extra` at least 4 jobs and add the lemma to the mutant proofs; none changes the flow, the RTL, the constraints or the sign-off configuration. Closed in it:

- the 4:1 outline within the area fixed at RTL freeze, held by the floorplan check and the command's goals;
- an antenna diode at every RAM input, so that the stricter antenna deck finds nothing (runs/antenna-2.rst);
- a hold stage after the ECO, which times its routes from a new extraction and mends hold, RAM output loads, RAM input slews and fanout;
- a repeatable rebuild: two builds of one flow agree in every stage file (runs/repeat-1.rst);
- SBY proofs that the six surviving mutants change no port under named rules (doc/verification.rst);
- the kit's extra DRC rules on the release GDS, 0 markers (runs/drc-extra-3.rst);
- the hand-off views, committed in `views/`, held equal to each build by the command and tried at a small top (runs/views-1.rst), with the integration manual (doc/integration.rst).

What stays open, and why:

- Density is left to the SoC's fill. The command does not check it on a block, and the block draws no fill of its own.
- The mutation check itself still counts the six proved mutants as survivors, 29 of 30 and 15 of 20 caught. Every rule of their proofs but the reset at the first cycle is proved on the whole block, the last three by a lemma added after the release (runs/lemma-1.rst), and one step of the argument for mutant 92 rests on reading the RTL.
- The Liberty views are nominal: the block's 5% OCV is not in their setup and hold arcs, and the SoC must add it on the input paths (doc/integration.rst).

## Using it

The project needs these tools on the path: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, SBY with Yices, Z3 and ABC, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK under `PDK_ROOT`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, four-state check, strict antenna checker on a failing input, flow through placement, floorplan check, early sign-off, and bench, coverage, mutants and every goal on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/ssp/base/` |
| `make final gds views` | clock tree, routing, ECO, hold stage, final database, netlist, SPEF, GDS and the hand-off views |
| `make signoff` | rebuilds everything to GDS and the views, runs `signoff run signoff/ssp.toml` and the project's own checks |
| `make release` | `make signoff` with the command's release bars (`--release`); a changed record is first written by `make signoff SIGNOFF_FLAGS=--record` |
| `make drc-extra` | the command's drc with the kit's extra rules on the final GDS, outside `make signoff` (2 h 45 min at 4 jobs or more; the copied configuration triples the command's time-outs) |
| `make antenna-strict` | the kit's antenna deck made stricter at run time (only a diode protects a gate) on the final GDS |
| `make scan-sim`, `make xcheck`, `make power` | scan shift through all nine chains, four-state check after reset, power of the full, idle and partial loads |
| `make formal` | SBY proofs of the surviving mutants and of their rules (`make formal-fault` must fail two) |
| `make view-check` | the views at a small top against the block's own port timing (`make view-check-fault` must refuse wrong views) |

`make signoff` runs, after the command: scan-sim, xcheck, check-floorplan, power, antenna-strict, antenna-strict-fault, view-check, view-check-fault, formal and formal-fault. Any failure fails the target. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which a release cannot do.

CI runs `.ci/run`, which installs what it needs and calls `make ci`. From a clean clone with an empty HOME it passed in 10 minutes with `NUM_CORES=8` on commit 98a8a85, and in 11 minutes with `NUM_CORES=4` on commit 9dd76a1. The clean rebuild to GDS and views took 59 minutes with `NUM_CORES=8`, the recording run 22 minutes and the release run 20 minutes (signoff-4). One `make release` from a fresh clone took 1 h 50 min with `NUM_CORES=8` (release-2).

### Hand-off views

`make views` writes every view of the final database into `build/ssp/base/views/`: `final.gds`, the abstract `ssp.lef`, the timing models `ssp_slow.lib` and `ssp_fast.lib`, the netlist `final.v`, the SPEF of the slow, typical and fast extractions and the constraints of both modes. `make views-update` copies the LEF and both Liberty files into `views/`, where they are committed, and the sign-off command compares them with each build. `make -f views.mk pin-map clock-figures` regenerates the pin map and clock tables of the integration manual (`doc/pin_map.rst`, `doc/clock_figures.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level self-checking testbench |
| `model/` | bit-exact reference model, which also generates `tests/cases/` |
| `tests/` | generated cases, the four-state check, scan and power scripts, mutant proofs, view checks and deliberate faults |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings and the flow's Tcl stages |
| `views/` | committed LEF and Liberty views of the release |
| `signoff/` | sign-off configuration, the locked limits and the (empty) pending list |
| `doc/` | interface specification, implementation plan, verification plan, integration manual, design review |
| `runs/` | run table, run records and layout pictures |
