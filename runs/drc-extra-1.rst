DRC extra 1
===========

The kit's extra DRC rules on the final GDS of route-2 (commit f5272a1), which the sign-off configuration leaves out as the command does for a release of over 10,000 cells. The run was the sign-off command itself, ``signoff run build/extra/ssp.toml --only drc -j 4 --out build/signoff-extra``, on a copy of ``signoff/ssp.toml`` in the build folder with ``decks.extra_rules = true`` and nothing else changed::

    PASS  drc          3 of 3 items passed, 9893 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked
    deck: ran 862 KLayout rules

Every rule group, the main decks and the six extra groups, found 0 markers. Two of the extra groups took most of the 2 hours 45 minutes, on one thread each. The run shared the machine with the second clean make signoff. It was not repeated on the GDS of signoff-3, whose detailed routing differs slightly from route-2, and density was not checked.
