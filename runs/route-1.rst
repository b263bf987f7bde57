Route 1 and its ECO
===================

The first pass from placement to GDS (``make final gds``, 8 threads, flow of commit 0051037 on the B = 12 RTL). The tree was built for the fanout limit of 8 with the RAM clock pins hung on the register tree, the SDC was sourced again after the tree, and setup and hold were repaired at the slow (slow_1p08V_125C, RC max) and fast (fast_1p32V_m40C, RC min) corners after the tree and again after global routing. Global routing had no overflow (Metal2 45%, Metal3 50%, Metal4 5%, Metal5 14%), detailed routing ended with 0 markers and check_antennas found 0 violations.

Slack in ns from the flow's own reports, with parasitics extracted after detailed routing (``build/ssp/base/reports/final_timing.rpt``):

=============================  ===========  ==========  =================  =================
Stage                          clk_core     clk_fab     clk_core hold      clk_fab hold
                               setup        setup       slow / fast        slow / fast
=============================  ===========  ==========  =================  =================
clock tree, repaired           +0.029       +1.829      +0.064 / +0.043    +0.234 / +0.054
global route, before repair    -0.597       +1.904      -0.269 / -0.134    met
global route, repaired         -0.009       +1.759      +0.042 / -0.022    +0.209 / +0.075
detailed route                 +0.450       +1.822      +0.007 / -0.043    +0.198 / +0.057
ECO                            +0.450       +1.763      +0.178 / +0.052    +0.208 / +0.070
=============================  ===========  ==========  =================  =================

A sign-off run on a copy of the database before the ECO (all checks, with the kit's extra DRC rules) failed two checks and passed the others that finished::

    FAIL  electrical   11 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 20 pins over; worst g_coef[1].u_coef_ram/u_ram/A_DOUT[18] 105.7 fF (at most 64)
          fail slew/func/slow_1p08V_125C: 1 pins over; worst g_coef[1].u_coef_ram/u_ram/A_ADDR[7] 0.7912 ns (at most 0.5952)
    FAIL  slack        35 of 39 items passed
          fail hold/func/fast_1p32V_m40C: -0.042725 ns, u_back/g_normalizer[2].u_normalizer/weight_scale[4]$_DFFE_PP_/Q
               to u_sequencer/result_fill_held[8]$_DFFE_PP_/SCD; 1 of 9893 endpoints miss

The coefficient RAMs' outputs have a capacitance limit of 64 fF, and their capture registers had been placed up to a hundred microns away, so the wire alone broke the limit. One address pin was driven through a small repair buffer placed far from the RAM. The hold miss was on a scan path, which the repair after the tree had not seen because scan_en was held by case analysis. The ECO stage (``flow/eco.tcl``) reads the routed database with its extracted parasitics, repairs the RAM pins with 40% capacitance and 20% slew margins without the weakest buffer, repairs hold with scan_en left free, and reroutes only what changed. It added 94 buffers at the RAM pins and 22 hold buffers, and the router again ended with 0 markers. In the same run the main DRC decks (front end, back end, wells) found no marker; the extra rules had not finished after 70 minutes and were stopped. Before the ECO, LVS (12 of 12), power, IR drop, gate-level simulation (24 of 24), equivalence and the RTL comparison passed.

Wire length is 2,242,638 um after the ECO, and the utilization is 57%.

The picture of this run has been replaced by that of signoff-3 (runs/routed.png).
