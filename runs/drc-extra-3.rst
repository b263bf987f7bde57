Extra DRC 3
===========

The kit's extra DRC rules on the release GDS, the GDS of run signoff-4 (commit 92f6b33), which run release-2 rebuilt equal. ``make drc-extra`` wrote the copy of ``signoff/ssp.toml`` with ``decks.extra_rules = true`` and ``patience = 3`` and ran the command's drc check alone, at commit aebf51a with ``NUM_CORES=4``::

    signoff run build/drc-extra/ssp.toml -D gds=<signoff-4>/final.gds --only drc -j 4 --out build/drc-extra/signoff
    signoff 1.6d: ssp (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 9932 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads ``ran 862 KLayout rules``: the 590 rules of the main decks and 272 extra ones. Every rule found 0 markers, and the GDS items passed (0 shapes of the database missing from the GDS, 0 cells differing).

Cause of the two time-outs
--------------------------

Both runs of drc-extra-2 were started with ``NUM_CORES=2``. At ``-j 2`` the command ran the extra deck (sg13g2_maximal) as a single KLayout job on one thread, which ran past its 180-minute limit. At ``-j 4``, as in drc-extra-1 and in this run, it ran the deck as six groups side by side. ``make drc-extra`` now gives the command at least 4 jobs, and the tripled time-outs stay as margin.

==============================  ========  ================  =======
Group                           Rules     Time (s)          Markers
==============================  ========  ================  =======
extra 0                         179       8,283             0
extra 1, 2, 3 (latch-up)        1 each    1,034 to 1,226    0
extra 4 (latch-up LU.c, LU.c1)  2         9,455             0
extra 5                         88        594               0
wells, front end, back end      590       441 to 536        0
whole check                     862       9,932             0
==============================  ========  ================  =======

Two groups took most of the run on one thread each, as in drc-extra-1 (9,893 s on the route-2 GDS). Density was not checked and is left to the SoC's fill, and the RAM macros were checked at their pins and metal only, as black boxes.
