Repeat 1
========

Two clean builds of the same flow, route-2 and signoff-3, matched through global routing by their slack figures and differed after detailed routing (setup +0.249 against +0.187 ns). This run finds where they part and why, and shows two builds that agree.

First difference
----------------

Each stage database of the two builds was written out as DEF and compared, with the date line removed. The floorplan, scan and power-grid databases were equal byte for byte. The placed DEFs differed in one line::

    - u_back/g_level\[1\].u_level/g_sum\[0\].group_sum\[37\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 3027840 510300 ) FS ;
    - u_back/g_level\[1\].u_level/g_sum\[0\].group_sum\[37\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 3027840 510300 ) S ;

One flip-flop was mirrored in one build and not in the other. From there the clock tree placed two buffers differently (16 lines of the DEF after the tree and after global routing), and detailed routing and the ECO went their own ways.

Cause
-----

The placement stage was run three times from the power-grid database of signoff-3 at 4 threads each, with a DEF written after every step. Global placement, the scan stitch, repair and detailed placement gave equal DEFs in all three runs. ``optimize_mirroring`` did not::

    run 1  after detailed placement 5c2acefcf1df  after mirroring bfd1fffc3e8e  HPWL after 1892032.2 u
    run 2  after detailed placement 5c2acefcf1df  after mirroring 0657859a5ab6  HPWL after 1892037.3 u
    run 3  after detailed placement 5c2acefcf1df  after mirroring 0657859a5ab6  HPWL after 1892037.3 u

Run 1 differs from runs 2 and 3 in the same flip-flop as the two clean builds. The command gives a different result from the same database, so it is not a thread count, a script's iteration order or the machine's load on the project's side. It was replaced by a mirroring pass of the flow's own (``flow/mirror.tcl``), which visits the cells in name order and flips a cell about its vertical axis when that shortens the x span of its nets. In the new outline it flipped 16,848 cells and shortened their nets' x span from 5,541,086 to 5,512,221 um.

Two builds that agree
---------------------

Dev builds A and B ran the flow of commit 22d89e1 side by side at ``NUM_CORES=8``, from the same source tree and the same synthesized netlist, in build folders of their own. Each stage database was written out as DEF (and the global routes as guides) and compared, with date lines left out:

==============================  ======================================  ======
Stage                           Compared                                Result
==============================  ======================================  ======
placement                       placed.def                              equal
clock tree                      cts.odb, byte for byte                  equal
global routing                  DEF and route guides                    equal
detailed routing                DEF                                     equal
ECO and hold stage              hold.log                                equal
final                           DEF, netlist, SPEF of three corners     equal
views                           LEF, Liberty at slow and fast           equal
GDS                             every record but the dates              equal
==============================  ======================================  ======

The GDS files differ only in the dates of their library and cell headers, so they were compared record by record with the dates left out. The detailed router gave equal results at a pinned thread count, so the difference between route-2 and signoff-3 came from the mirroring alone. The changes to the RAM diodes and the hold stage came after these builds. ``tests/repeat/compare_builds.py`` then compared dev build A of the release flow with the clean run signoff-4, which synthesized its own netlist where dev build A had reused that of signoff-3::

    floorplan.odb ... final.odb   equal (10 stage databases)
    final.v, final_slow.spef, final_typ.spef, final_fast.spef   equal
    views/ssp.lef, views/ssp_slow.lib, views/ssp_fast.lib       equal
    final.gds                                                   equal
    PASS builds compared: 18 equal, 0 not

On route-2 against signoff-3 the same script fails from the placed database on (4 equal, 14 not, the hold stage missing from both).
