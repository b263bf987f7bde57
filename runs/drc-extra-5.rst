Extra DRC 5: the kit's extra rules on release 1.2's GDS
=======================================================

``make drc-extra NUM_CORES=4 STRICT_GDS=<copy of signoff-7's final.gds>``, which runs the sign-off command's drc alone on a copy of ``signoff/ssp.toml`` with ``extra_rules = true`` and three times the time-outs, from 05:16 to 07:50 beside the record run of signoff-7, the release run release-5 and three CI runs::

    PASS  drc          3 of 3 items passed, 9199 s
    gds/wires 0 shapes of the database are missing from the GDS
    gds/cells 0 cells differ between the GDS and the database
    deck ran 862 KLayout rules; markers in .../drc-extra/signoff/drc

862 rules, 0 markers. The RAM macros were checked as black boxes, and density was not checked. The GDS was signoff-7's; ``tests/repeat/compare_builds.py`` found release-5's build equal to signoff-7's in all 18 outputs, the GDS (every record but the dates) among them, so the result holds for release-5's GDS, which was not run through the deck itself.
