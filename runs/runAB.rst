Run runAB: a whole make signoff of the flow with the SRAM antenna diodes
=======================================================================

Run runAB is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean
clone of main in /work/runAB, beside the lock folder, with HOME an empty
folder and build/ a link to an empty cache folder. It is to show the
antenna fault of release 1.1 mended (runs/antenna.rst) and sign off both
revisions of the mended flow. The end of the machine's session stopped
it at about 11:51, with the base's rule decks and the revision's third ECO
round running. Its make was started once more at 14:50 on the same build,
in a new clone of b569d9b (below, Fourth start), and finished there. Run
runAC (runs/runAC.rst), from an empty build, built the same databases as
runAB through the base's second ECO round.

The clone was made at f7ceeac at 04:05 on 2026-12-26. ``make
detail-place`` and ``make cts`` built synthesis to the clock tree there.
It was then fast-forwarded three times, each time to a commit that changes
only global routing and later stages and the checks, and ``make signoff``
started again (the fourth start follows):

=========  =======  ==========================================================
commit     start    end
=========  =======  ==========================================================
f82b011    05:03    stopped at once in global routing's hook, which read a
                    setting the flow clears at that stage
c73fe81    05:27    stopped in the first ECO round's open-net reroute
                    (DPL-0036 beside the fill, runs/antenna.rst)
71af338    07:22    stopped at about 11:51 by the end of the session
b569d9b    14:50    see Fourth start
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
base sign-off         10:15 to (stopped, rule decks running)
revision, 4 rounds    10:15 to (stopped in round 3)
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

Stop at the end of the session
------------------------------

The third start stopped at about 11:51, when the machine's session ended.
The revision's first two ECO rounds had ended (3,024 and 216 cells changed,
no SRAM diode added, every one of the 2,250 SRAM pins with a diode within
reach), and its third was in detailed routing's pin access. The base's
rule decks had not finished, so the base's sign-off gave no verdict.

Fourth start
------------

The build folder (in /var/cache) stayed on the machine, but the clone in
/work/runAB did not. A new clone of main at b569d9b was made in
/work/runAB, and build/ linked to the same build folder. b569d9b changes
records, documents and .ci/run only, against 71af338. The clone's files
were dated 03:00 on 2026-12-26 (``touch -d``), before any of the build's
results: the ECO stages' make rules read scripts/open_nets.py, the
revision's scripts (eco/revision.tcl, flow/eco_*.tcl,
flow/sram_diodes.tcl), eco/constraints.patch and constraints/*.sdc by date
from the clone, not from the flow's content mirror, and a new clone's dates would
have sent make back to the base's first ECO round. ``make -n`` then listed
the base's sign-off, the revision's rounds 3 and 4 and what follows them,
and nothing before.

``make signoff SIGNOFF_FLAGS=--record THREADS=8``, HOME an empty folder,
started at 14:50. Run runAC, started from an empty build at 12:42, ran
beside it at the lowest scheduling priority until it was stopped at 16:15
(runs/runAC.rst).

====================  =================
step                  time (UTC)
====================  =================
revision round 3      14:50 to 15:22
revision round 4      15:22 to 15:58
(with report, GDS)
base sign-off         14:50 to (see below)
base strict antenna   14:53 to 15:33
revision sign-off     15:58 to (see below)
revision strict       15:58 to 16:37
antenna
====================  =================

The revision's round 3 changed 38 cells, as the third start's round 3 had
printed, and round 4 changed 6. Neither added an SRAM diode, and after
each every SRAM pin had a diode within reach, the farthest 89.6 um.

The strict antenna check passed on both revisions' final GDS:

::

  base:      STRICT ANTENNA PASS: no item fails, 8 stand
             (the clock-gate input of lane 1 at 201.0, as above)
  revision:  STRICT ANTENNA PASS: no item fails, 0 stand

Base revision
-------------

The base's sign-off (``signoff run signoff/cowbird_enc.toml -j 8
--record``) ran from 14:50 to 17:31:

::

  SIGNOFF PASS cowbird_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its rule decks took 8,424 s. The longest, the extra deck of the latch-up
rules LU.c and LU.c1, ran from 15:05 to about 17:30, against about 68
minutes on run E19b's layout (runs/extra-decks.rst). It shared the machine
with the revision's rounds and with run runAC until 16:15; the cause of the
longer time was not traced.

=================================  ==========================================
figure                             base revision
=================================  ==========================================
setup, func, slow                  +0.127 ns (core reset stage to lane 0's
                                   reorder buffer A_DIN[29])
setup, func, typical and fast      +1.846 ns, +2.534 ns
setup, shift, slow                 +2.232 ns
hold, fast, typical, slow          +0.053 ns, +0.090 ns, +0.119 ns
worst slew, slow                   1.117 ns (limit 1.2)
IR drop                            0.143%
power (typical, workload)          68.3 mW
placed cells, wire length          75,506; 5.47 m
=================================  ==========================================

The base's own checks were run by hand in the run's clone at 17:35
(``make -k own-checks THREADS=8``, exit status 0), while the revision
signed off, and all passed: core_clk insertion 2.568 ns and skew over
both clocks 0.522 ns on sign-off's extraction, 524 hold buffers (0.73%),
floorplan (53.86%, 1.4000:1, 231 ports on their sides, 8 chains of 964 to
965 flops), feed points, scan shift (4,825 shifts), the four-state reset
check, the SDC written between stages, both mutant proofs and the cell
count (61,305). ``make signoff`` runs the same own checks again once both
sign-offs end.

runs/runAB-signoff.txt holds the base's statuses, notes and figures
(scripts/run_statuses.py) and the own checks' lines.

ECO revision
------------

The revision's sign-off (``signoff run signoff/cowbird_enc_eco.toml -j 8
--record``) ran from 15:58 to about 18:15:

::

  SIGNOFF PASS cowbird_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ==========================================
figure                             ECO revision
=================================  ==========================================
setup, slow, func and shift        +0.079 ns, +2.210 ns
hold (60 ps), fast, typ, slow      +0.031 ns, +0.070 ns, +0.098 ns
worst slew, slow                   0.762 ns (limit 0.8)
IR drop, power                     0.183%, 68.4 mW
rule decks                         3 of 3, 7,745 s
added and moved                    799 and 758, 2.06% (limit 4%)
hold buffers                       535, 0.74%
clock check                        core_clk 2.566 ns, skew 0.516 ns
=================================  ==========================================

After it, ``make eco-checks`` passed the targets and clock checks and
failed the touched-instance check, as it must after a new base: the list
it wrote differs from the one committed before it (runAA's). The list
committed since is runAB's (2,223 instances; ``make eco-touched``'s
script, run by hand on the same two databases, wrote the same file). The
make then ran the base's own checks again, and all passed. ``make
signoff`` exited 2, on the touched-instance check alone.

runs/signoff.csv holds the figures that ``--record`` wrote for both
revisions.
