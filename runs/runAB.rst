Run runAB: a whole make signoff of the flow with the SRAM antenna diodes
=======================================================================

Run runAB is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean
clone of main in /work/runAB, beside the lock folder, with HOME an empty
folder and build/ a link to an empty cache folder. It is to show the
antenna fault of release 1.1 mended (runs/antenna.rst) and sign off both
revisions of the mended flow. It had not finished when the session's
records landed.

The clone was made at f7ceeac at 04:05 on 2026-12-26. ``make
detail-place`` and ``make cts`` built synthesis to the clock tree there.
It was then fast-forwarded three times, each time to a commit that changes
only global routing and later stages and the checks, and ``make signoff``
started again:

=========  =======  ==========================================================
commit     start    end
=========  =======  ==========================================================
f82b011    05:03    stopped at once in global routing's hook, which read a
                    setting the flow clears at that stage
c73fe81    05:27    stopped in the first ECO round's open-net reroute
                    (DPL-0036 beside the fill, runs/antenna.rst)
71af338    07:22    running when these records landed
=========  =======  ==========================================================

The third start ran the clock tree again (its settings file changed), and
the tree repeated the first build's to the checksum. ``scripts/cell_budget.py``
on the clone's synthesis counts 61,305 cells (7,715 flops), as for runAA.

Stages of the third start
-------------------------

====================  =================
step                  time (UTC)
====================  =================
clock tree            07:22 to 07:29
global route          07:29 to 07:34
detailed route        07:34 to 08:11
final report, GDS     08:11 to 08:19
base ECO, 3 rounds    08:19 to 10:15
base sign-off         10:15 to (running at 10:58)
revision, 4 rounds    10:15 to (running at 10:58)
====================  =================

Global routing placed 2,201 diodes at the SRAMs, every one of the 2,250
pins within reach, with no overflow, and detailed routing ended with no
violation (runs/antenna.rst). The strict antenna check on the routed GDS
before the ECO passed, with one clock-gate input standing at 201.0.

ECO rounds of the base
----------------------

=====  ==================  ====================  ============  ==============
round  setup before, its   after the failing-    cells         SRAM diodes
       own view (ns)       path rule (ns)        changed       added
=====  ==================  ====================  ============  ==============
1      -3.705              +0.055                1,604         84
2      -0.525              +0.065                322           26
3      -0.688              +0.100                58            2
=====  ==================  ====================  ============  ==============

The setup figures are the rounds' own views on sign-off's extraction with
scan_en free, so they include the clock gates' scan-enable checks, which
the flow's SDC leaves free. Each round's open-net step found three clock
nets of the scripted trunk in pieces (clock_trunk_4_net, clock_branch_1_net,
clock_lane_1_net) and routed them again.

Base revision
-------------

The strict antenna check on the base's final GDS (after the three rounds)
ran in the make beside sign-off, 10:15 to 10:57, and passed with the same
clock-gate input standing at 201.0 as on the routed GDS:

::

  Ant.b_Metal4     2
      stands: cell cowbird_enc, gate (1129.06,1004.04;...) sum_m1_m4 201.0
      stands: cell cowbird_enc, gate (1129.06,1002.48;...) sum_m1_m4 201.0
  ... the same two gates at 201.0 from Metal5 to TopMetal2
  STRICT ANTENNA PASS: no item fails, 8 stand

By 10:58 the base's sign-off had passed every check it had finished, all
but the rule decks: among them slack (39 of 39), electrical (19 of 19),
equiv, rtl, bench (16 of 16), gatesim (24 of 24), lvs (12 of 12), ir,
routing, coverage and mutants. Its figures are written only when the run
ends.

Not yet run
-----------

When these records last landed, at about 11:00, the base's rule decks, the
revision's four rounds, its sign-off, touched-instance list and strict
antenna check, and the own checks had not finished. runAA took about
three more hours than this for the revision, so the run cannot give the
revision's verdict before this session ends.
