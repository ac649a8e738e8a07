Kit's extra DRC rules on the final layout
=========================================

Routine sign-off runs leave the kit's extra rules out (``[decks] extra_rules = false``), as a
release of over 10,000 cells does. In the first whole run they had run for over 40 minutes on one
core and were stopped. They were run once on the final layout with their own configuration,
``signoff/xc-extra.toml``, which equals ``signoff/xc.toml`` with the extra rules on, a patience of
6 and the layout folder as a variable, on a copy of the final files:

::

    signoff run signoff/xc-extra.toml -D layout=build/xc-extra --only drc -j 4 --out build/signoff/extra-final

    PASS  drc          3 of 3 items passed, 2781 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The GDS was that of the layout built from commit ``aa7a4fa`` (SHA-256 ``64d36ee8c796e471...``),
which is the layout of the recorded whole run and of the release run.

=====================================  ==========================================
Figure                                 Result
=====================================  ==========================================
Rules run                              862 (main, extra and well rules)
Markers                                0 in every report (front, back, wells, extra 0 to 5)
GDS against the database               0 missing shapes, 0 differing cells
Time                                   46 minutes at 4 cores, the extra deck in six parts
=====================================  ==========================================

The stricter copy of the kit's antenna deck from the sign-off closing notes (a diode is credited
only where it is joined below the metal being judged) was run by hand on the same GDS, with
KLayout in batch mode on one core. It executed the rules Ant.a to Ant.i in 20 minutes and wrote a
report with 0 items. The copy of the deck was made in the build folder and is not kept in the
project.

No marker was found, so nothing in the flow changed. Density was not checked, as in every run of
the block. A first attempt on the layout of commit ``7373849`` was stopped after 31 minutes, once
that layout was superseded, and gave no result.
