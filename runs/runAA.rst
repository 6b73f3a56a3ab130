Run runAA: a whole make signoff of the mended RTL with the gate-root fix and three ECO rounds
=============================================================================================

Run runAA was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean
clone of main in /work/runAA, beside the lock folder, with HOME an empty
folder and build/ a link to an empty cache folder. The clone started at
0304805 at 03:58 on 2026-12-24. About two minutes later, while synthesis
ran, it was fast-forwarded to b739f70, which empties signoff/pending and changes no
input of a flow stage (the flow reads rtl/, constraints/, flow/ and
design.json). Every stage, from synthesis to both revisions' sign-off and
the own checks, ran in this one make, so runAA is a clean-clone run of
b739f70. The flow repeated runZ's stages to the figure (FLW-0953 put the
same 152 gate tree roots beside their gates, furthest 258 um, and the
first two ECO rounds printed the same slacks), and the third ECO round
changed the same 72 cells as trial E30.

====================  =================
step                  time (UTC)
====================  =================
synthesis to GDS      03:58 to 04:52
base ECO, 3 rounds    04:52 to 06:10
base sign-off         06:12 to 07:28
revision, 4 rounds    06:12 to 07:40
revision sign-off     07:43 to 08:54
own checks            08:54 to 08:59
====================  =================

Results
-------

=================================  ====================  ====================
figure (sign-off unless named)     base                  ECO revision
=================================  ====================  ====================
verdict                            SIGNOFF PASS, 29      SIGNOFF PASS, 30
                                   passed                passed
setup at slow, func                +0.066 ns             +0.081 ns
setup at slow, shift               +2.198 ns             +2.338 ns
hold at fast                       +0.052 ns (40 ps)     +0.033 ns (60 ps)
worst slew at slow                 1.099 ns (1.2)        0.761 ns (0.8)
DRC (main and extra decks), LVS,   pass                  pass
equiv, rtl, gatesim
bench, coverage, mutants           pass (16 of 16)       pass
lock                               pass (2 of 2)         pass
IR drop, power                     0.144%, 68.3 mW       0.184%, 68.4 mW
own clock check (sign-off SPEF)    passes, 2.546 ns,     passes, 2.563 ns,
                                   skew 0.468 ns         skew 0.484 ns
hold buffers                       523, 0.73%            536, 0.74%
added and moved                                          783 and 670, 1.99%
touched-instance list                                    differs from the
                                                         committed one (runY's)
release run                        SIGNOFF PASS, 30      SIGNOFF PASS, 31
                                   passed                passed
=================================  ====================  ====================

Every other own check passed: floorplan on the routed database (53.86%,
1.4000:1, 231 ports on their sides, 8 chains of 964 to 965 flops), feed
points, scan shift (4,825 shifts), the four-state reset check, the SDC
written between stages, both mutant proofs and the cell count (61,305
cells at synthesis). Both release runs (``signoff run CONFIG --release -j
6``, in the same clone after each whole sign-off) passed.

The base's worst setup path runs from lane 1's interleaver force_valid to
coder_select[34]; its worst hold path at fast from the registers'
access_strobe[0] to the descriptor table's A_BM[0]. The three base ECO
rounds changed 1,206, 209 and 72 cells. The revision's four rounds changed
2,842, 241, 67 and 7 cells.

runs/runAA-signoff.txt holds each revision's statuses, notes and figures
from its report.json (scripts/run_statuses.py), and the own checks' lines
from the run's log; runs/signoff.csv holds the figures that ``--record``
wrote for both revisions.

Views
-----

While the revision signed off, ``make views views-clocks`` built the base's
views in the same clone, and the revision's with VIEWS_VARIANT=revision,
VIEWS_CONFIG=signoff/cowbird_enc_eco.toml and the revision's SDC files
(doc/integration.rst). Every Liberty check passed for both. The insertion
tables in
doc/integration.rst are this run's.

Not checked
-----------

- The release runs ran in runAA's clone on its databases after its whole
  sign-off of the same revision, not in a clone of their own. The revision's
  release run (08:14 to 08:34) overlapped the revision's whole sign-off, so
  its record check compared with runY's revision figures in runs/signoff.csv.
  A release run leaves the extra rule decks out; runAA's whole sign-offs ran
  them.
- ``make signoff`` exited 1, on the revision's touched-instance check alone:
  the list committed before the run was runY's. The committed list is now
  runAA's, and no run has compared it since.
- The own checks' figures above were also read by hand, before the make
  reached them, with the same scripts on the same databases; the figures
  were the same.
- The views were built by ``make views`` in the run's clone, not by ``make
  signoff``.
