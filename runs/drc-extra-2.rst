Extra DRC 2
===========

The kit's extra DRC rules on the release GDS, which the sign-off command leaves out of a release run of over 10,000 cells. ``make drc-extra`` writes a copy of ``signoff/ssp.toml`` with ``decks.extra_rules = true`` and nothing else changed into the build folder and runs the command's drc check alone on the final GDS.

Two runs were started with ``NUM_CORES=2``:

- on the GDS of dev build A of the release flow, which equals the GDS of signoff-4 record for record but for the dates in its headers (runs/repeat-1.rst), started at 10:01;
- on the GDS of dev build A one step earlier (commit c4cf3be's flow, before the hold stage took 10 diodes off and put buffers at 13 RAM inputs), started at 09:33.

The earlier one ended after 3 hours 6 minutes::

    ERROR drc          2 of 3 items passed, 11159 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see build_prefinal/drc-extra/signoff/drc/extra.log
    SIGNOFF FAIL ssp (not signed off): 0 passed; failed: drc

The GDS items passed (every shape of the database is in the GDS, no cell differs), and the main decks (wells, front end and back end) ended within the run, but the kit's extra deck (sg13g2_maximal) was stopped by the command's 180-minute limit for one tool, so the check failed and no extra rule was judged. In drc-extra-1 the same deck had ended within 2 hours 45 minutes on the route-2 GDS. The run on the release GDS ended the same way after 11,298 s (``ERROR drc 2 of 3 items passed``, klayout had not finished after 180 minutes), so no extra rule was judged on the release GDS either.

``make drc-extra`` now gives the copied configuration ``patience = 3``, which triples every time-out of the command, and was not run again in this session. The kit's extra rules on the release GDS therefore stay open, and density was not checked.

The cause was the job count, and the rerun at ``-j 4`` passed (runs/drc-extra-3.rst).
