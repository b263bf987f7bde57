Runs
====

Timing in ns at the slow corner for setup and the worst corner for hold, both modes, from the sign-off command where it ran and from the flow's final report otherwise (the dev builds). DRC counts the router's markers up to detailed routing and the kit's decks at sign-off. Cells are placed instances up to signoff-1 and synthesized cells from route-2 on.

===================  ===================  ==============  =====  ======  ========  =====  =====  =================
Run                  Stage reached        WNS core/fab    TNS    Hold    Overflow  DRC    Cells  Area (mm2)
===================  ===================  ==============  =====  ======  ========  =====  =====  =================
trial-synthesis      synthesis, B = 16    n/a             n/a    n/a     n/a       n/a    50287  0.654 cells
trial-synthesis      synthesis, B = 12    n/a             n/a    n/a     n/a       n/a    45299  0.603 cells
placement-1          detailed placement   +0.340/+1.810   0      n/a     n/a       n/a    50392  2.370 core
route-1              detailed routing     +0.450/+1.822   0      -0.043  0         0      53307  2.370 core
route-1 ECO          ECO, GDS             +0.450/+1.763   0      +0.052  0         0      53307  2.370 core
signoff-1            full sign-off        +0.450/+1.763   0      +0.052  0         0      53307  0.751 cells
route-2              clean make signoff   +0.249/+1.648   0      +0.039  0         0      44598  2.370 core
signoff-2            full sign-off        +0.249/+1.648   0      +0.039  0         0      44598  0.753 cells
signoff-3            clean make signoff   +0.187/+1.626   0      +0.041  0         0      44598  0.753 cells
dev A, 45ac76d       ECO, GDS (4:1)       +0.806/+2.293   0      -0.076  0         0      44598  2.332 core
dev A, 3ddd63c       hold stage, GDS      +0.822/+2.214   0      +0.049  0         0      44598  2.332 core
signoff-4            clean make release   +0.711/+2.214   0      +0.049  0         0      44598  0.763 cells
release-2            clean make release   +0.711/+2.214   0      +0.049  0         0      44598  0.763 cells
clock dev1           tree stage           +0.476/+2.421   0      +0.047  n/a       n/a    44598  2.332 core
clock final1         hold stage, stopped  +0.813/+2.453   0      +0.025  0         0      44598  2.332 core
clock dev2           tree stage, balance  +0.404/+2.421   0      +0.047  n/a       n/a    44598  2.332 core
signoff-5            full sign-off        +0.751/+2.446   0      +0.054  0         0      44598  0.722 cells
release-3            make release, twice  +0.751/+2.446   0      +0.054  0         0      44598  0.722 cells
release-4            clean make release   +0.751/+2.446   0      +0.054  0         0      44598  0.722 cells
grade-1              timing at 150 MHz    -0.531/+2.446   -30.7  +0.054  0         0      44598  0.722 cells
signoff-6            full sign-off, both  +0.155/+2.461   0      +0.062  0         0      44598  0.729 cells
signoff-7            hold stage again     +0.155/+2.451   0      +0.061  0         0      44598  0.729 cells
release-5            clean make release   +0.155/+2.451   0      +0.061  0         0      44598  0.729 cells
area-1               measurement          +0.155/+2.451   0      +0.061  0         0      44598  0.729 cells
spare-1              GDS and views        +0.215/+2.228   0      +0.052  0         0      44598  0.707 cells
spare-2              full sign-off, FAIL  +0.215/+2.228   0      +0.052  0         0      44598  0.707 cells
signoff-8            clean build, both    +0.215/+2.228   0      +0.052  0         0      44598  0.707 cells
release-6            clean make release   +0.215/+2.228   0      +0.052  0         0      44598  0.707 cells
base-1               base rebuilt, views  +0.215/+2.228   0      +0.052  0         0      44598  0.707 cells
signoff-9            spare ECO, sign-off  +0.206/+2.229   0      +0.052  0         0      44598  0.707 cells
signoff-10           spare ECO, sign-off  +0.206/+2.229   0      +0.052  0         0      44598  0.707 cells
release-7            clean make release   +0.206/+2.229   0      +0.052  0         0      44598  0.707 cells
layout-1             hold stage, GDS      +0.070/+2.160   0      +0.054  0         0      44648  2.332 core
signoff-11           clean make signoff   +0.229/+2.160   0      +0.054  0         0      44648  0.707 cells
release-8            clean make release   +0.229/+2.160   0      +0.054  0         0      44648  0.707 cells
===================  ===================  ==============  =====  ======  ========  =====  =====  =================

From grade-1 on, WNS of clk_core is that of the 150 MHz grade, the tighter one; at 125 MHz signoff-6 and signoff-7 have +1.317 ns (runs/release-1.2.rst). grade-1 is release-4's layout timed at 150 MHz. signoff-6 passed the command at both grades but failed the project's strict antenna deck (6 gate shapes at 200.0 to 200.2); signoff-7 is its build with the hold stage run again with the antenna margin pass, and release-5's build equals signoff-7's in all 18 outputs (runs/grade-2.rst, runs/release-1.2.rst). The clock rows are the dev builds of the new clock tree (runs/clock-2.rst): dev1 and dev2 at the tree stage on placement's wire estimate, final1 on the extraction of its routes before the ECO, where its hold stage stopped. signoff-5 is the dev build final2 of that record. release-3 ran make release twice in one clone, the second time after the views fix (runs/release-1.1.rst). area-1 measured release-5's database for release 1.3 (runs/area-1.rst). spare-1 and spare-2 are the dev builds of release 1.3's flow with spares, shared ties and design rules, whose figures come from the flow's final report (clk_fab setup and hold included); spare-2 failed the command's grid and ir checks on the spares' supply pins, and signoff-8 is the fixed flow built from an empty folder and recorded; release-6's build equals signoff-8's in all 18 outputs (runs/spare-1.rst, runs/release-1.3.rst). From signoff-8 on, the area is the command's, spares included.

base-1 rebuilt release 1.3's layout from rtl/ for release 1.4 and equals release-6's build in all 18 outputs; its figures are release-6's. signoff-9 and signoff-10 are the dev builds of the metal-only change on it (runs/eco-1.rst): signoff-9 passed the command at 150 MHz and failed only the 125 MHz configuration's scan-chain fault, which ran scan-sim on the base's netlist, and its database had been read back from DEF, flat, which left the flow's own timing without most parasitics; signoff-10 is the fixed stage, with the record, and release-7's build equals it (runs/release-1.4.rst). Their DRC is the command's, the cells are those of release 1.3's netlist (the patched RTL synthesizes to 44,687 cells for the equivalence check), and the ECO rerouted 61 nets with no cell added, removed or moved.

layout-1 is the first build of release 1.5's RTL, whose figures come from the flow's final report: its hold stage left +0.070 ns at 150 MHz and one buffer at 9 loads after the antenna margin step, and signoff-11 is the mended flow from the hold stage on, with the record (runs/resets-1.rst), and release-8's build equals it in all 18 outputs (runs/release-1.5.rst). Their DRC is the command's.
