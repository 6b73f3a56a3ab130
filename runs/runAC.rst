Run runAC: a clean whole make signoff of b569d9b, stopped in the base's third ECO round
=====================================================================================

Run runAC is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean
clone of main at b569d9b in /work/runAC, beside the lock folder, with HOME
an empty folder and build/ a link to an empty cache folder. It started at
12:42 on 2026-12-26. Its purpose was a whole run of the flow with the SRAM
antenna diodes from an empty build, as release 1.1's fault was found in one
(runs/antenna.rst).

It was stopped by hand at 16:15, in the base's third post-route ECO round,
and never reached sign-off. From 14:50 it ran at the lowest scheduling
priority beside the resumed make of run runAB (runs/runAB.rst), which had
the base's ECO rounds already built and so could give both revisions'
verdicts within the session. At 16:15 the two runs held 41 of the
machine's 47 GB, and runAC was about to start the base's sign-off and the
revision's rounds beside runAB's two sign-offs, so it was stopped to keep
the machine's memory for those.

Stages
------

====================  =================
step                  time (UTC)
====================  =================
synthesis             12:42 to 12:45
floorplan, placement  12:45 to 13:06
clock tree            13:06 to 13:14
global route          13:14 to 13:19
detailed route        13:19 to 13:56
final report, GDS     13:56 to 14:04
base ECO round 1      14:04 to 14:38
base ECO round 2      14:38 to 15:47
base ECO round 3      15:47 to (stopped at 16:15)
====================  =================

Round 2 ran at the lowest priority from 14:50 on.

The same databases as run runAB
-------------------------------

Every database that runAC finished is byte for byte the one that run
runAB's clone built at the same stage (MD5 of the file, first 12 digits):

=====================  ============  ======================================
database               MD5           runAB's built at
=====================  ============  ======================================
base/1_synth.odb       8456931889ef  f7ceeac
base/3_place.odb       65016b8fb6a5  f7ceeac
base/4_cts.odb         cf6bc68215d8  71af338
base/5_2_route.odb     c9303424048d  71af338
base/6_final.odb       7d0bb936b635  71af338
eco1/6_final.odb       9619ee7dd30b  71af338
eco2/6_final.odb       74cd0da58dc1  71af338
=====================  ============  ======================================

The GDS files differ in their bytes (base/6_final.gds), and their sizes
are equal; the difference was not traced, and a time stamp in the GDS
header was not ruled out or confirmed. 5_1_grt.odb, the global route
before the incremental routing of the diodes, differs in its bytes too,
while the detailed route built from it is the same. The log lines of the
diode step were the same as runAB's: 2,201 diodes, 2,198 in openings and
5,005 cells shifted, every one of the 2,250 SRAM pins within reach, and in
the first ECO round 84 diodes with seven new gates out of reach, which the
second round's 26 diodes brought within reach.

So at the pinned eight threads a build from an empty folder gave runAB's
databases through the base's second ECO round. It was not seen for the
third round, the revision, or the GDS files.
