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
``-j 5`` each and side by side, started about 21:58 UTC, nice 5, beside
the views and CI:

::

    base revision:  PASS  drc          3 of 3 items passed, 4352 s
    ECO revision:   PASS  drc          3 of 3 items passed, 4073 s

with the same two notes (the kit's SRAMs are black boxes; density was not
checked). Each extra deck reported 0 errors in each revision; extra4 was
the last to finish (4,093 s in the base revision, 3,818 s in the ECO
revision).

Since these runs both configurations set ``extra_rules = true``
(signoff/cowbird_enc.toml and signoff/cowbird_enc_eco.toml). Sign-off's
time-out for a kit deck on a large block is 180 minutes, times the
configurations' patience of 4. No whole ``make signoff`` has run with
them yet; runM's and E19b's whole sign-offs left them out.
