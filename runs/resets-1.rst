Resets sampled in every domain (release 1.5)
============================================

Release 1.4's reset synchronizers retimed only the release. A core reset therefore cleared the read side of the crossing buffer at once, between clk_fab edges, and the clear of pin_valid and hold_valid reached host_tvalid's next state and the enable of the host data gate, which only the fab reset clears, through paths of different delay. Every reset's clear also reached the RAM enables between edges. The fix samples each reset input in every domain that it clears and takes the reset off the RAM port registers (design review, finding DR-14). The runs below are the dev builds of that fix on the machine's build folder, at NUM_CORES=8.

Tests on release 1.4's RTL
--------------------------

``make reset-paths`` on release 1.4's RTL (0d2c8b6 with ``eco/index_stop.patch``):

.. code-block:: text

   flops: 4694, cleared by a reset between edges: 501, clock gates: 62, RAMs: 5
   host output register: u_ssp.u_back.u_host_if.host_tdata[0] takes data cleared by rst_core_n and is cleared by rst_fab_n
   coefficient RAM: u_ssp.g_coef[0].u_coef_ram.u_ram A_MEN changes with rst_core_n between clock edges
   summary clock gate: 57
   summary coefficient RAM: 12
   summary crossing buffer RAM: 10
   summary host output register: 34
   summary level RAM: 12
   summary register: 2044
   RESET PATHS FAIL

The bench built on the same RTL (Verilator, the command's compile line with the file list pointed at that copy) fails the new coefficient test of the resets run at distance 1, and resets_fab on the new rule for host_tvalid:

.. code-block:: text

   resets:      BENCH FAIL word 000224ee matches no expected word from 1196 on (next 000224e7)
   resets_fab:  BENCH FAIL host_tvalid fell without a handshake, word 000118a3
   resets_both: BENCH PASS
   workload:    BENCH PASS

With only the synchronizers changed and the RAM port registers still reset, ``make reset-paths`` found the 17 RAM pins that come from flops with a reset, whose clear-to-output arcs STA does not time. That led to the second half of the fix.

Layout runs
-----------

A build of the synchronizer change alone was stopped by hand in detailed routing, once ``make reset-paths`` had shown the RAM port registers, and gave no figures. layout-1, the first build of the finished RTL from synthesis (40 min 33 s), ended with two misses in the flow's final reports. At 150 MHz the slow corner read +0.070 ns, against the grade's +0.15 ns, although the ECO had read +0.293 ns before its changes. The ECO's repair_design had put a buf_2 (fanout17440) on a 0.111 pF net, from level_fill[1] of level unit 1 to normalizer 3's weight_scale, and its repair_timing timed that new net without parasitics:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0098] No setup violations found
        8    0.111    0.360    0.372    3.427 ^ u_back/fanout17440/X (sg13g2_buf_2)
                                     0.070   slack (MET)

And the antenna margin step put two diodes on u_back/net15591 (place15588/A at 199.78 and place15590/A at 198.37 of 200 on Metal3), which took its buffer to 9 loads:

.. code-block:: text

   u_back/place15591/X                       8      9        (VIOLATED)

The hold stage now reads the setup slack on the ECO's extraction and repairs it by sizing alone below the ECO's margin of 0.18 ns, and the margin diodes go to the worst pins first, none to a net at 8 loads (commit 5fdaf76). The rebuild from the hold stage took 14 min 18 s:

.. code-block:: text

   setup worst slack after the ECO: 0.070 ns
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   antenna margin: no diode at u_back/g_normalizer\[0\].u_normalizer/place15590/A, 198.37 of 200.00 on Metal3, its net has 8 loads
   slow setup clk_core     WNS    0.229 ns  TNS      0.000 ns  failing     0
   corner slow: no violation

The pin left without a diode passed the strict antenna deck (0 gate shapes over the ratio).

signoff-11
----------

``make signoff SIGNOFF_FLAGS=--record`` on that build (44 min 33 s) gave SIGNOFF PASS ssp_150 (30 checks) and SIGNOFF FAIL ssp (30 passed, faults failed), and the target failed on two items:

.. code-block:: text

   error clock_slew_limit_tightened: the command prints 'CLOCK SLEW FAIL' without the fault too
   formal m112:prove: FAIL in 1 s (build/formal/m112_prove/sby.log)

The clean copy's clock slew run had passed, but make echoed the recipe of the verdict loop, whose text holds the fail message; the loop is silent now. The proof of mutant 112 failed at step 0 because ram_read and ram_write no longer reset, so the two sequencers of the proof could start with different strobes; the proof now assumes that they start alike, as for the sequencer's other registers without reset, and passes in 69 s. The command's faults check alone then passed 5 of 5 items. Every other own check passed: scan-sim 9 of 9, XCHECK PASS, RESET PATHS PASS, CLOCK SLEW PASS in all nine sessions, the floorplan check, power 5 of 5 and 2 of 2, the strict antenna deck with its fault failing, the view check (292 figures within 0.025 ns) with both faults refused, the spare check and its fault, and the other proofs with both fault tasks failing.

Clock slew of signoff-11 (``make clock-slews``, worst pin of each clock, the same with every constraint file of a corner):

======  ========  ======================================================  ========  ====================================
Corner  clk_core  pin                                                     clk_fab   pin
======  ========  ======================================================  ========  ====================================
slow    0.1946    clkbuf_u_back_u_rank_g_bank_2_u_bank_gate_middle_0/A    0.2085    u_back/u_out_fifo/u_ram/u_ram/B_CLK
typ     0.1309    clkbuf_u_history_u_pair_gate_middle_0/A                 0.1360    u_back/u_out_fifo/u_ram/u_ram/B_CLK
fast    0.1041    clkbuf_u_history_u_pair_gate_middle_0/A                 0.0941    u_back/u_out_fifo/u_ram/u_ram/B_CLK
======  ========  ======================================================  ========  ====================================

Before and after
----------------

=======================================  ========================  ========================
Figure (command, slow corner, ns)        release 1.4 (signoff-10)  signoff-11
=======================================  ========================  ========================
setup 125 MHz / 150 MHz                  +1.463 / +0.206           +1.517 / +0.229
hold (fast)                              +0.052                    +0.054
registers                                4,677                     4,686
clock skew                               0.325                     0.354
flop reset pins tied high                4,181                     4,204
reset paths between edges (own check)    2,169                     0
=======================================  ========================  ========================

Not checked here: the clear-to-output paths that a reset starts in the cleared flops are not timed by STA. No RAM pin depends on them, which ``make reset-paths`` checks, and the registers and clock gates that they reach are held in reset for at least four more edges.
