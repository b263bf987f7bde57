Extra DRC 2
===========

The kit's extra DRC rules on the release GDS, which the sign-off command leaves out of a release run of over 10,000 cells. ``make drc-extra`` writes a copy of ``signoff/ssp.toml`` with ``decks.extra_rules = true`` and nothing else changed into the build folder and runs the command's drc check alone on the final GDS.

Two runs were started with ``NUM_CORES=2``:

- on the GDS of dev build A of the release flow, which equals the GDS of signoff-4 record for record but for the dates in its headers (runs/repeat-1.rst), started at 10:01;
- on the GDS of dev build A one step earlier (commit c4cf3be's flow, before the hold stage took diodes off and put buffers at 13 RAM inputs), started at 09:33 as a fallback.

Both were still running when this record was first committed, in the extra group (the kit's sg13g2_maximal deck), which took most of the 2 hours 45 minutes of drc-extra-1. Their results follow below once they end.
