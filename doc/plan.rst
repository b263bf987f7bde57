Hwamei-SSP implementation plan
==============================

Hwamei-SSP is the split-spectrum grain-noise suppressor of the flaw detector SoC. It filters each A-scan into B overlapping Gaussian bands, takes the envelope of each band, normalizes it by the band's running level and keeps one order statistic across the enabled bands. It is one flat block, ``ssp``, on IHP SG13G2, with five SRAM macros, closed at 125 MHz on clk_core and 100 MHz on clk_fab at the slow corner (1.08 V, 125 C). What is visible at the ports is specified in the interface document. This document gives the structure, the clocking, the floorplan and the budgets behind them.

B is 12. One output period lasts 4B = 48 cycles of clk_core. A sample arrives every eight cycles (15.625 MS/s), so each period brings B/2 = 6 samples and the block decimates by 6, giving 2.6 MS/s of output words.

B was set from the trial synthesis, which was to bring the block nearest 32,000 standard cells within the accepted range of 12 to 16. The same RTL, synthesized by the flow's Yosys step with the slow-corner Liberty (run trial-synthesis in runs/), gave 50,287 cells at B = 16 and 45,299 at B = 12 (standard-cell area 0.654 and 0.603 mm2). Both are well above 32,000. B = 12 comes nearer, so it was taken, and nothing was added or removed to move the count. The rank network is the unit that scales with B (11,768 cells at 16 bands, 6,985 at 12). The lanes, normalizers and history do not change with B.

Clocks, resets and modes
------------------------

=========  =======  =========================  =======  ==================================================
Clock      Period   Uncertainty setup / hold   Edge     Domain
=========  =======  =========================  =======  ==================================================
clk_core   8.0 ns   240 / 50 ps                south    front-end stream, datapath, crossing-buffer write
clk_fab    10.0 ns  300 / 50 ps                north    crossing-buffer read, host stream
=========  =======  =========================  =======  ==================================================

The clocks are asynchronous to each other. In scan shift both run at 50 ns. The modes are func (scan_mode = 0, scan_en = 0) and shift (scan_mode = 1, scan_en = 1), each with its own constraint file.

Each reset input is sampled by a two-stage reset synchronizer in every domain that it clears, and the synchronizer asserts and releases the domain's reset at a rising edge of the domain's clock. scan_mode bypasses all four synchronizers. rst_core_n clears the core domain (u_core_reset) and rst_fab_n the host output register (u_fab_reset). The AND of both reset inputs is sampled into each domain as well (u_write_reset, u_read_reset) and clears the side of the crossing buffer that lives there. The write side (write pointer, its copy of the read pointer, drop flag) is therefore cleared by either reset, and so is the read side (read pointer, both stages of its copy of the write pointer, empty flag, valid bit of every read in flight, the pin and hold registers' valid bits). Only the host output register is cleared by rst_fab_n alone, so that a core reset never withdraws host_tvalid before its handshake.

The assertion is sampled as well as the release, because every register, clock gate and RAM must see a reset change just after an edge of its own clock. A reset that clears registers between edges reaches the RAM enables (the sequencer's ram_write and ram_read, the level units' port enables, the crossing buffer's write and read enables) and the enable latches of the clock gates inside their setup windows, where a RAM can write an undefined word and a gate can pass part of a pulse. A core reset that cleared the read side between clk_fab edges would reach host_tvalid and the host data gate, which it does not clear, through paths of different delay, and could offer a word twice or a torn word (finding DR-14). Each reset therefore takes effect two or three cycles of the domain's clock after its input falls, the clocks must run through a reset, and ``make reset-paths`` checks the netlist for any path from a reset input to a register, gate enable or RAM pin that changes between edges (section Test).

The RAM port registers (the sequencer's ram_write and ram_read, the level units' port enables, the crossing buffer's write and read enables and its write address) take no reset, so that a macro pin only ever changes just after a clock edge on a path that STA times, which is not true of a flop's clear arc. The reset clears their sources, and they follow one cycle later. The crossing buffer's write enable also takes the write side's reset as data, so that no word produced while the write side is held is written.

A coefficient write takes three clk_core edges from the handshake of its word: the front end registers the write (coef_write) at the first edge, the sequencer raises ram_write at the second, and the RAM writes at the third. A core reset clears coef_write, so the word is lost only if the reset takes effect at the first edge, which needs rst_core_n to fall before the handshake or within the synchronizer's sampling window after it. A word accepted at least one cycle before rst_core_n falls is always written whole, and one accepted less than a cycle before, or after, may be lost with the old coefficient kept.

Datapath
--------

Four MAC lanes each compute one band at a time. Lane l serves bands l, l+4, l+8 and l+12 in band groups g = 0 to B/4 - 1.

===================  ========================================================================  ========================
Unit                 Function                                                                  Storage
===================  ========================================================================  ========================
front-end interface  AXI4-Stream slave with skid register, packet parser, configuration,       flops
                     coefficient writes, hold-off rules
history              32 samples of 12 bits, cleared at each A-scan's first sample; pre-adder   800 flops
                     into a pair register of 16 sums and 16 differences, loaded once a period
sequencer            period start, group and tap counters, period number, fill and flags       flops
MAC lanes (4)        one 13 x 12 product for I and one for Q per cycle, 29-bit accumulators,   2 x RM_IHPSG13_1P_256x48
                     I and Q rounded half-up to 16 bits
envelope (4)         max(abs I, abs Q) + min/4 + min/8                                         flops
running level (4)    per band, sum of the last F envelopes (24 bits), F = min(n, 256)          2 x RM_IHPSG13_1P_512x64
normalizer (4)       reciprocal of the level's sum, then e * F * r, saturating to 16 bits      flops
rank network         order statistic over enabled bands, or the polarity rule                  flops
crossing buffer      asynchronous FIFO, 10-bit Gray pointers                                   RM_IHPSG13_2P_512x32
host interface       AXI4-Stream master with one output register                               flops
===================  ========================================================================  ========================

A period starts in the cycle after the history takes its closing sample, if the engine is free, and otherwise as soon as the engine finishes the period before. At one sample every eight cycles the engine is always free, because it needs exactly 4B cycles per period and starts the next one without a bubble. The pair register is loaded once at the start and held for the period. A tap multiplexer at the history drives a registered 26-bit pair bus (sum and difference of one tap) to all four lanes, and each lane captures it into its own operand register only in slots whose band is enabled. Each lane runs its B/4 groups back to back, 16 cycles each.

The units after the MAC accept one band every 16 cycles, so their latency is free. The reciprocal in the normalizer is a serial division that finishes inside that interval. The rank network is different, because the instrument's gate alarm needs the word soon after the last band. The normalized value of the last enabled band is registered in the network's input bank, the next edge registers all B(B-1)/2 = 66 comparisons, the next the rank count of every band, the next the selected band, the next the formatted word, and port A of the crossing buffer is written at the fifth edge. That is 5 cycles against the specification's 6. The network starts after the last group that holds an enabled band, taken from the active header, so the bound holds for any pattern of enables.

Memories
--------

===============  ========================  ==========================================  ===============================================
Instance         Macro                     Word                                        Address
===============  ========================  ==========================================  ===============================================
coefficient 0,1  RM_IHPSG13_1P_256x48      I and Q coefficients of two taps of a lane  {page, group, lane in pair, tap / 2}
level 0,1        RM_IHPSG13_1P_512x64      four envelopes: two lanes, two groups       {group / 2, period pointer}
crossing buffer  RM_IHPSG13_2P_512x32      one host word                               write and read pointers, port A clk_core, port B clk_fab
===============  ========================  ==========================================  ===============================================

Coefficient RAM s serves lanes 2s and 2s+1. The two lanes read in alternate cycles, and each lane holds its word for two cycles and realigns the pair so that all four lanes use the same tap in the same cycle. A lane whose band is disabled in the slot is not read. The 4 pages x 16 band slots x 16 taps x 24 bits fill both RAMs, of which 12 bands are used at B = 12. Coefficient loads write one 12-bit field through the bit mask, and only while the engine is idle.

Level RAM s also serves lanes 2s and 2s+1. Each group writes its own half of the word through the bit mask, and the word is read once for two groups, ahead of its use. While n is at most 256 the old envelope is taken as zero and the RAM is not read, so the level RAMs are never cleared and nothing that they held before the A-scan reaches an output. The level RAMs are enabled only for enabled groups.

The SRAMs' BIST pins are tied inactive and A_DLY and B_DLY are tied high.

The gates behind a RAM input lie inside the macro, where the router's antenna check does not follow them, so every RAM input pin has an antenna diode on its net within 50 um of the pin. The diodes are added before the repairs at global routing, which then count them as loads, and again for any pin that a later buffer moves to a net of its own. The hold stage, the last that routes, also puts a diode beside every gate pin whose cumulative ratio on a layer is above 90% of its limit by the router's check (``flow/antenna_margin.tcl``): the strict deck had found six gate shapes at 200.0 to 200.2 on nets that the router's check put just under 200, where the router's own repair does not act (run signoff-6, runs/grade-2.rst).

Timing budgets
--------------

The RAMs bind the period. The slow-corner clock-to-output times from the kit's Liberty at nominal load are 5.26 ns for the 256x48, 6.42 ns for the 512x64 and 6.56 ns for port B of the 2P 512x32.

==========================  ======  ===========  ===========  =====  ===========  ========
Read path                   Period  Uncertainty  Clock to Q   OCV    Setup, skew  Left
                                                 (+5%)        clock
==========================  ======  ===========  ===========  =====  ===========  ========
coefficient RAM, clk_core   8.0     0.24         5.52         0.10   0.25         1.9 ns
level RAM, clk_core         8.0     0.24         6.74         0.10   0.25         0.7 ns
crossing buffer, clk_fab    10.0    0.30         6.89         0.10   0.25         2.5 ns
==========================  ======  ===========  ===========  =====  ===========  ========

Every RAM output is therefore registered by a flop with no logic in front, placed at the pin, and every RAM input comes straight from a flop. The RAM inputs need about 1 ns of hold at the slow corner, so hold repair puts a delay cell on most of the roughly 580 RAM input pins.

Port budgets count from the mean clock arrival at the port registers: 3.6 ns outside for fe_* in both directions, leaving 4.4 ns less uncertainty inside, and 4.0 ns for host_*, leaving 6.0 ns. Every output comes straight from a register. Every input is registered first, except host_tready, which reaches the host output register's load enable through one level of logic because the register must move in the cycle of its handshake.

The multiplier, the accumulator and the comparator matrix each have one full cycle. Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and the full uncertainty, must be within 5% of the period before routing begins (clk_core no worse than -0.40 ns, clk_fab no worse than -0.50 ns).

Floorplan
---------

The die is a rectangle at 4:1 with its long edges north and south, which is the outline that the SoC reserves for the block. Its area was sized from the synthesis at RTL freeze and may not grow (see RTL freeze below). The core area is the standard-cell area with scan flops plus the 592,555 um2 of the five macros, divided by the starting utilization of 0.52.

The core is a whole number of rows (3.78 um) and sites (0.48 um). The margins between core and die carry the pins and keep the same 4:1 ratio as the core, so that core and die are both 4:1:

===================  =================================  ===================================
Figure               Derivation                         Value
===================  =================================  ===================================
core height          202 rows x 3.78 um                 763.56 um
core width           6,363 sites x 0.48 um, 4 x height  3,054.24 um (aspect 4.000)
margin, north/south  2 rows                             7.56 um
margin, east/west    63 sites, 4 x the north margin     30.24 um
die                  core plus margins                  3,114.72 x 778.68 um (aspect 4.000)
die area             at most 2,431,935 um2              2,425,370 um2
===================  =================================  ===================================

With 203 rows the die would need 3,129.6 um of width for 4:1, which exceeds the area fixed at freeze, so 202 rows is the tallest core that fits. The floorplan utilization is then 52.65% by the floorplan check, within the 52% +- 1 that it holds.

Data flows from south to north and the layout is mirrored about the vertical centre line. The front-end pins and the history sit at the south centre. Lanes 0 and 1 fill the west half and lanes 2 and 3 the east half. The two coefficient RAMs lie along the south edge west and east of the centre, flipped (MX) so that their pins face north into their lanes. The two level RAMs lie along the north edge at the west and east ends, unflipped so that their pins face south. The crossing buffer lies in the north row at the centre, also facing south, with the host interface beside it and the host pins on the north edge above that gap. The rank network sits at the centre between the rows, just below the crossing buffer, where all 12 band values meet, and is placed at a lower density because its comparator matrix is the most congested logic of the block. Every macro has a halo, and the channels between macros and the die edge are kept clear of standard cells. Scan ports sit on the west edge.

RTL freeze
----------

The RTL was frozen at commit 16702f1. The outline was fixed with it, as the floorplan script computed it from that RTL's synthesis: a die of 3093.12 x 786.24 um (2,431,935 um2), whose aspect of 3.93 missed the 4:1 outline. That area is the bound that the die keeps. The die was later reshaped to the 4:1 outline above within that area (see the floorplan figures of run signoff-4 in runs/). The utilization below is the floorplan check's measurement in the frozen outline, at the freeze (run route-1 in runs/) and after the one later change (route-2):

===========================  ================================  =====================
Figure                       route-1 (RTL 16702f1)             route-2 (RTL aef5a53)
===========================  ================================  =====================
die                          3093.12 x 786.24 um (2.432 mm2)   same
core                         3073.92 x 771.12 um, aspect 3.99  same
utilization at floorplan     52.00%                            51.80%
utilization after placement  54.75%                            54.56%
utilization after routing    57%                               57%
===========================  ================================  =====================

One change has been made since the freeze, at commit aef5a53. Run power-1 measured idle standard-cell power at 40.1% of full load and partial load at 67.4%, both over their bounds, because only the lanes, the history and the normalizer datapaths had clock gates. The change adds the unit gates that this plan calls for (see Power below) and changes no port behaviour. The floorplan script takes the outline as fixed figures instead of computing it from the netlist.

Power grid
----------

Signals route on Metal1 to Metal5. The grid uses Metal1 follow-pins, Metal5 stripes over and beside the RAMs to reach their vertical Metal4 supply pins (VDD!, VDDARRAY! and VSS!), and TopMetal1 stripes across the core, which also carry the block's supply pins. TopMetal2 belongs to the SoC and the block draws nothing on it. Static IR drop must stay within 3% per rail, fed from the TopMetal1 pins. The grid script places 4.0 um TopMetal1 straps at a 150 um pitch and 1.6 um Metal5 straps at a 30 um pitch over the RAMs, and joins the Metal1 rails to TopMetal1 directly. The RAMs' VDDARRAY! pins join VDD, since the block has one rail pair.

Power
-----

Clock gates (sg13g2_slgcp_1, test enable on scan_en) sit high in the tree, one per unit and per lane, so that the idle clock stops at the gates. A unit gate is enabled in every cycle in which one of the unit's registers can change: a valid flag in its pipeline, a strobe that still has to clear, or an input that starts work. Registers that load together on one condition have a gate of their own on that condition. Only the reset synchronizers, the crossing buffer's pointers, synchronizers and flags, the host valid flag and the rank network's configuration registers run on the free clocks.

=================  =========================================================  =====
Unit               Gates                                                      Count
=================  =========================================================  =====
front end          unit                                                       1
sequencer          unit                                                       1
history            shift, pair load, tap bus                                  3
MAC lane (x4)      control, capture, hold (even lanes), operand, product,     26
                   accumulator, result
level (x2)         unit, write data, old word, sum of each group              12
normalizer (x4)    control, datapath window                                   8
rank network       unit, bank of each group, comparators, ranks, word         7
crossing buffer    write data, pin register, hold register                    3
host interface     data                                                       1
=================  =========================================================  =====

A lane that holds a disabled band in the current slot keeps its coefficient and operand registers and its accumulators still, and its coefficient reads are skipped. The pair register is clocked once per period, and the level RAMs are enabled only for enabled groups. The RAMs take about half of full-load power, so partial load meets its bound only because coefficient reads scale with the enabled bands.

Idle standard-cell power (no A-scan, configuration loaded) must stay within 15% of full load, and partial load within 65%. Partial load is half of the bands (8 of 16 in the first plan). At B = 12 it is measured with 6 bands, once with bands 0 to 5 and once with the even bands, and the larger figure counts. Each state's power comes from its own simulation of the final netlist with extracted parasitics.

Clock tree
----------

The clock tree is built by the flow's own script (flow/cts.tcl) from the placed design, because the tool's tree builder padded release 1.0 with 101 sg13g2_buf_16 delay buffers and chains of fanout 1, and left 3 to 6 sinks on most leaves (run clock-1 in runs/). Each clock has four kinds of sink: clock gates, registers behind them, free registers on the clock itself, and RAM clock pins.

Which sinks must be balanced follows from the paths between them. On the release 1.0 layout the gated registers of one gate talk to those of other gates on 5,342 setup endpoints with a worst slack of +0.90 ns at the slow corner and +0.05 ns of hold at the fast corner, and the free registers of clk_core (reset synchronizers, crossing-buffer pointers and flags, the rank network's configuration) reach 407 gated endpoints at +0.87 ns. Scan shift links every group to its neighbours. Every register of a clock is therefore balanced against every other, free or gated. The RAMs are not: their read paths end on capture flops and have +1.05 ns at the slow corner, their inputs need hold, and an early RAM clock helps both, at the cost of input setup, which has more than 3 ns.

=============  ==========================================================================================
Level          Content
=============  ==========================================================================================
trunk          clk_core: a buffer at the pin, then an H-tree along the centre line of the core, from its
               centre to the quarter, eighth and sixteenth points of its width. clk_fab: none, since all
               its sinks lie in the host corner.
tap driver     one buffer for at most 8 taps of the same sixteenth of the core (clk_core) or for all taps
               (clk_fab)
tap            a clock gate, the head buffer of the free registers, or (clk_fab) a RAM clock pin
root           one buffer beside its gate or head buffer, at the centre of its registers, with the delay
               stages of the balance ahead of it
middle         at most 8 leaves each
leaf           at most 8 registers each, the kit's fanout limit
=============  ==========================================================================================

Every register of a clock therefore sits behind the same stages: trunk, tap driver, gate or head buffer, root, middle and leaf. A gate is moved to the centre of its registers, so that its weak output drives one short net to its root, and its input is reached through the trunk. Leaves and middles are formed by halving each group along the longer side of its box until no part holds more than 8, which fills the leaves. The RAM clock pins of clk_core hang on the trunk's sixteenth-point buffers, five stages ahead of the registers and one ahead of the tap drivers (section 150 MHz grade; in release 1.1 they hung on the tap drivers).

Each buffer is the smallest of sg13g2_buf_2, _4, _8 and _16 whose output transition at the typical corner stays near 0.1 ns at its estimated load: the input capacitance of its loads plus a star of wire from the buffer to each of them at the slow corner's capacitance. The typical-corner limit on a register's clock pin is 0.15 ns. The internal energy of these buffers grows with their size (about 0.01, 0.02, 0.04 and 0.08 pJ a transition at the typical corner), so the small sizes at the leaves, which are most of the tree, carry most of the saving.

Equal stages do not give equal delays, because the branches differ in load and spread: a branch of 400 registers over 1 mm has long root wires, and one of 30 registers in a lane has almost none. With placement's estimate of the wires this left 0.48 ns between the earliest and the latest register of clk_core at the slow corner (run clock-2 in runs/). The tree is therefore balanced after it is placed. A branch whose mean register latency is early by one or more stages gets sg13g2_buf_2 stages in series ahead of its root, about 0.11 ns each at the slow corner, in two passes. The delay goes below the gate, where it stops with the clock in idle, and it is made of the smallest buffer, whose delay follows the tree's other buffers across corners, rather than of a delay cell, whose delay does not. No pair of groups needs an offset, so every branch of a clock aims at the same latency.

The trunk of clk_core runs 3 mm along the strip in branches of at most 763 um, from the centre to the quarter points, and it carries every edge in idle too. A first build gave its nets, from the pin to the sixteenth points, twice the width and spacing of each layer. The router's incremental pass in the hold stage then could not reconnect six of them (DRT-0206, run clock-2), and the extraction showed the trunk's delay to be that of its buffers, so the trunk keeps the default width. Its branches are short enough for the default rule because the H-tree buffers them at every split.

150 MHz grade
-------------

A second speed grade of the same block runs clk_core at 6.666 ns (150.0 MHz), eight times the 18.75 MS/s ADC clock of the next instrument's front end. One layout, one GDS, one LEF and one pair of Liberty views serve both grades: the 125 MHz grade signs off against the specification's limits (``signoff/ssp.toml``), and the 150 MHz grade against the project's own limits (``signoff/ssp_150.toml``, ``signoff/ssp_150.limits.toml``), which are the specification's with two changes: clk_core in mode func at 6.666 ns with the same uncertainty (240 ps setup, 50 ps hold), and the fe_* budgets in mode func at 3.0 ns, 45% of the period as at 125 MHz. Everything else is the specification's: clk_fab at 10.0 ns, scan shift at 50 ns on both clocks, host_* at 4.0 ns, 45% on other ports, drivers, loads, 5% OCV, IR drop, outline, throughput and stall goals.

The grade's functional constraints are ``constraints/ssp_150_func.sdc``: those of ``constraints/ssp_func.sdc`` with clk_core at 6.666 ns, every budget on a clk_core port at 3.0 ns (45%), and the bound on the reset inputs and the clock crossings at 6.666 ns, the functional clk_core period. The shift mode's constraints are shared. The power states run the locked testbench with ``+period_ns=6.666``; their ratios are held to the specification's 15% and 65%, and the release 1.1 power targets stay those of the 125 MHz grade.

Every check that depends on the period is tighter at 150 MHz: a setup path inside the block loses 1.334 ns, and a path from or to an fe_* port 0.734 ns, since the budget outside falls by 0.6 ns with the period, while hold, the shift mode, clk_fab and the electrical limits do not change. The flow therefore closes at the 150 MHz constraints from placement on, and the 125 MHz grade is timed on the same layout. Synthesis is kept as released (the netlist of release 1.1, 44,598 cells), so that function, proofs, coverage and mutants stand as they are, unless the layout cannot close without it.

Release 1.1's layout at 150 MHz (run grade-1 in runs/) misses setup in mode func at the slow corner by 0.531 ns on 169 of 9,954 endpoints (TNS -30.65 ns); every other check passes. The failing classes, their causes and the fixes:

================  ========  ===================================================  ========================================  ==============
Class             Failing,  Cause                                                Fix                                       Margin
                  worst                                                                                                    expected
================  ========  ===================================================  ========================================  ==============
gated to other    142,      Data: buf_1 fanout and placement buffers on the      Sizing: the flow repairs setup at the     +0.5 ns or more
gate              -0.531    normalizers' load flag and quotient bit (1.8 ns on   150 MHz constraints, after the tree on    on the worst
                            the worst path, at up to 0.69 ns of slew), size-1    placement's estimate and in the ECO on    path
                            gates of the 25-bit subtraction. Clock: +0.15 ns     the extracted wires. At 125 MHz these
                            of skew on average (launch late, capture early).     paths had 0.75 ns to spare and were
                                                                                 never sized.
                                                                                 Tree: the balance rounds each branch to   up to 0.05 ns
                                                                                 the nearest stage, within half a stage    of mean skew
                                                                                 (0.055 ns) rather than one (0.11).
gated, same gate  26,       buf_1 fanout and placement buffers on the previous   Sizing, as above.                         +0.4 ns
                  -0.322    quotient bit (0.86 ns), a nand3_1 on 38 fF (0.49)
                            in the 39-bit accumulator's add.
RAM to gated      1,        The level RAM's read, 6.81 ns at the slow corner,    RAM clock pins on the trunk's sixteenth-  +0.2 ns; the
                  -0.001    straight into a flop; it lives on 0.58 ns of         point buffers, one stage ahead of the     RAM inputs,
                            useful skew (RAM clock at the tap drivers).          tap drivers.                              with 3.37 ns,
                                                                                                                           lose as much
port to gated     0,        fe_tvalid's input buffer is a buf_1 driving 0.126    Input port buffers of sg13g2_buf_4.       +0.4 ns
                  +0.017    pF at 0.80 ns of slew (0.645 ns); its first load     Timing-driven placement at 150 MHz
                            stands 620 um from the pin, and three buf_1 of the   weights the path's nets, pulling the
                            fanout repair bring the result back to the skid      skid control toward the pin, and the
                            registers beside the pin.                            repair sizes the fanout buffers.
================  ========  ===================================================  ========================================  ==============

By unit, the four normalizers carry 124 failing endpoints, the two level units 34 and the lanes 11. The rank network's worst path has +0.264 ns and the front end's +0.017 ns, and neither fails.

The wire estimates differ by stage. On release 1.1's layout the worst path read +0.408 ns after the tree (placement's estimate), +0.002 after the repairs at global routing (the routes' estimate) and +0.741 ns once extracted. Setup is therefore repaired to zero after the tree, where the estimate is about 0.33 ns pessimistic; at global routing only paths that miss by more than 0.4 ns are repaired, since that estimate reads about 0.74 ns pessimistic; and the ECO repairs setup on the extracted wires with a margin of 0.03 ns for the hold stage and the final extraction.

Power is not bought back with speed: at 125 MHz the release 1.1 targets (full load at most 47.5 mW, idle at most 3.4 mW, the command's clock power at most 11.0 mW) still hold on the new layout, with 5.3 mW of the full-load target to spare.

If the sizing and the tree do not close the grade, the next attempts are, in order: synthesis at 6.666 ns, then a change to the normalizer's RTL that takes the load select out of the subtraction's input (an RTL change needs its path report, keeps the rank latency at most 6 cycles, and passes the locked testbench).

Spare cells, ties and design rules
----------------------------------

Release 1.3 puts spare cells in the base layers for later fixes in metal only, pays for them with area recovered from the cells that do least, and gives the constraints the design rules that the block is closed to. The measurements below are run area-1 in runs/ (``flow/area_report.tcl`` on release 1.2's routed database, from release-5, with the slow corner's extracted parasitics).

Release 1.2's standard-cell area by kind, 728,728 um2 in all:

==============  ======  ===========  ==============================================================
Kind            Cells   Area (um2)   Note
==============  ======  ===========  ==============================================================
logic           37,306  336,477      synthesized gates; 106 of them (and flops) sized up since
                                     synthesis, +316 um2 in all
flops            4,676  297,059      scan flops
clock gates         62    1,912
clock tree         798   13,272      trunk, tap drivers, roots, middles, leaves
clock balance      139    1,261      buf_2 delay stages below the gates
port buffers        77      798
repair           4,287   34,608      2,926 from timing-driven placement, 1,003 fanout, 196
                                     rebuffer, 130 wire, 13 RAM pin buffers, 19 slew and cap
hold                28      457
ties             4,951   35,932      one for each constant pin
diodes           1,277    6,951      1,154 at RAM inputs, the rest from antenna repair
==============  ======  ===========  ==============================================================

Design rules
~~~~~~~~~~~~

No SDC set a transition or capacitance limit, so the library's defaults applied: 2.507 ns and 0.3 pF at the slow corner for size-1 cells. Every SDC of both modes and both grades, and so the hand-off constraints, now holds:

- Data: ``set_max_transition 1.0`` on the design, 15% of the 150 MHz grade's period. Release 1.2 has 73 nets over it at the slow corner (48 driven by logic, 15 by flops, 10 by repair buffers), up to 1.90 ns; among them the 150 MHz grade's worst path, whose sg13g2_nand2_1 drives 0.154 pF at 1.43 ns.
- Clock: ``set_max_transition -clock_path 0.25`` on both clocks. The clock tree sizes each buffer for about 0.1 ns at the typical corner, with 0.15 ns as its limit at a register's clock pin there (section Clock tree); at the slow corner its worst clock pin in release 1.2 reads 0.217 ns (a RAM clock pin of clk_fab). An SDC limit holds at every corner, so the bar is the tree's slow-corner figure rounded up to 0.25 ns, which no clock net of release 1.2 breaks, and no clock net is changed for it.
- Capacitance: the library's limits stay (0.3 pF for size-1 outputs, up to 4.8 pF for size 16), and the fanout limit of 8. At the slow corner, with 0.33 ns at the input, every output of the library reaches 1.0 ns of transition at no more than 53% of its capacitance limit (sg13g2_nand2_1 at 0.109 pF, inv_1 and buf_1 at 0.16 pF, buf_16 at 2.5 pF, all against limits of 0.3 to 4.8 pF; ``flow/transition_loads.py``). The transition rule therefore binds first on every driving cell, and a tighter capacitance limit would add nothing to it. Tie cells have no timing arc and drive at most 8 pins within 160 um.

Every repair stage repairs to these rules, since they stand in the SDC that it reads: repair_design at placement and at global routing, and the ECO's repair_design with its margins. The final stage lists every pin over a limit at each of its corners (``final_electrical_slow.rpt`` and ``final_electrical_fast.rpt``), and the command's electrical check judges the rules at all three corners of both grades.

Tie cells
~~~~~~~~~

The 4,951 tie cells hold 4,177 flop reset pins (every flop of the kit has one, and flops without a reset hold it high), 4 flop data pins, and 770 RAM pins (732 low: BIST inputs, byte masks and data of unused ports; 38 high: write masks and the delay selects), each RAM pin with its antenna diode beside it.

The library's default fanout limit of 8 holds for a tie cell's output too, and the command's electrical check holds the library's fanout limit. A tie cell can therefore serve at most 8 pins, and the 4,181 flop pins alone need at least 523 tie cells. The issue's target of at most 500 tie cells cannot be met within that limit; the flow takes the fewest that the limit allows for pins near each other. Tie cells are still placed one per pin before global placement, so that the placer puts each beside its pin; after placement ``flow/ties.tcl`` replaces them all by one tie cell for each group that ``flow/tie_groups.py`` forms, at the group's median:

- a group holds at most 8 cell pins, all within 80 um (Manhattan) of its first pin, so within 160 um of its tie cell;
- or at most 7 RAM pins within 25 um, which leaves the eighth load for the one antenna diode that the global route stage puts beside them (a diode within 50 um protects every pin of its net there);
- groups are formed from the west, the nearest free pins first, so that the result depends only on the placement.

Expected: about 700 tie cells for the design's pins and about 170 for the spares' inputs (below), against 4,951, about 29,000 um2 less, and about 600 fewer RAM diodes (about 3,300 um2), since up to 7 RAM pins share one. The trial build of this flow (run spare-1 in runs/) gave 696 and 168 tie cells, 491 of the 563 tie-high cells at the full 8 pins, the farthest pin 99 um from its tie, and 602 diodes at global routing against 1,223.

Spare cells
~~~~~~~~~~~

The fixes that this block is likely to need in metal only are those of its control logic: a condition that must be inverted or gated by another (a band enable, a valid or a flag), a term that a compare missed (the rank network's compare, the level's threshold, an A-scan length), a select between two values, and a register stage on a late or early signal. Each cluster holds, for these:

=================  =====  ==========  ===========================================================
Cell               Count  Area (um2)  For
=================  =====  ==========  ===========================================================
sg13g2_sdfrbpq_1   2      127.0       a register stage, or a held flag
sg13g2_mux2_1      1      18.1        a select
sg13g2_nand2_1     2      14.5        gating a condition, with an inverter an AND
sg13g2_nor2_1      2      14.5        gating a condition, with an inverter an OR
sg13g2_inv_1       2      10.9        an inverted condition
sg13g2_a21oi_1     1      9.1         a term added to a condition (AND-OR)
sg13g2_o21ai_1     1      9.1         a term added to a condition (OR-AND)
sg13g2_xor2_1      1      14.5        a missed bit of a compare, or a polarity
=================  =====  ==========  ===========================================================

Each cluster is 12 cells and 217.7 um2. The clusters stand on a grid of 3 rows and 14 columns over the core, 218 um apart along the strip and 255 um across it; a point inside a macro or its halo moves out to the nearest free edge, and a cluster is added wherever a placed cell would still lie more than 180 um from every cluster. That is 42 clusters, 504 cells and 9,145 um2 (10,364 um2 with their 168 tie cells), 1.3% of the standard-cell area, within the 1% to 2% asked, and every standard cell within 200 um of a cluster, measured from the cell's centre to the nearest spare cell by ``tests/spares/check_spares.py`` on the final layout.

Spares go in after global placement, after the scan chains are stitched and before the ties are shared, and are legalized with the rest. Every input is tied low through the shared tie cells, every output is left unconnected, and the place stage then marks each spare dont_touch, so that no later repair sizes, moves to another net or removes it. Tied low, the gates' outputs are constant and draw only leakage.

The spare flop is sg13g2_sdfrbpq_1, the block's own scan flop. Its D, SCD, SCE, CLK and RESET_B are all tied low: it is held in reset, with Q low and no clock, off the clock tree and off the scan chains. A fix that uses one clocks it by joining its CLK pin to a clock net of the tree near the cluster that has room under the fanout limit of 8 (a middle with fewer than 8 leaves, or a leaf with fewer than 8 registers), and its RESET_B to the domain's reset or to a shared tie-high cell; the fix's own sign-off then times it, and hold at it is repaired with spare gates as delay if needed. For scan, a used spare flop either stays off the chains, so that its state is neither loaded nor read by scan and the faults in its cone are tested only through the chains around it; or it is put into a chain in metal too, its SCD from the previous flop's Q, its Q to the next flop's SCD and its SCE on scan_en, which makes that chain one flop longer and changes scan-sim's expected length.

Area
~~~~

The issue asks for at most 700,000 um2 of standard cells without the spares. The sources:

- tie cells: 4,951 to about 700 for the design's pins, about 30,800 um2 (run area-1's tie table); the tie cells that hold only spare inputs are counted with the spares;
- RAM diodes on tie nets: one for up to 7 pins, about 3,300 um2;
- the design rules add buffers and sizes to about 70 nets after routing, and timing-driven placement, whose own repair now works to 1.0 ns, keeps about 270 more buffers (2,000 um2);
- sizing by the repairs is only +316 um2 on release 1.2 (106 cells, area-1), hold buffers 457 um2 and balance stages 1,261 um2, and each of them earns its place: the hold buffers hold the fast corner's hold, and the balance keeps clk_core's spread to 0.35 ns. They stay.

Expected: about 697,000 um2 without the spares and their tie cells, and about 707,000 with them. The trial build read 695,215 um2 without them at global routing, and release 1.2 grew by 1,644 um2 from there to the end of the hold stage.

Timing
~~~~~~

The ECO repairs setup on the extracted wires with a margin of 0.18 ns, the 150 MHz grade's target of +0.15 ns at the slow corner and 0.03 ns for the hold stage and the final extraction (0.03 before). The ECO times the nets of the buffers that its own repair_design adds without parasitics, so the hold stage reads the slack again on the ECO's extraction and, below the same margin, repairs setup by sizing alone, which adds no net. The antenna margin diodes of the hold stage go to the worst pins first, and a net at the fanout limit of 8 takes none. Spares and shared ties change placement only a little: the trial placement of this flow read -0.686 ns at 150 MHz on placement's estimate before the tree, against -0.682 ns for release 1.2.

Metal-only change of release 1.4
--------------------------------

The output index of a host word stops at 4095 (Hwamei-SSP interface, section Host words). Release 1.4 made this change in the metal layers only, on the layout of release 1.3, by rewiring 29 spare cells. From release 1.5 the change is part of rtl/ and the layout is built from it. The files of the metal-only change (``eco/index_stop.patch``, ``eco/design.json``, ``flow/spare_eco.tcl``, ``flow/eco_route.py``, ``flow/patch_paths.tcl``) stay in the tree outside the build and CI. They run at commit 743c2f2, where this section gives the patch spare by spare, and run eco-1 records its routing.

The sequencer's period counter cannot simply saturate. tag_index is copied to result_index_held and result_index, and result_index[7:0] is also the level units' slot pointer into their 256-word delay lines, which must keep counting modulo 256 through a long A-scan. The 12-bit count alone cannot tell period 4097 from period 1 either, so the change needs one bit of state: a flag, index_stop, that rises when result_index wraps inside an A-scan and falls when the first period of an A-scan is loaded. While it is high, the index that the rank network carries to the host word is 4095:

.. code-block:: systemverilog

   assign result_first_next = result_update ? result_first_held : result_first;
   assign index_top_next = result_update ? result_index_held[11] : result_index[11];
   index_stop <= ~result_first_next & (index_stop | (result_index[11] & ~index_top_next));
   assign result_word_index = result_index | {12{index_stop}};

The flag is written from the next values of result_first and result_index[11], so it changes at the same clock edge as they do, and every slot of a period sees the flag and the index of the same period. In the netlist those next values are the D nets of the two flops, which the patch of release 1.4 used. The flag is reset with the sequencer's other registers and clocked by its gated clock. result_word_index replaces result_index only at the rank network's slot input; the level units keep result_index.

Test
----

Scan chains are inserted after synthesis, 8 on clk_core and 1 on clk_fab, with no chain crossing a domain and none ending on a synchronizer's first stage. Clock gates, RAMs and synchronizers sit behind wrappers (ssp_clock_gate, ssp_coef_ram, ssp_level_ram, ssp_out_ram, ssp_sync, ssp_reset_sync).
