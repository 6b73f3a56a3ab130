Post-route ECO in two rounds
============================

Run runI's post-route ECO stage (one round, flow/eco.tcl of 5a5eeca) left
setup at -0.579 ns and 79 slew misses at slow on sign-off's extraction of its
result, and the ECO revision 316 misses of its 0.8 ns limit. Both repairs are
timed on sign-off's extraction of the database they start from, but the
buffers and resized cells they add come without any: repair_design's new
nets read no wire (EST-0027, "no estimated parasitics"), so a buffer of the
weakest drive can be left on a long routed net (the revision's wire11725, an
sg13g2_buf_1 on 311 fF), and repair_timing sizes on delays that the added
wires then change. The trials below run the stage a second time on
sign-off's extraction of the first round's routed result.

All trials start from run runI's databases. Run runJ, the release run of
1f068f2, reached the same routed database bit for bit (5_2_route.odb has the
same SHA-1 in both runs), so the figures hold for runJ's database too.

Trial E10: a second round of the base stage
-------------------------------------------

flow/eco.tcl of 1f068f2, its cell and net names given a round prefix
(``eco2_``), run on runI's ECO database (flow variant eco) and timed on runI's
own sign-off extraction of it; four threads on a machine shared with run
runJ. From its log:

::

    [INFO FLW-0962] Before the ECO:
    worst slack max -1.494          (the clock gates' scan-enable checks, which the flow's SDC leaves free)
    [INFO FLW-0969] Before the ECO: 79 slew and 1 capacitance violations
    [INFO FLW-0955] 3 SRAM outputs buffered.
    [INFO RSZ-0039] Resized 15 instances.
    [INFO RSZ-0038] Inserted 13 buffers in 36 nets.
           0* |  0 |  0 | 0 | ... |   -0.658 | ... |     85 | gen_lane\[0\].u_lane/u_clock_gate/u_cell/SCE
        final |  0 | 59 | 0 | ... |   -0.250 | ... |      7 | gen_lane\[1\].u_lane/u_interleaver/words_reserved\[7\]$_DFFE_PN0P_/D
    [INFO FLW-0963] ECO repair took 68 s.
    [INFO FLW-0969] After repair, before legalization: 32 slew and 0 capacitance violations
    [INFO FLW-0991] eco2 changed 87 cells and removed 0; 197 of 214 touched nets lost their wires.

Detailed routing took 16 minutes and the antenna repair found one net, whose
second routing took 13 minutes more. Sign-off on the result (``--only
parasitics,timing -D variant=eco2``):

=================================  ==================  ==================
figure, sign-off, slow unless set  runI (one round)    E10 (two rounds)
=================================  ==================  ==================
setup WNS, func                    -0.579 ns           -0.278 ns
failing setup endpoints, func      27                  5
hold WNS (fast)                    +0.046 ns           +0.053 ns
slew misses at slow                79 pins             34 pins
slew misses at typical             10 pins             10 pins
slew misses at fast                8 (SRAM A_DIN)      8 (SRAM A_DIN)
worst slew at slow                 2.458 ns            2.460 ns (the same pin)
clock skew (sign-off's figure)     0.494 ns            0.492 ns
=================================  ==================  ==================

The five failing endpoints all start at lane 1's coder 15 fill_q[1] and end
at words_reserved[6..8] and span_floor_high[3..4]. The path's slowest cells
have no larger drive in the kit: an sg13g2_nand3b_1 on 50 fF (0.66 ns), an
sg13g2_nand4_1 (0.50 ns) and an sg13g2_a22oi_1 on 47 fF (0.47 ns).

The worst slew pin did not move: lane 0's interleaver gate _07152_, an
sg13g2_o21ai_1 (the kit's only drive), drives 161 fF of routed wire to one
input 171 um away by Manhattan distance, so the route detours about four
times that length. repair_design plans on the net's Steiner tree, which has
no detour, and cannot size the gate.

Probe: why repair_timing never buffers here
-------------------------------------------

Every rebuffering attempt of every round fails with RSZ-0075 ("makeBufferedNet
failed for driver"). Scratch sessions on E10's database and sign-off's
extraction of it (scripts kept out of the repository):

- read hierarchically or flat: the same 14 failures, no buffer inserted;
- with ``estimate_parasitics -placement`` before the SPEF is read and no
  incremental global route: the resizer still builds the buffered net from
  global routes, and crashes in GlobalRouter::getPinGridPositions;
- with the global routes built afresh (the flow's layer settings) before
  the incremental route: "RSZ-0074 Failed to build tree from global routes
  ... found route to 1 pins, expected 2" on lane 1's coder 15 _0522_, which
  stops repair_timing.

So on a routed database this OpenROAD build sizes and cannot buffer; a fix
has to place its buffers itself.

Trial E13: the second round with two rules of its own
-----------------------------------------------------

E10's round again, from the same database and extraction, with two rules
that the second round alone applies (now in flow/eco_rules.tcl): a buffer
beside each SRAM data input whose slow slew exceeds three quarters of the
macro's 0.5952 ns, and, after repair_design, a buffer beside the driver of
each net still over its slew limit on sign-off's extraction (a buffer that
drives such a net is made sg13g2_buf_16 instead). Both rules were tried
before in the single round (trials E7, E9 and E9I, runs/post-route-eco.rst),
where they acted on hundreds of nets and were judged on the flow's own
extraction; here they act on the few nets left after a first round, and the
result is judged by sign-off. From its log:

::

    [INFO FLW-0989] 22 SRAM inputs buffered.
    [INFO FLW-0966] Slew: 7 nets buffered at their driver, 0 buffers made the strongest.
    [INFO FLW-0969] After the detour rule: 14 slew and 0 capacitance violations
    [INFO FLW-0991] eco2 changed 116 cells and removed 0; 217 of 263 touched nets lost their wires.

Trial E14: and a buffer at gates of one drive on failing paths
--------------------------------------------------------------

E13 with a third rule after repair_timing: each gate on a path that still
fails, with no larger drive of its function in the kit, not a buffer and not
on a clock net, driving more than 25 fF (50 fF from a drive of 2) on
sign-off's extraction, gets an sg13g2_buf_4 beside it that takes its whole
load, and repair_timing sizes again. A first version of the rule, tried in a
scratch session, also picked the clock tree's buffers on the paths' clock
side; the version run leaves out buffers and clock nets. It picked three
gates:

::

    [INFO FLW-0967] Failing path: gen_lane[1].u_lane/u_interleaver/_10093_ (sg13g2_a22oi_1, 46.4 fF) gets a buffer beside it.
    [INFO FLW-0967] Failing path: gen_lane[1].u_lane/u_interleaver/gen_coder[15].u_coder/_0527_ (sg13g2_nand3b_1, 50.7 fF) gets a buffer beside it.
    [INFO FLW-0967] Failing path: gen_lane[1].u_lane/u_interleaver/_10140_ (sg13g2_nand3b_1, 37.6 fF) gets a buffer beside it.
    [INFO FLW-0991] eco2 changed 123 cells and removed 0; 226 of 275 touched nets lost their wires.

The round's own timer cannot judge this rule: after insert_buffer the
driver keeps its old extracted net (now only the buffer's input) and the
buffer's net has no extraction, so the scratch session read -0.514 ns
after it. Only sign-off on the rerouted result counts. Detailed routing
took four iterations (1,835 violations to 0), and antenna repair found 7
nets and needed one more routing.

Sign-off (``--only parasitics,timing``) on the results of the three
trials, all from run runI's ECO database:

=================================  ==========  ==========  ==========  ==========
figure, sign-off, slow unless set  runI        E10         E13         E14
=================================  ==========  ==========  ==========  ==========
setup WNS, func                    -0.579 ns   -0.278 ns   -0.286 ns   -0.149 ns
failing setup endpoints, func      27          5           11          3
hold WNS (fast)                    +0.046 ns   +0.053 ns   +0.041 ns   +0.041 ns
slew misses at slow                79          34          28          21
worst slew at slow                 2.458 ns    2.460 ns    1.272 ns    1.26 ns
slew misses at typical             10          10          0           0
slew misses at fast                8           8           0           0
capacitance misses at slow         0           0           0           1
cells changed by the last round    763         87          116         123
=================================  ==========  ==========  ==========  ==========

E14's capacitance miss is lane 0's reorder buffer B_DOUT[3], 69.89 fF
against the macro's 64 fF: the round buffered that output (48.6 fF before),
but the buffer stands 193 um from the pin (at y 676.6 um, the pin at
483.97 um), where legalization put it. The other two SRAM output buffers of
the round stand 68 um below their pins, the nearest rows outside the
macros' placement halo, so "beside the pin" is never closer than that.

The remaining slew misses at slow are small (at most 1.27 ns against 1.2 ns)
and lie on nets that the round's own repair_design made or changed
(load_slew11298, wire11304, fanout11299) or on the merger's inputs; they
have the extraction of the round before and not their own.

E14 is the flow's second round since the commit that adds these rules
(flow/eco.tcl, flow/eco_rules.tcl).

Trial E15: main's base stage as committed
-----------------------------------------

``make <results>/eco/6_final.gds THREADS=4 NUM_CORES=4`` in a clone of
8a6b149 (the flow of main since 0c78944), with the base variant's routed
database, SDC and synthesized netlist copied from release run runJ: round 1
(variant eco1) from sign-off's extraction of the routed database, without
antenna repair, then round 2 (variant eco) from sign-off's extraction of
round 1's result, with the three last-round rules, then the flow's report
and GDS. Four threads on a machine shared with runJ's sign-offs: round 1
took 29 minutes and changed 763 cells (as runI's stage did), round 2 from
04:43 to 05:28 and changed 118 (2 SRAM outputs, 22 SRAM inputs, 8 detoured
nets and 3 one-drive gates buffered); its antenna loop found 30 nets, then
5, then none, and the report and GDS ended at 05:35. Sign-off
(``--only parasitics,timing,antenna``, HOME set):

=================================  ==================  ==================
figure, sign-off, slow unless set  runJ (one round)    E15 (main's flow)
=================================  ==================  ==================
setup WNS, func                    -0.579 ns           -0.150 ns
failing setup endpoints, func      27                  3 (TNS -0.318 ns)
hold WNS (fast)                    +0.046 ns           +0.036 ns
slew misses at slow                79                  16, worst 1.28 ns
slew misses at typical, fast       10, 8               0, 0
capacitance misses at slow         0                   1 (lane 0 reorder
                                                       B_DOUT[3], 69.89 fF)
antenna                            pass                pass
clock skew (sign-off's figure)     0.494 ns            0.496 ns
=================================  ==================  ==================

The three failing endpoints start at lane 1 coder 13's fill_q[2] and end at
words_reserved. E15 had no DRC, LVS, equivalence or whole sign-off, and the
revision was not built from it.

Trial E16: every rule in every round, setup with scan_en held
-------------------------------------------------------------

Branch eco-e16 (52e44b1, merged into main as 5ff3111), on the same routed
database as E15 (runJ's), with ``make <results>/eco/6_final.gds THREADS=4
NUM_CORES=4``. Against E15's flow it changes:

- the three rules (SRAM inputs, detoured drivers, one-drive gates on
  failing paths) run in both rounds, so round 2 extracts round 1's buffers;
- SRAM inputs are buffered over 0.6 of their slow limit (E15: 0.75), since
  at 0.75 lane 1's bank A_DIN[36] went from under 0.45 ns to 0.609 ns in
  the last round; SRAM outputs over 0.75 of 64 fF in round 1 and over 0.9
  in the last round, since the last round's buffer on lane 0's reorder
  B_DOUT[3] stood 193 um from its pin and read 69.89 fF;
- setup repair runs with ``set_case_analysis 0`` on scan_en, as sign-off's
  func mode holds it, and the case is unset again for hold repair;
- the base stage allows pin swaps, and the cell record holds each pin's net
  (``eco_cell_state`` in flow/eco_rules.tcl), so a swapped cell's nets are
  routed again; the revision keeps ``-skip_pin_swap``;
- the last round's repair_design leaves out sg13g2_buf_1 and sg13g2_buf_2,
  since in E15 it put an sg13g2_buf_1 on 180 fF of new route (wire11299,
  1.28 ns at slow).

The pin-swap and scan_en changes come from a probe on E15's result timed
on sign-off's extraction with scan_en held: repair_timing with sizing and
pin swaps alone took setup from -0.150 to +0.052 ns (16 cells resized, 25
pin swaps), not routed.

Figures, from the stage logs of the trial (the machine that held them was
shut down before they were copied here):

- Round 1 changed 1,347 cells and routed 4,812 nets again, in about 35
  minutes. A probe with sign-off's reading (slow libraries, sign-off's
  extraction of round 1's result) read setup -0.427 ns in func and 64 slew
  misses at slow.
- Round 2 changed 203 cells (69 resized, 73 pin swaps, no failing-path
  buffer). Its own view after repair read setup +0.007 ns with scan_en
  held and 2 slew misses; its antenna loop found 30 nets, then 5, then
  none, and GDS was written.
- Its sign-off (``--only parasitics,timing,antenna,electrical,slack``) was
  running when the machine was shut down, and gave no verdict.

E16's flow is main's since 5ff3111; the first whole run of it is the run
named for it in runs/runs.rst.

Run runL: E16's flow in a whole run
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of
77aacbf (E16's flow on main). Its rounds repeated E16's to the cell (round 1
changed 1,347 cells and routed 4,812 nets again, round 2 changed 203).
Sign-off of the base revision, slow unless set:

=================================  ==================  ==================
figure                             E15 (on runJ)       runL
=================================  ==================  ==================
setup WNS, func                    -0.150 ns           -0.350 ns
failing setup endpoints, func      3                   34 (TNS -4.00 ns)
hold WNS (fast)                    +0.036 ns           +0.052 ns
slew misses at slow, typ, fast     16, 0, 0            0, 0, 0
capacitance misses                 1                   0
=================================  ==================  ==================

Round 2's own view read +0.007 ns with scan_en held and found no failing
path for the one-drive-gate rule; sign-off's worst path after routing runs
through lane 1 coder 10's sg13g2_nor3_2 ``_759_`` on 79.7 fF (0.70 ns,
0.80 ns slew) to a repair buffer (runs/runL-timing.txt). The revision, built
in the run and signed off after it (README, Status): setup -0.025 ns on 4
endpoints, 18 pins over 0.8 ns at slow, none at typical and fast, hold
+0.033 ns.

Trial E17: a third base round
-----------------------------

flow/eco.tcl of 77aacbf with ``ECO_ROUND=3`` on runL's base ECO database,
timed on runL's sign-off extraction of it, six threads, then the flow's
report and GDS, and ``--only parasitics,timing,antenna,electrical,slack``.
The round started from no slew or capacitance miss in its view, changed 98
cells and routed 235 nets again; its view after setup repair read +0.026 ns
with scan_en held. Sign-off: setup -0.250 ns (23 endpoints, TNS -1.42 ns,
the same worst path), and 20 slew misses at slow in each mode (worst
1.785 ns at ``gen_lane[2].u_lane/fanout7454/A``, on a net with the antenna
diode ANTENNA_377), against none after round 2. A third round gains 0.1 ns
of setup and loses the closed electrical check, so it was not put in the
flow.

Trial E18 (branch eco-e18) ran both base rounds from runL's routed
database with the one-drive-gate rule also run before setup repair, on
paths within 0.3 ns of failing (round 1 buffered 80 drivers that way and
changed 1,533 cells). The machine was replaced before it ended; its branch
and results were lost with it, and it has no result. Its rule is part of
trial E19.

Run runM: main's flow again, both sign-offs inside the run
----------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of
b076100 (runL's flow and RTL; signoff/pending mended), on a new machine,
build/ a link to an empty cache folder and HOME an empty folder, started
17:50 UTC on 2026-12-22, ended 20:00. Every stage repeated runL's: round 1
changed 1,347 cells, round 2 203, the revision's round 1 2,633; sign-off's
figures equal runL's to the last digit, and runs/signoff.csv written by
its ``--record`` equals runL's byte for byte.

- Base: ``SIGNOFF OPEN``, 27 passed, open slack alone: func setup
  -0.34977 ns at slow, 34 of 16,352 endpoints, TNS -3.997 ns, lane 1
  coder 10's fill_q[4] to words_reserved[8].
- Revision, signed off inside the run this time: ``SIGNOFF OPEN``, 27
  passed, open slack (-0.024549 ns, 4 endpoints, TNS -0.069 ns,
  coder_select[52] to queue_ready) and electrical (18 pins over 0.8 ns at
  slow in each mode, worst eco2_slew212057/A at 1.265 ns).
- Own checks: every base check passes; of the revision's, the touched
  list equals the committed one and the instance and hold-buffer targets
  pass, setup fails (-0.025 ns). ``make signoff`` therefore exits 1.

Trial E19: placement estimates under sign-off's SPEF
-----------------------------------------------------

Cause looked for: in runL and runM, round 2's own view read +0.007 ns
after setup repair and sign-off -0.350 ns. The rounds read sign-off's SPEF
and nothing else, so the resizer had no source of estimates (its log
prints EST-0027, "no estimated parasitics"). A scratch probe on runM's
routed database and sign-off's extraction of it put a buffer on the output
net of lane 1 coder 10's ``_759_`` (50.2 fF of wire) at a point 1000,
700 um away:

=======================================  ==================  ==================
net after insert_buffer                  SPEF only           estimates first,
                                                             then SPEF
=======================================  ==================  ==================
driver to the new buffer                 0 fF of wire        14.0 fF
the new buffer to the old loads          54.7 fF             39.9 fF
worst slack before the edit              -1.990 ns           -1.990 ns
=======================================  ==================  ==================

So read_spef replaces the estimates on every net it holds (the same
-1.990 ns either way), and with estimates as the source the nets that an
edit makes are estimated instead of read as bare pins. Trial E19 (branch
eco-e19, commits 7a544af, beb6c41) put ``estimate_parasitics -placement``
ahead of read_spef in flow/eco.tcl and eco/revision.tcl, and also E18's
rule (buffers at one-drive gates on paths within 0.3 ns, before setup
repair). Its first attempt stopped at the first port buffer with
EST-0104 ("inconsistent parasitics state"): remove_fillers ran after the
estimates and left nets marked for estimation. With fill removed and
incremental global routing started before the estimates, both rounds ran.
It used runM's base stages (copied; the same content a clean run gives)
and ``make signoff THREADS=8``.

- Round 1: no slew or capacitance miss in its view after repair_design
  and the detour rule (runM's round 1: 54 slew and 5 capacitance), 78
  drivers buffered by the 0.3 ns rule, setup +0.016 ns after repair with
  scan_en held (runM: -0.597 ns); 1,389 cells changed.
- Round 2: 44 drivers buffered by the rule, setup 0.000 ns after repair;
  350 cells changed.

Sign-off, slow unless set (the revision's sign-off was stopped after its
timing and electrical checks, to free the machine for E19b):

=================================  ==================  ==================
figure                             runM                E19
=================================  ==================  ==================
base setup WNS, func               -0.350 ns           -0.453 ns
base failing endpoints             34 (TNS -4.00 ns)   35 (TNS -4.56 ns)
base hold WNS (fast)               +0.052 ns           +0.025 ns
base electrical                    pass                pass
revision setup WNS, func           -0.025 ns           -0.190 ns (5)
revision slew misses (0.8 ns)      18                  0
revision capacitance misses        0                   1 (lane 1 reorder
                                                       B_DOUT[21], 64.45 fF)
=================================  ==================  ==================

The estimates closed the revision's transition misses, and setup got
worse. Sign-off's worst base path (coder 14's fill_q[2] to
words_reserved[2]) runs through a chain of eleven rebuffer cells, each
driving only the next (rebuffer11413 down to rebuffer10518, 1.5 ns), and
through three of the 0.3 ns rule's buffers (about 0.7 ns, one of them on a
gate with 24 fF of load). With the estimates as its source, repair_timing's
rebuffering works, where it had failed before (RSZ-0075), and it strung
90 new rebuffer cells in the two rounds, none in runM's. The revision
inherits the chain: its worst path has it too.

Trial E19b: the estimates, with setup repaired by sizing and pin swaps
----------------------------------------------------------------------

Commit ba0bd5b on the same branch keeps the estimates, repairs setup by
sizing and pin swaps only (``-sequence sizeup,swap``), as the rounds in
effect did before (their rebuffering failed, RSZ-0075), and drops the
0.3 ns rule. ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, HOME
empty, in a worktree whose build/ held a copy of run runM's base stages up
to the routed database (the ECO scripts are no input of those stages, so
a clean run gives the same content; the GDS merge step ran again), from
about 20:50 to 22:03 UTC.

- Base round 1: no slew or capacitance miss in its view after the detour
  rule, 2 drivers buffered by the failing-path rule, setup +0.053 ns after
  repair with scan_en held; 1,228 cells changed. Round 2: +0.002 ns after
  repair; 225 cells changed.
- Revision: round 1 changed 2,370 cells, round 2 224.

Sign-off, slow unless set:

=================================  ==================  ==================
figure                             runM                E19b
=================================  ==================  ==================
base verdict                       OPEN (slack)        OPEN (slack)
base setup WNS, func               -0.350 ns           -0.222 ns
base failing endpoints             34 (TNS -4.00 ns)   39 (TNS -3.93 ns)
base hold WNS (fast, typ, slow)    +0.052, +0.076,     +0.025, +0.065,
                                   +0.097 ns           +0.082 ns
base electrical                    pass (19 of 19)     pass (19 of 19)
revision verdict                   OPEN (slack,        OPEN (slack,
                                   electrical)         electrical)
revision setup WNS, func           -0.025 ns (4)       -0.007 ns (1)
revision hold WNS (fast, 60 ps)    +0.033 ns           +0.00016 ns
revision slew misses (0.8 ns)      18 (1.265 ns)       2 (1.124 ns)
revision instances added or moved  1.27%               1.13%
=================================  ==================  ==================

Every other check of both sign-offs passed (27 each), lvs and the main
rule decks included, and every base own check passed inside the run. The
revision's own checks: instances and hold buffers pass, setup fails
(-0.007 ns); the touched-instance list differed from the committed one
(runL's), and is now E19b's. Worst paths: runs/E19b-timing.txt; every
mode and corner: runs/E19b-base-timing.txt, runs/E19b-revision-timing.txt.

The base's worst path now runs through lane 2 coder 8's
sg13g2_nand4_1 ``_767_`` on 52.5 fF (0.83 ns, 0.97 ns slew), the kit's
only nand4; round 2's view read it passing, so the failing-path rule did
not take it. The revision's one failing endpoint runs through an
sg13g2_nand2_1 on 62.8 fF, which a larger nand2 would drive; the
revision's view read it passing too. The revision's hold margin at fast
shrank to 0.16 ps. E19b's ECO scripts are main's since be0b7fa (with a
comment changed since in flow/eco_rules.tcl).

Probes on E19b: where the rounds' view and sign-off part
---------------------------------------------------------

Probes (OpenROAD sessions of their own in E19b's build, no routing, not
committed) on E19b's base databases, slow corner, scan_en and test_mode held
at 0 as sign-off's functional mode holds them:

- E19b's final database on sign-off's SPEF: -0.222 ns, the worst path
  from lane 2 coder 8's fill_q[4] to words_reserved[7] (as sign-off).
- Round 2's database after legalization (6_0_eco2_grt.odb), read afresh
  the way the round reads its input (placement estimates, then round 1's
  sign-off SPEF): the same path -0.111 ns, where the round's own view had
  read every endpoint at +0.002 ns or better.
- Round 2 repeated in one session, the parasitics read again at its end:
  the path read +0.056 ns in the round's view and -0.111 ns after the
  reading; the design's worst slack went from +0.050 to -0.481 ns (test_mode
  free). The capture register's clock arrival moved by 0.052 ns with the
  reading, on a clock net the round never changed: repair_timing estimates
  again each net on a cell that it resizes, the clock net of a resized
  register included, and the placement estimate then stands in for
  sign-off's extraction of a routed net.
- The same, sizing alone (``-sequence sizeup``) in passes with the
  parasitics read again after each: -0.177, -0.066, +0.004 and +0.004 ns
  (256, 47 and 10 cells resized, then none).
- Clock arrivals of E19b's 39 failing endpoints: each was captured 0.13 to
  0.36 ns earlier than its path was launched (the launching registers sit
  behind a coder's clock gate and its two leaf levels); words_reserved,
  force_target and fix_offset launched paths with 1.1 to 3.7 ns to spare,
  room, over_budget, span_floor and span_floor_high with 0.06 to 0.49 ns.
  Hold slack at fast into them: 0.28 to 0.77 ns.
- A clock buffer ahead of one register's clock pin, on estimated wire:
  sg13g2_buf_1 +0.100 ns, sg13g2_buf_2 +0.105 ns, sg13g2_buf_4 +0.127 ns,
  sg13g2_dlygate4sd1_1 +0.212 ns at slow, clock-pin slew 34 to 45 ps.

Trial E20: useful skew in both rounds (not taken)
-------------------------------------------------

Commit 861c18e (branch eco-e20): flow/useful_skew.tcl gives every register
endpoint under 0.2 ns one sg13g2_buf_2 ahead of its clock pin per pass
(four passes) where the register can lend the time (its launched paths keep
0.2 ns after the step, hold at fast keeps 0.05 ns after 0.7 of the step, its
clock stays no later than the design's latest register clock), in both base
rounds before sizing; and the revision's setup guard sizes to a 0.05 ns
margin. make signoff, eight threads, on a copy of E19b's base stages, next
to run runN.

- Round 1 added 614 clock buffers (its view still read the resizer's
  estimates; it started from -1.990 ns), changed 2,075 cells; round 2
  added 319 more and changed 781.
- Base sign-off (timing read while it ran; the run was stopped after it):
  -0.290 ns, lane 1's span_floor_high[4]; the worst endpoints were now the
  registers that could not lend the time (span_floor, room, over_budget).
  Worse than E19b; not taken.

Trial E21: sizing in passes, parasitics read again
--------------------------------------------------

Commit f7bb17a (branch eco-e21): in each base round, setup is repaired by
sizing alone in up to four passes, with placement estimates and sign-off's
SPEF read again after each pass and after hold repair; the revision reads
them again after each of two repair_design passes and each pass of its
setup guard, which now sizes to a 0.05 ns margin. make signoff, eight
threads, extra decks off in the trial's copy of the configurations, on a
copy of E19b's base stages.

- Round 1: -0.760, -0.531, -0.535 ns after its passes (339, 141, 36 cells
  resized), +0.036 ns after the failing-path rule (11 drivers buffered);
  1,314 cells changed, 4,737 nets routed again.
- Round 2 started at -0.705 ns (sign-off's extraction of round 1's result)
  and read -0.063, +0.014, +0.034, +0.034 ns; 101 cells changed, 1,536 nets
  routed again.
- Base sign-off: -0.114 ns (two failing paths in the report), lane 1's
  coder 14 fill_q[4] to words_reserved[8]. Round 2's database read afresh
  gave +0.034 ns worst and +0.041 ns on that path, so the round's view and
  a fresh reading now agree; the 0.155 ns to sign-off are small increases
  on many stages (0.01 to 0.05 ns each) of nets the round routed again.
- The re-reading prints STA-1651 and STA-1655 warnings (about 1,000 a
  round): a net split by a buffer keeps the name of its extraction, whose
  pins on the far side of the buffer no longer belong to it; the driver's
  part then carries the old route's wire, which errs towards slow.
- The run was stopped during the revision's sign-off.

Trial E22: useful skew in the last round, changed pins rerouted alone
--------------------------------------------------------------------

Commit eaddc0a (branch eco-e22) adds to E21: useful skew
(flow/useful_skew.tcl) in the last base round only, after sizing, for what
sizing leaves under 0.2 ns, the gap E21 measured; then one more sizing
pass. And flow/eco_route.tcl no longer reroutes every net of a cell whose
master, place and orientation are unchanged: such a cell gives up only the
nets its changed pins left and joined. Round 2 alone was run by hand on
E21's round-1 result and parasitics (flow variant e22 in E21's build), then
``signoff run --only parasitics,timing -D variant=e22``.

- Round 2: passes as E21's (+0.034 ns); useful skew: 78 then 17 clock
  buffers (86, 24, 7 endpoints under 0.2 ns; 8, 7, 7 registers could not
  lend the time); +0.106 ns after it; 276 cells changed (104 in their
  connections alone), 213 of 335 touched nets routed again (E21: 1,536).
- Sign-off, parasitics and timing: every timing item passes; setup +0.051
  ns at slow (lane 1's coder 14 fill_q[4] to words_reserved[6]), hold
  +0.026 ns (fast), +0.079 ns (slow). The slack check failed only on the
  pending row cowbird_enc:slack, under which nothing failed.
- Not run on E22: DRC, LVS, the rest of sign-off, the own checks (clock
  insertion and skew with the new buffers among them) and the revision.
  E21's round 1 did not yet reroute changed pins alone; a whole run of the
  merged flow (742d54e) runs round 1 that way too.

Run runN2: the merged flow in a whole make signoff
-------------------------------------------------

Run runN was ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, HOME empty,
in a clean clone of 938b91f; it built every stage to the routed base
database and ran into its sign-offs with E19b's ECO scripts, and was
stopped there for the trials above. Run runN2 is the same clone moved to
065a88e (E21 and E22 merged, the base's slack row removed from
signoff/pending) and the same command, from about 02:40 to 05:15 UTC; make
ran everything from the ECO stage on. Base round 1 repeated E21's round 1
in its repair (1,314 cells changed) and routed 1,763 nets again (E21:
4,737), since cells changed in their connections alone now give up only
those nets. Round 2: sizing passes to +0.036 ns, 99 useful-skew buffers
(78, 20, 1), +0.097 ns in its view; 295 cells changed (114 in their
connections alone), 216 nets routed again.

- Base sign-off: ``SIGNOFF PASS``, 28 checks, DRC with the extra decks
  (72 minutes). Setup +0.096 ns at slow (lane 1's force_valid to
  coder_select[29]), hold +0.032 ns at fast.
- Base own checks: the hold-buffer check's naming item failed: the
  round-2 repair had turned the fanout buffer fanout9302 into an
  sg13g2_dlygate4sd2_1 (1 of 599 delay cells not named hold<N>); hold
  area 0.84% passes. Clock insertion 2.598 ns, skew 0.504 ns over both
  clocks (E19b: 2.543 and 0.449 ns).
- Revision: setup +0.071 ns, hold +0.011 ns at fast with 60 ps; 22 slew
  pins at slow (11 nets, worst 1.340 ns), each a driver's net into a
  round-2 detour buffer (eco2_slew*) that legalization left far from its
  driver (eco2_slew612262 178 um from _07006_). The slack check failed
  only on the pending row cowbird_enc_eco:slack, under which nothing
  failed.

Worst paths of every mode and corner: runs/runN2-base-timing.txt,
runs/runN2-revision-timing.txt.

Trial E23: delay cells out of the repairs ahead of hold repair
--------------------------------------------------------------

Commit 18d4135 sets every sg13g2_dlygate cell dont_use in both ECO stages
from their first repair until hold repair (and again for the revision's
setup guard). ``make eco THREADS=8`` in a worktree whose build/ held E21's
copy of the base stages, then ``signoff run --only parasitics,timing -D
variant=eco`` and scripts/hold_buffers.tcl on its result: round 1 and round
2 changed the same numbers of cells as runN2's; setup +0.096 ns, hold
+0.032 ns (as runN2); naming passes (0 of 598 delay cells unnamed), hold
area 0.84%. The revision was not run on it.

Trial E24: rule buffers in openings beside their drivers
--------------------------------------------------------

Cause of runN2's revision misses, read on its databases (OpenROAD sessions
of their own, no routing): the revision's round-2 detour buffers stood 105
to 190 um from their drivers, and the base's and round 1's up to 249 um. The interleavers' rows hold about 92% cells: within 10, 20, 40 and
80 um of lane 0's gate _06414_, 7.2, 7.6, 7.9 and 9.2% of the row length is
free, in gaps of at most 1.44 um within 20 um and 3.36 um within 80 um, so
no gap nearby takes an sg13g2_buf_8 (6.24 um). With every other cell
locked the legalizer has to go that far. A probe put an sg13g2_buf_8 at
four such drivers and legalized it: 161 to 191 um with every cell locked,
one of four brought close with the unchanged cells within 8 um unlocked,
two with 15 um; an sg13g2_buf_4 went 152 to 191 um.

Branch eco-e24 (5cf5fb3, 4bab30b; merged as bd02a63): flow/eco_rules.tcl,
OPENINGS. The detour rule and the failing-path rule put their buffer into
an opening that the procedure makes in one of the seven rows around the
driver, within 40 um: between cells that stay (anything on a clock net,
blocks, cells off their row's site grid), it shifts the other cells of a
stretch sideways by the least that makes room. The strongest of
sg13g2_buf_4 and sg13g2_buf_2 that finds an opening is used (the detour
rule used an sg13g2_buf_8 before). flow/eco_route.tcl locks these buffers
for the legalizer, and gives one that repair has resized since a new
opening or its old master back. The detour rule now makes a buffer driver
stronger only into an opening, and only after all its insertions: the
first run stopped in round 2 with EST-0104, since a master swapped through
the database leaves the estimator a pending change that the next
insert_buffer refuses; the caller reads the parasitics again after a swap.

The revision's two rounds were run by hand on runN2's base database and
its sign-off parasitics (flow variants revision1 and revision in the
trial's build, NUM_CORES=6), then ``signoff run
signoff/cowbird_enc_eco.toml --only parasitics,timing,electrical`` and
scripts/eco_targets.tcl:

- Round 1: 238 detour buffers, all in openings (225 sg13g2_buf_4, 13
  sg13g2_buf_2), 0.0 to 37.4 um from their drivers' centres (median 1.2
  um), 470 cells shifted in all, at most 8 for one buffer; 3,114 cells
  changed (runN2: 2,856), 3,981 nets routed again (2,737).
- Round 2: 148 slew misses in its view at the start (runN2: 93), 7 detour
  buffers (sg13g2_buf_4, at most 5.7 um away), one buffer made
  sg13g2_buf_16 and one left as it was (no opening for a larger size), 2
  misses left in its view; 179 cells changed, 323 nets routed again.
- Sign-off: electrical 20 of 20 items pass at 0.8 ns; its only failure was
  the pending row cowbird_enc_eco:electrical, under which nothing failed
  (removed in 2814b0e). Setup +0.114 ns at slow (runN2: +0.071), hold
  +0.011 ns at fast with 60 ps (as runN2).
- Own targets: 851 added and 676 moved, 2.11% of the base's 72,515
  instances (runN2: 1.48%); 923 resized; hold buffers 0.85% of cell area;
  setup +0.114 ns (func) and +2.411 ns (shift). All pass.
- Not run on E24: the base ECO stage with the new rules (it shares them),
  DRC, LVS, equivalence and the rest of both sign-offs; they run in the
  next whole run.

Trial E25 and run runQ: 2814b0e in a whole make signoff
-------------------------------------------------------

Run runQ was ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, HOME
empty, in a clean clone of 2814b0e (E24's openings merged, signoff/pending
empty). Its base stages, from synthesis to the routed database, equalled
runN's and runP's byte for byte, so the flow repeats at eight threads.
Trial E25 ran ``make eco`` and ``make eco-revision`` at 2814b0e in a copy of
runN's build (the same base stages): its base ECO database and both
revision databases equalled runQ's byte for byte, so E25's previews are
runQ's design. E25's ``make eco-touched`` wrote the list that b2de894
committed (2,184 instances: 815 added, 906 resized, 463 moved, against the
base's 72,481 instances); runQ's clone was moved to b2de894, which changes
only that list, before its own checks.

- Base, E25 (``signoff run --only parasitics,timing,electrical,clocks``):
  all four pass; setup +0.072 ns at slow (lane 2's coder 13 fill_q[2] to
  words_reserved[11]), hold +0.033 ns at fast. Own clock check passes
  (core_clk 2.094 to 2.589 ns, cfg_clk 2.359 ns, skew over both clocks
  0.496 ns); hold buffers 585, 0.83% of cell area, no delay cell unnamed.
- Base, runQ: every check that had ended when the machine was shut down
  (about 2 h 20 min in, with the extra DRC decks still running) passed.
- Revision, runQ: electrical failed, 17 of 19 items passing: 4 pins over
  0.8 ns at slow, all on lane 0's interleaver, into two buffers that the
  last round's repair_design had inserted and the legalizer had moved 164
  and 182 um: _07001_/Y into wire12208/A 0.950 ns, and _07157_/Y into
  wire12207/A 0.848 ns. The round's own view, before legalization, had
  read neither. The other revision checks that had ended had passed.
- The machine was shut down before runQ ended: its reports and its
  signoff.csv were lost, and the figures above were read from its log and
  from reports while it ran. Its DRC, LVS and the own checks of both
  revisions did not end.

Trial E26: far moves put back into openings
-------------------------------------------

Branch eco-e26 (c555336, 2b05098, 07fe0c5; merged as d561173). In the
revision's last round only, flow/eco_route.tcl records where repair put
each cell before the legalizer, and puts a new or resized cell that it
moved over 20 um into an opening (flow/eco_rules.tcl, OPENINGS) within
40 um of that place, else within 80 um; a buffer may take a smaller
buffer's opening, down to sg13g2_buf_2. The base stage and the revision's
first round are unchanged, so the base database stays runQ's.

Each trial ran round 2 by hand on E25's round-1 database and its sign-off
parasitics, then ``signoff run signoff/cowbird_enc_eco.toml --only
parasitics,timing,electrical``:

- E26 (own master, the three rows above and below, 40 um): wire12207 went
  into an opening and its pins passed; wire12208 (sg13g2_buf_4) found
  none and kept its miss; a new marginal miss appeared on lane 1, _357_/Y
  at 0.808 ns. Not taken.
- E26b (smaller buffers down to sg13g2_buf_2, 80 um): stopped before its
  result, since its search still covered only three rows either way.
- E26c (the rows within the opening's distance: 10 rows either way at
  40 um, 20 at 80 um): a probe on E25's database had found sg13g2_buf_2
  openings near where repair put wire12208. The trial was running when
  the machine was shut down; its result was lost.

E26c's rules are in the whole run that follows; no trial has read their
result yet.

Run runX: far moves in a whole make signoff
-------------------------------------------

Run runX was ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, HOME
empty, in a clean clone of d561173 (E26c's far moves merged), from 08:58
to 12:22 on 2026-12-23. It ran every stage, both sign-offs and all own
checks without a stop.

- Base: ``SIGNOFF PASS``, 28 checks, the extra DRC decks included (3,687
  s). Setup +0.072 ns at slow (lane 2's coder 13 fill_q[2] to
  words_reserved[11]), hold +0.033 ns at fast, no electrical miss. These
  are E25's figures: the base databases repeat at eight threads. Every own
  check of the base passed (clock tree 2.589 ns core_clk, 2.359 ns cfg_clk,
  skew over both clocks 0.496 ns; 585 hold buffers, 0.83%, none unnamed;
  floorplan, feed points, scan shift, four-state reset, written SDC,
  mutant proofs, cell count).
- Revision: ``SIGNOFF FAIL``, 28 passed, electrical failed (17 of 19): 4
  pins over 0.8 ns at slow in each mode, all on one net, lane 1's
  words_drained[2] (driver _357_, an sg13g2_nor2_2, with loads wire3812,
  _05708_ and _05713_ over about 440 um), worst wire3812/A at 0.837 ns.
  Setup +0.103 ns (func, lane 2's coder 8 fill_q[2] to over_budget) and
  +2.487 ns (shift), hold +0.010 ns at fast with 60 ps. Own targets pass
  (819 added and 750 moved, 2.16% of the base's instances; 594 hold
  buffers, 0.83%); the touched-instance check failed, since the committed
  list was E25's.
- Far moves in round 2: 26 cells moved over 20 um by the legalizer, 25 of
  them put into openings, among them wire12207 (164 um to 38 um) and
  wire12208 (182 um to 38 um, as an sg13g2_buf_2); runQ's two failing nets
  passed. One delay cell, hold12233, found no opening and stayed 181 um
  away; its net did not fail.

Cause, read on runX's databases (OpenROAD sessions of their own): to open
room for the far moves, 1 to 7 cells were shifted each, and every net on
a shifted cell is routed again. _05713_ moved 3.3 um. Under round 2's view
(sign-off's extraction of round 1) the net read 0.618 ns at wire3812/A;
routed again it read 0.837 ns, and the last round has no later extraction.

Trial E27: no shift of a cell on a net near the limit
-----------------------------------------------------

Branch eco-e27 (0d7dcb3, not merged): in the revision's last round, an
opening may not shift a cell on a net whose slew at any pin exceeds 0.55
ns at slow in the round's view. Round 2 was run by ``make`` on copies of
runX's base and round-1 databases, then ``signoff run
signoff/cowbird_enc_eco.toml --only parasitics,timing,electrical``:

- wire12208 now found no opening (the only nearby one needed wire4476
  shifted, an sg13g2_buf_8 whose input net read 0.686 ns) and stayed 182
  um away: 0.917 ns. With other openings chosen, 13 pins failed in all
  (worst 0.917 ns; also _09293_ 0.860 ns and the fanout6503 net 0.822 ns).
  Setup +0.103 ns, hold +0.010 ns.
- A slew bound does not separate the two cases: the net that rose stood at
  0.618 ns and the one whose shift did no harm at 0.686 ns. Not taken.

Trial E28: a third revision round
---------------------------------

Round 3 of eco/revision.tcl as main has it (3ea8ecd; far moves as in round 2),
run by hand in a flow variant of its own on runX's revision database and
the parasitics that runX's revision sign-off extracted from it, then
``signoff run signoff/cowbird_enc_eco.toml --only
parasitics,timing,electrical``. The flow's make has no third round; the
trial shows what one would give on runX's result.

- Round 3's view read 4 slew misses at the start (runX's net) and -0.294
  ns of setup with scan enable free. It buffered 3 SRAM inputs, split
  words_drained[2] after _357_ (eco3_slew112241), and changed 78 cells,
  27 in their connections alone; 10 cells that the legalizer moved over
  20 um all went into openings; 119 nets were routed again.
- Sign-off: words_drained[2] passed, but 2 pins read 0.804 ns at slow on
  u_ingest's net _0776_ (an sg13g2_o21ai_1 into an sg13g2_inv_1 121 um
  away), whose two cells stand where they stood in runX. Setup +0.103 ns,
  hold +0.010 ns at fast with 60 ps.
- One round more halved the misses but left a new one: the net's routing
  or its neighbours changed in the round, which no extraction follows. A
  fourth round followed (E29).

The revision's transition target has now been missed by E24's openings
(passed in E24 on runN2's base, failed on runQ's), E26's far moves (runX),
E27's bound on shifts and E28's third round. The best figure of a whole
run is runX's, 4 pins at 0.837 ns on one net; the best of a trial is E28's,
2 pins at 0.804 ns. What limits it: the last round's edits route nets
again, by insertion, by a shift that opens room, or beside them, and each
time some net that read well under the limit in the round's view reads
over it on sign-off's extraction of the result (0.618 to 0.837 ns), with
no extraction after the last round to see it.

Trial E29: a fourth round, and make with four rounds
----------------------------------------------------

Round 4, the same way, on E28's result and the parasitics that E28's
sign-off extracted from it. Its view read the 2 misses at the start; it
changed 5 cells, and no cell was moved over 20 um by the legalizer.
``signoff run signoff/cowbird_enc_eco.toml --only
parasitics,timing,electrical``: electrical passes, 19 of 19 items, setup
+0.103 ns at slow, hold +0.010 ns at fast with 60 ps. Own targets
(scripts/eco_targets.tcl): 832 added and 788 moved, 2.24% of the base's
72,481 instances, 910 resized; 597 hold buffers, 0.83%; setup +0.103 ns
(func) and +2.487 ns (shift). All pass.

eco/eco.mk now builds the revision in four rounds (variants revision1,
revision2, revision3 and revision), each on sign-off's extraction of the
round before, and eco/touched_instances.tsv is the list that
scripts/eco_changes.py wrote from runX's base and E29's revision. No whole
run has used the four rounds: E28 and E29 ran rounds 3 and 4 by hand on
runX's databases, where round 2's database had been through the report
step (make's chain copies 6_1_fill.odb instead), and their parasitics came
from the revision's sign-off configuration rather than the base one. A
whole ``signoff run signoff/cowbird_enc_eco.toml`` on E29's database was
started after them; its verdict is not recorded here.

Trial E12: the revision in two rounds
-------------------------------------

eco/revision.tcl with a round number, run twice on E10's base result
(variant eco2), each round on sign-off's extraction of the database it
starts from; round 1 with the antenna repair loop of the time, round 2
without the last-round rules (they came later). Round 1 read 4,042 slew
violations of the 0.8 ns limit before repair and changed 1,334 cells;
round 2 read 250 on the extraction of round 1's result, inserted 28 buffers,
resized 103 cells and changed 133. Sign-off of the revision
(``signoff/cowbird_enc_eco.toml --only parasitics,timing``):

=================================  ==================  ==================
figure, sign-off, slow unless set  runI's revision     E12 (two rounds)
=================================  ==================  ==================
setup WNS, func                    -0.701 ns           -0.275 ns
failing setup endpoints, func      28                  13
hold WNS (fast, 60 ps)             +0.009 ns           +0.033 ns
slew misses at slow (0.8 ns)       316, worst 2.241    79, worst 1.49 ns
slew misses at typical             42                  14
slew misses at fast                8 (SRAM A_DIN)      8 (SRAM A_DIN)
capacitance misses at slow         2 (wire11725 355.5  1 (lane 0 reorder
                                   fF)                 B_DOUT[3], 67.78 fF)
=================================  ==================  ==================

Its base (E10) had no SRAM-input rule, so the eight A_DIN misses at fast are
the base's. The revision's second round now also applies the three rules of
the base's last round; that version has not been run.

Time
----

A round's repair takes one to two minutes; its detailed routing 16 minutes
on four threads of a loaded machine, plus 13 minutes for each antenna
repair. A first round now leaves antenna repair to the second (the second
round's check covers the whole design), and writes no report or GDS. A
whole ``make signoff`` with two rounds in each revision was estimated at
about 5 h 45 min from a clean clone on eight threads (runJ took 2 h 42 min
to the end of its one-round ECO stage); it has not been run.

Not checked
-----------

- No trial of this page had DRC, LVS, equivalence or a whole sign-off; only
  parasitics and timing (which holds electrical and slack) were run.
- The two-round flow as committed has not run as a whole: E15 ran the
  base's two rounds as committed, with parasitics, timing and antenna
  checked only; the revision's two rounds with the rules have not run (E12
  ran them without the rules, on E10's base).
- Clock skew, sign-off's figure over both clocks: 0.494 ns (runI), 0.492 ns
  (E10), 0.493 ns (E13), 0.497 ns (E14); the own clock check was not run on
  the trials.
