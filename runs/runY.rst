Run runY: the mended RTL in a whole make signoff, and clock gate tree roots
===========================================================================

Run runY built the RTL of ea3c77f (the scheduler's request taken only
outside the core reset, and ingest's s_coef_tready held low while no lane is
free for a beat that needs one) through the whole flow. Its clone started at
ea3c77f with ``make eco THREADS=8`` (HOME an empty folder, 22:48 to 00:25).
The clone was then fast-forwarded to ae092dc, whose rtl/, constraints/ and
flow/ hooks are byte for byte those of ea3c77f (design.json gained two bench
runs and flow/flow.mk the sign-off SPEF for the clock check, neither an input
of a flow stage), and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran
there from 00:25 to 03:01. Only the base's GDS merge was redone; every stage
from synthesis to the post-route ECO stage was the one that ea3c77f had built.
runY is therefore not a clean-clone run.

Results
-------

=================================  ====================  ====================
figure (sign-off unless named)     base                  ECO revision
=================================  ====================  ====================
verdict                            SIGNOFF FAIL, 27      SIGNOFF OPEN, 28
                                   passed, electrical    passed, electrical
                                   failed                open (signoff/pending)
setup at slow, func                +0.005 ns             +0.052 ns
setup at slow, shift               +2.198 ns             +2.222 ns
hold at fast                       +0.051 ns (40 ps)     +0.033 ns (60 ps)
slew misses at slow                4 pins, one net,      6 pins, three clock
                                   1.211 ns (1.2)        gate nets, 1.005 ns
                                                         (0.8)
DRC, LVS, equiv, rtl, gatesim      pass                  pass
bench, coverage, mutants           pass (16 of 16)       pass
IR drop, power                     0.164%, 68.3 mW       0.183%, 68.3 mW
own clock check (sign-off SPEF)    fails, 3.331 ns,      fails, 3.327 ns,
                                   skew 1.260 ns         skew 1.253 ns
hold buffers                       621, 0.87%            631, 0.87%
added and moved                                          787 and 689, 2.01%
touched-instance list                                    differs from the
                                                         committed one (E29's)
=================================  ====================  ====================

The base's other own checks passed: floorplan on the routed database,
feed points, scan shift (8 chains of 964 to 965 flops, 4,825 shifts), the
four-state reset check, the SDC written between stages, both mutant proofs
and the cell count (61,305 cells at synthesis). Sign-off's bench passed 16
of 16 runs with the new tests, and the workload figure is 4,284.17 cycles a
segment (12,852.5 per lane against 13,000). The clone had no lock folder
beside it, so sign-off's lock check read N/A. runs/runY-signoff.txt holds
the statuses, the slew lines and the own checks' lines, and
runs/signoff.csv the recorded figures of both revisions.

The base's slew miss is one net of lane 0's coder 7: sg13g2_nand3_1
``_777_`` drives 290 um to three gates. The ECO stage's last round read no
slew miss in its own view (``After the detour rule: 0 slew``), and no
extraction follows that round. The revision's four rounds mended every data
net (2,889, 249, 75 and 21 cells changed by the rounds), so all six of its
pins are clock-gate outputs, which the revision may not touch.
eco/touched_instances.tsv is now runY's list.

Clock gate tree roots
---------------------

The own clock-tree check, now on sign-off's extraction, failed on the base:

::

    FAIL insertion core_clk     3.331 ns (3.497 ns late with derate), limit 2.70
    FAIL skew core_clk          1.260 ns (2.070 to 3.331 ns), limit 0.60
    PASS insertion cfg_clk      2.432 ns (2.554 ns late with derate), limit 2.70
    FAIL skew both clocks       1.260 ns (2.070 to 3.331 ns) over 7725 sinks of 2 clocks, limit 0.60

The latest sinks are the byte registers of lane 1's coder 0. Their clock
passes the byte gate (sg13g2_slgcp_1, the kit's one clock gate, of the
weakest drive), whose output drives 0.144 pF to the root buffer of its own
tree: 0.91 ns of slew and 0.755 ns of gate delay at slow on the flow's SPEF.
The gate stood at (1320, 805) after placement. The tree builder moved it to
(1163, 1051), between its two groups of registers, and built the root of its
tree at (1181, 813), 256 um away. In runY's CTS database 14 gates lay over
100 um from their tree root. The placement estimate that the CTS stage
times on (clock nets as Metal4) read the same sink at 2.529 ns and passed,
so nothing in the flow saw it before routing. On the flow's SPEF of the
routed base, before the post-route ECO stage, the sink read 3.182 ns.

The same nets are all six pins of the revision's slew miss (1.005, 0.932 and
0.891 ns at the root buffers' inputs, against 0.8 ns). The revision keeps
the tree frozen, so its rounds cannot mend them.

Fix (6515500): after the tree is built, flow/cts_repair.tcl puts every
gate tree root that lies more than 20 um from its gate beside the gate
(clock_trunk::pull_gate_roots), before the fanout, slew and balance passes.
Run runZ repeated runY's flow from its placed database with the fix, in a
build of its own (``make signoff-base THREADS=8`` on branch cts-root):

::

    [INFO FLW-0953] Clock gate tree roots over 20 um from their gate: 152 put beside it (furthest 258 um).

=======================================  ==============  ==============
own clock check, core_clk at slow        runY            runZ
=======================================  ==============  ==============
CTS database, placement estimate         2.529 ns        2.322 ns
routed base, flow's SPEF                 3.182 ns        2.462 ns
skew over both clocks, routed base       1.168 ns        0.454 ns
routed base, sign-off's SPEF             3.331 ns        2.545 ns
skew over both clocks, sign-off          1.260 ns        0.468 ns
=======================================  ==============  ==============

runZ ran ``make cts`` from 00:33 and then ``make signoff-base THREADS=8``,
in a build of its own seeded with runY's stages 1 to 3. Its sign-off,
whole, gave ``SIGNOFF FAIL cowbird_enc: 28 passed; failed: slack,
record``. DRC (main and extra decks), LVS, equivalence, bench and the rest
passed; the record check compared its figures with runX's runs/signoff.csv
of that commit and failed on setup slack and on the excepted endpoints
(27,630 against 27,464). The own clock check passed at 2.545 ns with 0.468
ns of skew, electrical passed 19 of 19, and the worst clock-gate output slew read
0.209 ns at slow. Setup failed at slow in func mode: -0.332 ns on lane 0's
coder 5 fill_q[1] to words_reserved[9], 5 endpoints, 1.32 ns in all, where
the last ECO round's own view had read +0.071 ns. On that path a
sg13g2_nand4_1 drives 57 fF with 1.05 ns of slew.

Trial E30 ran a third ECO round (flow/eco.tcl, ``ECO_ROUND=3``, variant
eco3) by hand on runZ's final database, timed on runZ's sign-off
extraction; 72 cells changed. ``signoff run --only
parasitics,slack,electrical -D variant=eco3`` on its result:

::

    PASS  electrical   19 of 19 items passed, 184 s
    PASS  parasitics   3 of 3 items passed, 185 s
    PASS  slack        39 of 39 items passed, 186 s

with setup +0.066 ns at slow (func), +2.198 ns (shift), hold +0.052 ns at
fast, and the own clock check 2.546 ns, skew 0.468 ns. Since 1c962c2
``make eco`` runs three rounds (variants eco1, eco2 and eco).

Not checked
-----------

- runY was not a clean clone: its flow stages were built at ea3c77f and its
  sign-off ran at ae092dc, whose flow inputs are the same.
- runZ ran the base only, from runY's placed database, with the gate-root
  fix; no ECO revision was built on it.
- E30 ran parasitics, slack and electrical only, by hand; its database had
  no DRC, LVS or equivalence check.
- Main's flow (three ECO rounds on a tree with the gate roots beside their
  gates) has not run as a whole, so neither revision is signed off.
- No views were built from runY, runZ or E30.
