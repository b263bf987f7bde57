Route 2
=======

The second pass from synthesis to GDS, made by ``make signoff NUM_CORES=8`` in a fresh clone of commit f5272a1 with an empty build folder (RTL of commit aef5a53, with the unit clock gates). The whole target took 94 minutes: synthesis and the stages up to GDS 58 minutes, the sign-off command 18 minutes and the project's own checks the rest.

A first clean run on commit aef5a53 was stopped in detailed routing. Its tree had hung the level RAMs' clock pins on leaves 1.1 to 1.5 mm from their drivers, since with most registers behind a gate the only leaves that fed registers directly lay far from the RAMs. The pins saw 0.55 ns of slew and the RAM clock arrived 0.76 ns after the gated old-word registers, so the RAM read path missed setup by 0.27 ns at global route with no cell to size. Commit f5272a1 lets a leaf that feeds clock gates take a RAM clock pin. Tried on the same placement, the pins then sat 58 to 272 um from their drivers and setup after the tree's repair went from -0.482 to +0.039 ns.

Slack in ns from the flow's own reports (estimated wires up to global route, extracted parasitics after it):

=============================  ===========  ==========  =================  =================
Stage                          clk_core     clk_fab     clk_core hold      clk_fab hold
                               setup        setup       slow / fast        slow / fast
=============================  ===========  ==========  =================  =================
clock tree, before repair      -0.124       +1.590      +0.049 / -0.036    -0.262 / -0.158
clock tree, repaired           +0.039       +1.595      +0.126 / +0.043    +0.211 / +0.048
global route, before repair    -0.665       +1.635      +0.094 / -0.036    +0.220 / +0.034
global route, repaired         +0.004       +1.558      +0.170 / +0.054    +0.272 / +0.070
detailed route                 +0.249       +1.687      +0.094 / +0.028    +0.192 / +0.061
ECO, final                     +0.249       +1.648      +0.141 / +0.039    +0.213 / +0.068
=============================  ===========  ==========  =================  =================

Global routing had no overflow (Metal2 44.7%, Metal3 48.9%, Metal4 4.8%, Metal5 13.9%). Detailed routing ended with 0 markers in 31 minutes, and check_antennas found 0 violations. The ECO added 92 buffers at the RAM pins and 15 hold buffers. The worst setup path after routing runs from a level unit's group register through the normalizer's leading-zero shift into divisor_scale.

The floorplan check measured 51.80% utilization at the floorplan and 54.56% after placement, in the outline fixed at RTL freeze. The tree has 62 clock gates, and synthesis gave 44,598 cells (45,294 at route-1). Wire length is 2,228,902 um after detailed routing, and the final utilization is 57%.

The picture below, runs/routed.png, is of the signoff-3 GDS, whose routing differs only in detail from this run's.

.. image:: routed.png
