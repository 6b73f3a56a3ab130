Release 1.0: make signoff from a clean clone (runs runD, runH, runI and runJ)
===============================================================================

Release 1.0 is commit 1f068f2 and run runJ. The design is not signed off:
each revision's open items are in signoff/pending, and the README gives
them with their best figures.

Run runJ
--------

Run ``runJ`` is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh
clone of commit 1f068f2, with build/ a link to an empty cache folder,
started at 00:39 UTC with HOME unset in its environment. 1f068f2 has the RTL
and flow of 5a5eeca (run runI); it differs in records and in leaving the
kit's extra rule decks out of both sign-offs (``decks.extra_rules = false``
in both configurations), since the fifth of them had not finished after
2 h 40 min in runs runH and runI.

The flow reached its routed database at 02:21 and the post-route ECO stage
ended at 03:21; the ECO revision was built by 04:10. Detailed routing,
the ECO database and the revision database came out bit for bit as runI's
(the SHA-1 of 5_2_route.odb, eco/6_final.odb and revision/6_final.odb are
equal in both runs), so runI's stage figures below hold for runJ too.

Base revision (from the command's output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  design, size, structure, placement, bench (16 of 16), parasitics,
          antenna, grid, crossings, coverage, equiv (6 of 6), corners,
          macros, gatesim (24 of 24), exceptions, clocks (16 of 16),
          constrained, sdc, power, routing, rtl (6 of 6), mutants (2 of 2),
          ir, drc (3 of 3), goals (2 of 2)
    OPEN  electrical   13 of 19 items passed (79 pins over 1.2 ns at slow,
          worst 2.458 ns; 10 at typical; 8 SRAM A_DIN at fast)
    OPEN  slack        38 of 39 items passed (func setup -0.57934 ns at slow,
          27 of 16352 endpoints, 6.823 ns in all)
    ERROR lvs          6 of 7 items passed: "magic exited with -11:
          Switching to BOX tool."
    N/A   lock, frozen, rebuilt, levels, faults; record (18 figures
          written to runs/signoff.csv)
    SIGNOFF FAIL cowbird_enc (not signed off): 25 passed; failed: lvs;
          open: slack, electrical

drc ran the kit's main decks only; the command notes that the extra rules
were not run (``decks.extra_rules`` is false) and that density was not
checked. The mutants check's two survivors are those that
``make mutant-proofs`` proves change no output.

lvs: magic crashed about a minute after it started, with a null pointer in
libc (the kernel log reads "magicdnull ... segfault at 0 ... in libc.so.6").
runI passed lvs on a GDS with the same content. The run's environment had
HOME unset (it was started with ``env -u HOME``), and magic looks for a
start-up file in the home folder. ``HOME=<an empty folder> signoff run
signoff/cowbird_enc.toml --only lvs -j 2 --out build/signoff/lvs-base`` in
the same clone, on the same files, then passed: ``PASS lvs 12 of 12 items
passed, 1135 s``. So the base revision's lvs passes, but not inside the
release run.

Worst slack of each mode and corner equals runI's table below to the
digit (-0.579, +1.904 and +2.563 ns setup in func at slow, typical and fast;
+0.046 ns hold at fast).


ECO revision (from the command's output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  design, size, structure, crossings, placement, bench (16 of 16),
          parasitics, corners, equiv (6 of 6), grid, antenna, coverage,
          clocks, exceptions, constrained, sdc, macros, frozen (6 of 6),
          gatesim (24 of 24), power, routing, rtl (6 of 6), mutants, ir,
          drc, goals (2 of 2)
    OPEN  electrical   9 of 19 items passed (316 pins over 0.8 ns at slow,
          worst clock_split_25/GATE 2.241 ns; 2 pins over 300 fF at slow,
          wire11725/X 355.5 fF; 42 and 1 at typical; 8 SRAM A_DIN at fast)
    OPEN  slack        38 of 39 items passed (func setup -0.70073 ns at
          slow, 28 endpoints, from coder 15's holds_word)
    ERROR lvs          6 of 7 items passed: magic exited with -11
    N/A   lock, rebuilt, levels, faults; record (figures written)
    SIGNOFF FAIL cowbird_enc_eco (not signed off): 26 passed; failed: lvs;
          open: slack, electrical

lvs run again in the same way (``--only lvs --out
build/signoff/lvs-revision``, HOME set to an empty folder): ``PASS lvs 12
of 12 items passed, 1231 s``.

Own checks
~~~~~~~~~~

``make signoff`` ran every own check after both sign-offs and failed on
two:

::

    PASS removed / added-moved / hold-area   530 added and 102 moved, 0.87%;
         581 hold buffers, 0.82% of standard-cell area
    FAIL setup/func      -0.701 ns at slow (sign-off), limit 0
    PASS setup/shift     2.503 ns at slow (sign-off), limit 0
    ECO TARGETS FAIL (1)
    (check-eco-touched: 1404 instances touched, equal to the committed list)
    CLOCK TREE CHECK PASS   core_clk 2.546 ns, cfg_clk 2.395 ns, skew over
                            both clocks 0.445 ns over 7723 sinks
    HOLD BUFFER CHECK PASS  581 hold buffers, 0.82%
    FAIL utilization   54.02% (cells 949018 um2, macros 788596 um2,
                       core 3216606 um2), target 53.0% +/- 1.0
    PASS aspect, halo, keep-out, orientation, pin-sides, layers,
         scan-chains (8 chains, 7713 of 7713 scan flops)
    FLOORPLAN CHECK FAIL (1)
    feed points equal signoff/cowbird_enc.sources.toml
    PASS: 4825 shifts through 8 chains, every bit out as shifted in
    PASS: 9 control outputs known from cycle 4 of reset through 50 cycles
    PASS  the SDC written between stages (10 files)
    PASS: lost-reset and fill-test change no output from a start of zeros
    PASS: 60,539 cells, as the synthesis report counts them

The same floorplan check on runJ's placed database reads 53.69% and on its
routed database before the ECO stage 53.98% (both pass, run by hand after
the run); the ECO stage's upsizing of synthesized cells takes the final
database 0.02 point over the tolerance.

The run ended at 04:49 UTC, 4 h 10 min after its start, with make's
status 2. runs/signoff.csv is runJ's (both revisions, ``--record``).

Run runI
--------

Run ``runI`` is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh
clone of commit 5a5eeca, with build/ a link to an empty cache folder, started
at 18:22 UTC. 5a5eeca holds the RTL of 5b89ca3, as runH did, and the flow of
4ccce31: runH's flow with the clock-gate copies and the gate-buffer moves of
trial E6b (runs/clock-gates.rst). Its tree stage gave E6b's figures to the
digit (2.421 ns and 0.423 ns over both clocks on the estimate, -0.548 ns
after the tree's repair). Detailed routing took 58 minutes to zero
violations; the flow reached GDS at about 20:13. The post-route ECO stage,
timed on sign-off's extraction of the routed database, started from
-1.990 ns (TNS -203.5 ns, 353 slew and 5 capacitance violations; runH
-1.744 ns) and its own report after repair read -0.545 ns (TNS -5.06 ns, 74
slew, 5 capacitance); it changed 763 cells, buffered 29 SRAM outputs and the
same eight ports as runH (four scan inputs, three scan outputs and
test_mode), and rerouted 1,560 nets. Its
open-net step found no open net: the tree builder cloned no gate, and the
router broke no clock net.

Base revision (from the command's output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  design, size, structure, parasitics, bench (16 of 16), crossings,
          equiv (6 of 6), grid, antenna, placement, corners, coverage,
          macros, gatesim (24 of 24), exceptions, clocks (16 of 16),
          constrained, sdc, power, routing, rtl (6 of 6), mutants (2 of 2),
          ir, lvs (12 of 12)
    OPEN  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 79 pins over; worst gen_lane[0].u_lane/
             u_interleaver/_07153_/C1 2.458 ns (at most 1.2)
        fail slew/func/typ_1p20V_25C: 10 pins over; worst the same pin, 1.455 ns
        fail slew/func/fast_1p32V_m40C: 8 pins over; worst gen_lane[0].u_lane/
             u_bank/u_macro/A_DIN[34] 0.4695 ns (at most 0.38)
        (the same in shift mode)
    OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.57934 ns (at least 0),
             gen_lane[1].u_lane/u_interleaver/gen_coder[15].u_coder/fill_q[1]
             to gen_lane[1].u_lane/u_interleaver/words_reserved[7];
             27 of 16352 endpoints miss, by 6.823 ns in all
    N/A   lock (no lock beside the clone), rebuilt, frozen

Worst slack of each mode and corner, read from sign-off's reports
(build/signoff/cowbird_enc/timing/MODE/CORNER/setup.rpt and hold.rpt):

=====  ===============  ==========  =========
mode   corner           setup (ns)  hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  -0.579      +0.093
func   typ_1p20V_25C    +1.904      +0.072
func   fast_1p32V_m40C  +2.563      +0.047
shift  slow_1p08V_125C  +1.790      +0.093
shift  typ_1p20V_25C    +4.314      +0.072
shift  fast_1p32V_m40C  +5.743      +0.046
=====  ===============  ==========  =========

All 27 failing endpoints are in lane 1's interleaver (sign-off's endpoint
table, sta.tsv): 23 start at the fill registers of coders 15, 12 and 7 and
end at words_reserved (11), span_floor (5), span_floor_high (5), over_budget,
room and span_over; three run from words_ready to itself and one from
coder_select. On the worst path the launching register's clock (coder 15's
gate) arrives at 2.456 ns and the capturing one's (the lane gate's tap) at
2.164 ns plus 0.10 ns of reconvergence credit, so the skew costs about
0.19 ns, against 0.48 ns on runH's worst path; the data take 7.71 ns from
the clock pin, against 7.31 ns in runH.

When this record was written (23:55 UTC, 5 h 33 min after the start), the
base sign-off had not yet reported drc (four of its six extra rule decks
were done), goals, levels, faults and record, so runs/signoff.csv is not
rewritten by runI; the own checks of both revisions run after both
sign-offs and had not started.

Clock tree (own check, scripts/clock_tree.tcl, run by hand on runI's ECO
database while the sign-offs ran): core_clk latest 2.546 ns and 0.445 ns
over both clocks' 7,723 sinks on the flow's extraction, 2.642 ns and
0.494 ns on sign-off's; both pass the 2.7 ns and 0.6 ns limits, and no
line of either extraction names a net or cell that the database lacks.

ECO revision
~~~~~~~~~~~~

``make eco-revision`` built the revision from runI's ECO database, timed on
sign-off's extraction of it: under the revision's constraints the base read
-1.494 ns and 4,190 slew violations on that extraction with the flow's SDC,
the script changed 1,373 cells and rerouted 2,784 nets, and the open-net step
found none open. Its sign-off (signoff/cowbird_enc_eco.toml, started about
22:10) had reported, by 23:55 UTC:

::

    PASS  design, size, structure, bench, placement, parasitics, antenna,
          corners, equiv, grid, crossings, coverage, exceptions, clocks,
          constrained, sdc, macros, gatesim, frozen (6 of 6), power,
          routing, mutants, rtl (6 of 6), ir, lvs (12 of 12)
    OPEN  electrical   9 of 19 items passed
        fail slew/func/slow_1p08V_125C: 316 pins over; worst clock_split_25/GATE
             2.241 ns (at most 0.8), gen_lane[1].u_lane/u_descriptor_gate/
             u_cell/GATE 2.232 ns
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst wire11725/X
             355.5 fF (at most 300)
        fail slew/func/typ_1p20V_25C: 42 pins over; worst clock_split_25/GATE
             1.313 ns
        fail capacitance/func/typ_1p20V_25C: 1 pin over; wire11725/X 318.6 fF
        fail slew/func/fast_1p32V_m40C: 8 pins over; worst gen_lane[0].u_lane/
             u_bank/u_macro/A_DIN[34] 0.4717 ns (at most 0.38)
        (the same in shift mode)
    OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.70073 ns, gen_lane[1].u_lane/
             u_interleaver/gen_coder[15].u_coder/holds_word to words_reserved[7];
             28 of 16352 endpoints miss, by 9.073 ns in all

=====  ===============  ==========  =========
mode   corner           setup (ns)  hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  -0.701      +0.055
func   typ_1p20V_25C    +1.915      +0.044
func   fast_1p32V_m40C  +2.572      +0.009
shift  slow_1p08V_125C  +2.503      +0.055
shift  typ_1p20V_25C    +4.769      +0.044
shift  fast_1p32V_m40C  +6.034      +0.009
=====  ===============  ==========  =========

Of the 28 failing endpoints, 23 start at lane 1 coder 15's holds_word and end
at the interleaver's words_reserved, span_floor, span_floor_high,
over_budget, room and span_over, the base's class. The worst slew pins are
the enable inputs of lane 1's descriptor gate and of its copy
(clock_split_25). In the base they hang behind a sg13g2_buf_8 on 484 fF of
wire and read 0.69 and 0.81 ns (flow's extraction, slow); the revision's
repair_design split that net and drove the gates' part from a new
sg13g2_buf_1, wire11725, which carries 311 fF of routed wire there (2.0 ns)
and is also the worst capacitance miss. A buffer that the repair adds on a
routed net is sized for a wire it cannot see, as in the base's ECO stage
(post-route-eco.rst, trial E9).

The revision's own targets (scripts/eco_targets.tcl, run by hand on the two
databases before the revision's sign-off report existed, so its setup item
failed for want of one): 530 instances added and 102 moved, 0.87% of the
base's 72,285 (874 resized), and 581 hold buffers, 0.82% of standard-cell
area; both pass. ``make eco-touched`` on the two databases wrote
eco/touched_instances.tsv after the run (530 added, 874 resized); in the
clone, check-eco-touched compares against 5a5eeca's list, which came from
runB.

Run runH
--------

Run ``runH`` is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh
clone of commit 91d89d3, with build/ a link to an empty cache folder, started
at 12:12 UTC. 91d89d3 holds the RTL of 5b89ca3 (the register pairs that
synthesis merged are gone) and the floorplan corridor and 0.15 ns clock-pin
slew estimate of f145716 (run E1). The flow, at its pinned eight threads,
reached GDS at 14:14 (detailed routing 42 minutes to zero violations, then
the antenna pass). The post-route ECO stage, timed on sign-off's extraction
of the routed database, started from -1.744 ns (TNS -164.0 ns, 307 slew
and 5 capacitance violations) and its own report after repair read -0.350 ns
(TNS -2.05 ns, 68 slew, 5 capacitance); it changed 704 cells, buffered 30 SRAM
outputs and eight ports (four scan inputs, three scan outputs and test_mode;
an earlier version of this record said four), rerouted 1,464 nets, and its open-net step
found and routed clock_trunk_3_net, clock_trunk_4_net and clock_branch_2_net
again, with none left.

Base revision (from the command's output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  design, size, structure, parasitics, equiv, crossings, grid,
          placement, antenna, bench (16 of 16), coverage, corners, macros,
          exceptions, clocks (16 of 16), constrained, sdc, gatesim (24 of
          24), routing, power, rtl (6 of 6), mutants, ir, lvs (12 of 12)
    OPEN  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 88 pins over; worst gen_lane[0].u_lane/
             u_interleaver/_06932_/D 2.011 ns (at most 1.2)
        fail slew/func/typ_1p20V_25C: 7 pins over; worst gen_lane[0].u_lane/
             u_bank/u_macro/A_DIN[20] 0.6107 ns (at most 0.476)
        fail slew/func/fast_1p32V_m40C: 6 pins over; worst gen_lane[0].u_lane/
             u_bank/u_macro/A_DIN[20] 0.4923 ns (at most 0.38)
        (the same in shift mode)
    OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.46563 ns (at least 0),
             gen_lane[1].u_lane/u_interleaver/gen_coder[15].u_coder/fill_q[1]
             to gen_lane[1].u_lane/u_interleaver/words_reserved[8];
             25 of 16281 endpoints miss, by 4.825 ns in all
    N/A   lock (no lock beside the clone), rebuilt, frozen

When this record was written (17:30 UTC, 5 h 18 min after the start), the
base sign-off had not yet reported drc (the extra rule decks were running),
goals, levels, faults and record, so runs/signoff.csv is not rewritten by
runH; the own checks of both revisions run after both sign-offs and had not
started.

Worst slack of each mode and corner, read from sign-off's reports
(build/signoff/cowbird_enc/timing/MODE/CORNER/setup.rpt and hold.rpt):

=====  ===============  ==========  =========
mode   corner           setup (ns)  hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  -0.466      +0.094
func   typ_1p20V_25C    +1.909      +0.074
func   fast_1p32V_m40C  +2.575      +0.046
shift  slow_1p08V_125C  +1.956      +0.094
shift  typ_1p20V_25C    +4.444      +0.074
shift  fast_1p32V_m40C  +5.845      +0.046
=====  ===============  ==========  =========

All 25 failing endpoints are in lane 1's interleaver and start at coder 15's
fill_q[1]: words_reserved[8:6], over_budget and room. The slew misses at
typical and fast are all SRAM data inputs of the lane 0 and lane 1 banks.
Lane 0's A_DIN[20] hangs on a write-data net that reaches all three banks;
its last buffer (wire8392, sg13g2_buf_8) stands at y 1,115 um, in lane 2's
strip, and the pin at y 431 um. These are the nets that
scripts/grt_timing.tcl lists as detoured at global routing (net8354 and its
neighbours, 120 fF placed against 260 to 320 fF routed).

Clock tree (own check, scripts/clock_tree.tcl, run by hand on runH's
databases while the sign-offs ran): 2.654 ns and 0.854 ns on the routed
database before the ECO stage (flow SPEF), 2.770 ns and 0.880 ns on
sign-off's SPEF of the same database, 2.628 ns and 0.822 ns on the ECO
database (flow SPEF), against 2.7 ns and 0.6 ns; the cause is in
runs/clock-gates.rst.

ECO revision
~~~~~~~~~~~~

``make eco-revision`` built the revision from runH's ECO database, timed on
sign-off's extraction of it: under the revision's constraints the base read
4,109 slew violations, the script changed 1,368 cells and rerouted 2,757
nets, and the open-net step left none open. Its sign-off
(signoff/cowbird_enc_eco.toml, started 16:45) had reported, by 17:30:

::

    PASS  design, size, structure, placement, bench, antenna, crossings, grid,
          equiv, parasitics, corners, macros, coverage, exceptions,
          constrained, clocks, sdc, gatesim, frozen (6 of 6), power, routing,
          rtl (6 of 6), mutants, ir
    OPEN  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 270 pins over; worst gen_lane[0].u_lane/
             u_interleaver/_07092_/B 1.856 ns (at most 0.8)
        fail slew/func/typ_1p20V_25C: 17 pins over; worst the same pin, 1.077 ns
        fail slew/func/fast_1p32V_m40C: 6 pins over; worst gen_lane[0].u_lane/
             u_bank/u_macro/A_DIN[20] 0.4928 ns (at most 0.38)
        (the same in shift mode)
    OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.45111 ns, the same path as the
             base's; 34 of 16281 endpoints miss, by 6.25 ns in all

Hold passes with the revision's 60 ps: +0.017 ns at fast, +0.049 ns at
typical, +0.066 ns at slow in both modes; shift setup +2.355 ns. lvs, drc,
goals, levels, faults and record had not reported.

The revision's own targets (scripts/eco_targets.tcl, run by hand on the two
databases with no sign-off report yet, so its setup item failed for want of
one): 522 instances added and 99 moved, 0.86% of the base's 71,952 (872
resized), and 575 hold buffers, 0.82% of standard-cell area; both pass.


Run runD
--------

Run ``runD`` is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh
clone of commit 565035d, with build/ a link to an empty cache folder. It
rebuilt everything from the committed files: synthesis, floorplan,
placement, clock tree, global and detailed routing, fill, GDS, the
post-route ECO stage (make eco), then ran the base revision's whole sign-off
and, beside it, built the ECO revision (make eco-revision) and signed it
off, and last the own checks. The clone has no specification lock beside
it, so the command's lock check reads N/A there; ``signoff lock`` in the
working checkout passed.

565035d has the RTL, flow and ECO stage of c94e89c (run runC), and the run
repeats runC and runC-eco to the digit: the ECO stage changed the same 723
cells and its open-net step mended the same three clock nets
(clock_trunk_3_net, clock_branch_1_net, clock_branch_3_net).

Base revision
~~~~~~~~~~~~~

From the command's output (the open items are those of signoff/pending at
565035d):

::

    PASS  design, size, structure, parasitics, crossings, placement, equiv,
          bench, antenna, grid, coverage, corners, macros, exceptions,
          constrained, sdc, gatesim, power, routing, mutants, ir, lvs
    OPEN  electrical   7 of 19 items passed
        fail slew/func/slow_1p08V_125C: 102 pins over; worst gen_lane[1].u_lane/u_interleaver/
             gen_coder[2].u_coder/gen_byte[0].byte_q[6]$_DFF_PN0_/D 2.233 ns (at most 1.2)
        fail capacitance/func/slow_1p08V_125C: 8 pins over; worst gen_lane[2].u_lane/u_reorder/
             u_macro/B_DOUT[8] 83.16 fF (at most 64), wire11068/X 316.9 fF (at most 300)
        fail slew/func/typ_1p20V_25C: 23 pins over; worst u_merger/_3077_/A 1.548 ns
        fail slew/func/fast_1p32V_m40C: 7 pins over; worst gen_lane[0].u_lane/u_bank/u_macro/
             A_DIN[34] 0.4458 ns (at most 0.38)
        (the same in shift mode)
    OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -1.1992 ns (at least 0), gen_lane[2].u_lane/u_interleaver/
             coder_select[53]$_DFFE_PN0P_/Q to gen_lane[2].u_lane/u_interleaver/span_over$_DFF_PN0_/D;
             52 of 16302 endpoints miss, by 13.86 ns in all
    FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 171.32 ps (at most 150), gen_lane[1].u_lane/u_interleaver/
             gen_coder[11].u_coder/word_slot[2]$_DFF_PN0_/CLK; 3 of 7723 pins over
    FAIL  rtl          4 of 6 items passed
        fail registers: 157 of 7655 registers' next states differ from the RTL:
             gen_lane[0].u_lane.u_interleaver.buffer_address[0], ... and 152 more
        fail macros: 102 of 1930 macro inputs differ from the RTL:
             gen_lane[2].u_lane.u_reorder.u_macro/A_DIN[0], ... and 97 more
    N/A   frozen, rebuilt, lock

The clock-pin slew of runC-eco was not yet a pending row at 565035d, so
clocks reads FAIL rather than OPEN.

The rtl check
~~~~~~~~~~~~~

rtl had not reported on main's RTL before: runC-eco's sign-off was stopped
before it, and the runs that passed it (runB-rev, clean-585ef88) had the
RTL before 7da7dd1. The check's list of unproved points
(build/signoff/cowbird_enc/rtl/points.txt) names 19 RTL register bits that
have no register in the netlist: step_coder[3:0] (not every bit in every
lane), step_active[0] and step_rest[0] of the three interleavers, and the
merger's lane_q[0]; and four netlist registers it could not pair: the lanes'
drain_read_q and the merger's stage1_q[2]. The 153 registers and 96
reorder-buffer data inputs that differ are those the missing bits feed
(write_data, buffer_address, write_tail, write_pick and the reorder
buffers' A_DIN).

The synthesized netlist (1_2_yosys.v) has no register for those bits.
step_active[0] and step_rest[0] hold the same value in every cycle after
reset (both load the pair's bin 0, and both clear on the step that codes
it), so one register can serve both; which registers took over the other
bits was not traced. The bench on the final netlist passes (gatesim, 24 of
24), so no output of the bench's cases differs.

One attempt: the four groups listed as [[retimed]] in the configuration, so
that what they feed would rest on the command's random runs. Run alone on
runD's build (``--only rtl``, run x3-rtl), the check failed the same way,
157 registers and 102 macro inputs, now with a note that 19 RTL registers
have no partner. The setting was not kept. The item stays open in
signoff/pending; the RTL before 7da7dd1 passed the check.

What did not report
~~~~~~~~~~~~~~~~~~~

The machine that held runD was shut down during the run, and its build
folder did not survive. By then the base revision's sign-off had not yet
reported drc (the extra rule decks), goals, levels, faults or record, so
runs/signoff.csv was not rewritten. The ECO revision's build had failed at
its GDS step under make's -j2 (fixed in ec469e2); its GDS was then written
by hand with the flow's do-gds step, and its sign-off (make
signoff-revision with --record) was running when the machine stopped, with
no result. The own checks of both revisions did not run. The hand-off views
of both revisions had been built by make (Liberty check passing for both);
their clock insertion figures are in doc/integration.rst.

Release 1.0 is therefore not marked on runD: the design is not signed off,
and a later whole run from a clean clone stands in for it.

The rtl check's cause, found after runD
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis (Yosys's opt_merge) merges two registers whose inputs are the
same. Where the RTL held such a pair, the netlist has one register and the
logic it feeds is simplified on the strength of the two being equal. The
rtl check compares next states with the RTL's registers as free values, so
it reads the pair as independent and finds the simplified logic to differ.
Three such pairs, all holding the same value in every cycle, were found in
the synthesized netlist of 565035d's RTL:

- the merger's lane_q and turn_q (bit 0): both load the chosen lane in the
  same cycle and reset to 0 in bit 0;
- the interleaver's step_rest[0] and step_active[0]: both load bin 0 of the
  pair and clear together; with them, the coder numbers of bin 0 for later
  steps (step_coder[3:0]) were never read;
- the interleaver's write_pick[0] and pending[0]: coder 0 is the lowest
  whenever it is pending.

The RTL now holds each value once (995c8b4 for the first two, 5b89ca3 for
the third; doc/plan.rst, RTL freeze). ``signoff run --only rtl`` on a scratch
configuration whose netlist was the dev build's floorplan of 995c8b4 still
failed (153 registers and 96 reorder-buffer inputs, all fed by the third
pair); on the synthesized netlist of 5b89ca3 (1_synth.odb) it passed, 6 of 6
items, in 235 s. ``make function`` on 995c8b4 passed bench (16 of 16),
coverage and mutants (the same two survivors, 4 and 17, which make
mutant-proofs still proves). On 5b89ca3, make function passed the same way
(bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with survivors 4 and 17),
and make mutant-proofs passed on both.
