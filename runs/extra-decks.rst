The kit's extra rule decks
==========================

Both sign-off configurations leave the kit's extra rule decks out
(``decks.extra_rules = false``), because in runs runH and runI one of them
had not finished after 2 h 40 min. On the machine of 2026-12-22 they were
run again, each as ``signoff run CONFIG --only drc`` with a copy of the
configuration in build/ that differs from the committed one in two lines
only, ``extra_rules = true`` and ``patience = 12`` (the committed files
were not changed).

Run runM's base layout
----------------------

``signoff run build/extra_rules.toml --only drc -j 6`` on the GDS of run
runM's base revision (b076100, the same layout as runL's), from 20:03 UTC,
beside other runs, at nice 5:

::

    PASS  drc          3 of 3 items passed, 4355 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                  RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The six extra decks each reported "Number of DRC errors for maximum rule
set: 0", in 472, 651, 785, 432, 3,594 and 4,123 s (extra1, extra2,
extra3, extra5, extra0 and extra4 in the command's naming), beside the
main decks (front end 20:23, back end 20:26, wells 20:19). The two long
decks took about an hour each on one thread; the earlier runs' machine
was about two and a half times slower (runs/runs.rst: runL reached its
routed database in 40 minutes, runJ in 1 h 42 min).

Run E19b's layouts
------------------

The same on the GDS of both revisions of run E19b (ba0bd5b), with
``-j 5`` each, started 21:58 UTC: see the last section of this page for
their result.
