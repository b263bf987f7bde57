# Hwamei-SSP

Hwamei-SSP is the split-spectrum grain-noise suppressor of a portable ultrasonic flaw detector SoC. It takes 12-bit A-scans from the acquisition front-end on a 16-bit AXI4-Stream (clk_core, 125 MHz), splits each A-scan into 12 overlapping Gaussian bands with four MAC lanes, normalizes each band's envelope by its running level, keeps one order statistic of the enabled bands per output period, and sends the result to the host DMA on a 32-bit AXI4-Stream (clk_fab, 100 MHz) through an asynchronous crossing buffer. It is one flat block, `ssp`, on IHP SG13G2, with five SRAM macros.

![routed layout](runs/routed.png)

Routed layout of run signoff-3 (commit 8065510).

## Status

The block is **signed off**. `make signoff` from a fresh clone of commit 8065510 with an empty build folder rebuilt every stage from synthesis to GDS, gave **SIGNOFF PASS** from the sign-off command (31 checks passed) and passed every one of the project's own checks: scan shift, four-state, floorplan and the idle and partial power targets (run signoff-3 in `runs/`, 97 minutes at 8 threads). The RTL was frozen at commit 16702f1, and one change was made after the freeze, with its reason from run power-1: the unit clock gates of commit aef5a53. The design is flat, so the sign-off command's timing is already the flat timing of the block. Later commits change only the records, the documents and the separate `antenna-strict` target, none of which `make signoff` reads. The open items below are outside what the command and the targets judge.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 240 ps | no negative slack | +0.187 ns func, +3.553 ns shift | signoff-3, 8065510 |
| Hold, every corner and mode (50 ps) | no negative slack | +0.041 ns (fast corner, both modes) | signoff-3, 8065510 |
| clk_fab setup, slow corner, 300 ps | no negative slack | +1.626 ns (flow's report) | signoff-3, 8065510 |
| Port budgets (fe_* 3.6 ns, host_* 4.0 ns, mean arrival) | met | met, port register skew 0.148 ns | signoff-3, 8065510 |
| Modes | func and shift | both pass, slow, typical and fast corners | signoff-3, 8065510 |
| Output rate | one word every 4B = 48 cycles (ratio at most 1.01) | 48 cycles, ratio 1.00 | signoff-3 bench, 8065510 |
| Samples held off within an A-scan | 0 | 0 | signoff-3 bench, 8065510 |
| Rank latency | at most 6 cycles | 5 by construction, RTL assertion in every run | signoff-3 bench, 8065510 |
| Static IR drop | 3% per rail | 0.15% (VSS), 0.10% (VDD) | signoff-3, 8065510 |
| Outline | 4:1, long edges north and south, 52% | core 3073.92 x 771.12 um, die 3093.12 x 786.24 um, 51.8% | signoff-3, 8065510 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | 0 nets above Metal5, 0 supply nets above TopMetal1 | signoff-3, 8065510 |
| DRC, LVS | clean | 0 markers (main decks, extra rules left out as at a release), LVS clean | signoff-3, 8065510 |
| Idle standard-cell power | at most 15% of full load | 8.8% (3.72 mW) | signoff-3 (make power), 8065510 |
| Partial load (half the bands) | at most 65% of full load | 61.2% (bands 0 to 5; even bands 59.3%) | signoff-3 (make power), 8065510 |
| Full-load power (typical corner) | reported | 51.86 mW | signoff-3, 8065510 |
| Standard cells | about 32,000 | 44,598 synthesized (B = 12) | signoff-3, 8065510 |

The specification planned about 32,000 cells at B = 16. The trial synthesis gave 50,287 cells at B = 16 and 45,299 at B = 12, so B was set to 12, the nearer of the two (runs/trial-synthesis.rst). The locked limits plan 64,000 cells, which misstates the specification; this stands in `signoff/pending` as lock_cells. Power figures come from the gate-level runs of each state, without cell delays, so glitch power is left out (runs/power-2.rst for the breakdown).

### Open items

- The stricter antenna deck (`make antenna-strict`) finds one net over the ratio, 224 against 200, at gates inside the crossing buffer's RAM in line with A_ADDR[2], whose repair buffer sits 265 um away (runs/antenna-1.rst). The kit's deck, the router and the sign-off command pass it. A diode beside the pin was not added.
- The kit's extra DRC rules are left out (`decks.extra_rules = false`), as the command does for a release of over 10,000 cells, and the command did not check density. A separate run of the command with the extra rules (`signoff run --only drc` on a copy of the configuration with `extra_rules = true`) on the route-2 GDS passed with 0 markers from 862 rules in 2 hours 45 minutes (runs/drc-extra-1.rst). It was not repeated on the signoff-3 GDS, whose detailed routing differs slightly.
- The five surviving mutants of the control logic are explained as invisible at the ports in doc/verification.rst; that rests on reading the RTL, not on a proof.
- Two clean runs of the same flow matched exactly through global routing and differed slightly after detailed routing (setup +0.249 and +0.187 ns), so a rebuild repeats the result only to that degree.

## Using it

The project needs these tools on the path: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK under `PDK_ROOT`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, bench with coverage and mutants, four-state check, flow through placement, floorplan check, early sign-off on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/ssp/base/` |
| `make bench` | `signoff run signoff/ssp.toml --only lock,design,bench,coverage,mutants,goals` |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `make final gds views` | clock tree, routing, ECO, final database, netlist, SPEF, GDS and the hand-off views (LEF, Liberty at slow and fast, netlist, SDC) in `build/ssp/base/` |
| `make signoff` | rebuilds everything to GDS, runs `signoff run signoff/ssp.toml` and the project's own checks (scan shift, four-state, floorplan, power states) |
| `make antenna-strict` | the kit's antenna deck made stricter at run time (only a diode protects a gate) on the final GDS, outside `make signoff` (about 25 minutes) |
| `make scan-sim`, `make power` | scan shift through all nine chains of the final netlist; power of the full, idle and partial loads against the targets |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. From a clean clone with an empty HOME it took 8 minutes with `NUM_CORES=8` (commit 4e99647) and 16 minutes with `NUM_CORES=4` (commit 33f00c5). `make signoff` took 97 minutes from a clean clone with `NUM_CORES=8` (signoff-3).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level self-checking testbench |
| `model/` | bit-exact reference model, which also generates `tests/cases/` |
| `tests/` | generated cases, the four-state check and deliberate faults for the project's own checks |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings and the team's Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | interface specification, implementation plan, verification plan, design review |
| `runs/` | run table, run records and layout pictures |
