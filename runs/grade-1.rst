Grade 1: release 1.1 timed at 150 MHz
======================================

Release 1.1's final database (run release-4, commit b8f387c, the same layout as signoff-5) was timed against the 150 MHz grade's constraints (``constraints/ssp_150_func.sdc``) and limits (``signoff/ssp_150.limits.toml``) without any change to the layout:

- ``signoff run signoff/ssp_150.toml --only timing`` on release-4's build folder (the command's figures below);
- ``flow/clock_paths.tcl`` with ``PATHS_SDC=constraints/ssp_150_func.sdc`` at the slow corner (setup) and the fast corner (hold), one corner a session, on the same database and its final extraction: endpoints by group pair of clock sinks and by unit, the clock skew on the failing paths, and the worst path of each class stage by stage;
- ``make power-150``: the four power states of the locked testbench at ``+period_ns=6.666`` on the same final netlist.

Timing by mode and corner
-------------------------

The command's figures, in ns. At 125 MHz they are release-4's (runs/release-1.1.rst).

=====================  ====================================  ====================================
Check                  125 MHz (release-4)                   150 MHz (grade-1)
=====================  ====================================  ====================================
setup func slow        +0.751, 0 failing                     -0.531, 169 of 9,954 endpoints fail,
                                                             TNS -30.65
setup func typical     +2.123                                +1.389
setup func fast        +2.904                                +2.170
setup shift slow       +1.525                                +1.525
setup shift typ/fast   +4.089 / +5.547                       +4.089 / +5.547
hold, both modes       +0.164 / +0.100 / +0.054              +0.164 / +0.100 / +0.054
(slow / typ / fast)
clk_core latency,      2.068 mean, 1.905 to 2.262            the same layout
spread (slow)
=====================  ====================================  ====================================

Only setup in mode func at the slow corner fails. Hold does not depend on the period, and the shift mode's clocks and budgets are the same at both grades.

Failing endpoints by group pair
-------------------------------

Setup at the slow corner. A group is the clock gate above a register, the free branch of a clock, a RAM or a port. The skew is the launch clock's latency less the capture clock's, less the common-path pessimism credit, as timed on the failing paths, averaged over them (the clock uncertainty taken out).

==========  ============  =========  =======  ========  ==========================================================
From        To            Endpoints  Failing  Skew      Worst
==========  ============  =========  =======  ========  ==========================================================
gated       other gate    5,311      142      +0.149    -0.531, u_back/g_normalizer[3].u_normalizer/remainder[5]
gated       same gate     3,338      26       +0.039    -0.322, u_back/g_normalizer[3].u_normalizer/accumulator[38]
ram         gated         344        1        -0.708    -0.001, u_back/g_level[1].u_level/old_word[30]
port        gated         49         0                  +0.017, u_fe/skid_data[8]
free_core   gated         407        0                  +0.264, u_back/u_rank/word_value[15]
==========  ============  =========  =======  ========  ==========================================================

Every other pair has more than 0.7 ns. By the endpoint's unit: the four normalizers 124 (36, 30, 18 and 40, worst -0.531), the two level units 34 (13 and 21, worst -0.366), the four lanes 11 (worst -0.193); the rank network, history, front end, sequencer and crossing buffer have none. Hold at the fast corner has no failing endpoint (worst +0.054, gated to other gate).

The worst paths, stage by stage
-------------------------------

Slow corner, delays in ns (cell, load in pF, output slew in ns):

gated to other gate, -0.531: ``g_normalizer[3]/load`` to ``remainder[5]``. The launch register's clock arrives at 2.116 (its branch, the control gate's, has a balance stage and buf_2 root and middle), the capture register's at 1.876 (the clock gate's branch, buf_8 root and middle): 0.24 ns of skew, 0.16 after the common-path credit. Of the 6.48 ns from the launch clock pin to D, the load flag's fanout costs 1.11 ns in two stages: a buf_1 of the fanout repair driving 8 loads and 0.109 pF at 0.69 ns of slew (0.667) and the sg13g2_inv_4 behind it (0.440, slowed by that slew). Two more buf_1 of placement's repair (0.297 and 0.392, 0.040 and 0.046 pF) drive the quotient bit to the remainder's muxes. The rest is the 25-bit subtraction of the divide step, 24 gates of 0.07 to 0.19 ns, mostly nand2 and nand3 of size 1 and 2.

gated, same gate, -0.322: ``g_normalizer[3]/previous_bit`` to ``accumulator[38]``. Clocks 2.076 and 1.909. A buf_1 fanout buffer (0.453, 0.072 pF) and a buf_1 placement buffer (0.410) on the previous quotient bit, then the 39-bit accumulator's add, in which a nand3_1 drives 0.038 pF (0.486) and a nand2b_2 follows at 0.391.

RAM to gated, -0.001: ``g_level[1].u_level/u_ram`` (RM_IHPSG13_1P_512x64) to ``old_word[30]``, no logic between. The RAM's clock pin is reached at 1.328 through the trunk and a tap driver, the capture flop's at 1.909, and the read takes 6.814 ns at the slow corner. The read path lives on this useful skew (0.58 ns), and the RAM inputs have 3.37 ns of setup to spare (gated to RAM).

port to gated, +0.017: ``fe_tvalid`` to ``u_fe/skid_data[8]``. The port's buffer is a sg13g2_buf_1 at the pin (1548, 0 um) driving 0.126 pF at 0.80 ns of slew (0.645); its first load, a nand3_1, stands 620 um away at (1962, 204), with the nor2 beside it; three buf_1 of the fanout repair (0.551, 0.431, 0.337) carry the result back to the skid registers near the pin. The buffers take 1.96 of the path's 2.81 ns.

Power at 150 MHz
----------------

``make power-150`` on the same netlist (typical corner, each state its own gate-level run at 6.666 ns):

==============  ========  ========  ========  =========  ===========
State           Total mW  Macro mW  Cells mW  Clock mW   Share
==============  ========  ========  ========  =========  ===========
full load       50.554    11.655    38.899    7.844      100%
idle            1.783     0.001     1.781     1.165      cells 4.6%
bands 0 to 5    29.253    3.391     25.862    5.641      total 57.9%
even bands      28.333    3.142     25.191    5.459      total 56.0%
==============  ========  ========  ========  =========  ===========

The specification's ratios hold (idle standard-cell power 4.6% of full load, limit 15%; partial load 57.9%, limit 65%). Against release 1.1 at 125 MHz (42.18 mW full load, 1.55 mW idle, 6.56 mW clock) the full load rises by the clock ratio, 1.20.

Reading
-------

At 150 MHz the layout misses by 0.53 ns on 169 endpoints, all between clock-gated registers of the normalizers, level units and lanes, plus one RAM read. The failing paths' clock skew costs 0.15 ns on average between gates and 0.04 within a gate; the rest is data path, and there a large share is buf_1 fanout and placement buffers and size-1 gates on slow slews, which the flow never sized because at 125 MHz these paths had 0.75 ns to spare. The RAM reads sit at zero because the level RAM's read takes 6.81 ns. The plan's section 150 MHz grade (doc/plan.rst) gives the fixes.
