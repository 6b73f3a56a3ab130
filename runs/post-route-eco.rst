Post-route ECO stage
====================

The routed database loses setup against the placement estimate, and its
slew and load misses are only found on extracted wires. The post-route stage
(flow/eco.tcl, ``make eco``) repairs them on sign-off's own extraction of the
routed database and routes only what it changed. It is now the base
revision's last stage: ``make signoff`` judges flow variant ``eco``.

Why the first trials did not finish
-----------------------------------

Two trials on the database of ``clean-585ef88`` (the ECO revision and the
base stage) were stopped in the first iteration of detailed routing, after
48,329 and 54,377 violations and more than two hours on two threads. We
suspected the incremental global route on a database read from disk. A probe
on run3's routed database (commit ae4122b) with no edits read the stored
guides of all 70,806 routed nets, ran ``global_route -start_incremental`` and
``-end_incremental`` in 8 s, and took detailed routing through two
iterations in 934 s with 1 violation. The incremental route is therefore
sound. The router's first iteration on an edited database always reports
thousands of violations and clears them in the next iterations, as it does in
the flow (run3: 19,832, 3,518, 3,022, 41, 0). The earlier trials were
stopped too soon, on two threads of a loaded machine.

Trial eco1
----------

Run3's routed database, timed on sign-off's extraction of it (``--only
parasitics -D variant=base``, 554 s), with flow/eco.tcl of 24fa5b5 on four
threads:

::

    [INFO FLW-0962] Before the ECO:
    worst slack max -3.728
    worst slack min -0.019
    tns max -720.296
    [INFO FLW-0969] Before the ECO: 409 slew and 18 capacitance violations
    [INFO RSZ-0039] Resized 125 instances.
    [INFO RSZ-0038] Inserted 63 buffers in 168 nets.
    [INFO RSZ-0094] Found 933 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1175 instances: 1175 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 17 hold buffers.
    [INFO FLW-0963] ECO repair took 629 s.
    worst slack max -1.286
    [INFO FLW-0965] ECO changed 1207 cells and removed 0; 2503 of 2583 touched nets lost their wires.

Setup repair could only size: every rebuffering attempt on the routed nets
failed (RSZ-0075). Legalization with the unchanged cells locked moved the
changed cells by 0.1 um on average and 150 um at most. Detailed routing went
from 11,802 violations after its first iteration to 1,704, 1,608, 11 and 0
(42 minutes), antenna repair found 14 nets, and the second routing was clean
after four iterations (20 minutes). sign-off (``--only
parasitics,slack,electrical,clocks -D variant=eco1``) on the result:

=================================  ==================  ==================
figure, sign-off, slow unless set  run3 (routed)       eco1
=================================  ==================  ==================
setup WNS, func                    -3.728 ns           -1.184 ns
setup TNS, func                    -720.3 ns           -35.96 ns
failing setup endpoints            933                 148
hold WNS                           -0.019 ns           +0.042 ns
slew over 1.2 ns                   409 pins            144 pins, 2.27 ns
capacitance over limit             18 pins             5 (SRAM outputs)
port buffers                       not judged          3 ports bare
=================================  ==================  ==================

The script's estimate before routing (-1.286 ns) was within 0.1 ns of the
routed figure. The remaining setup misses are the interleaver's write word
(``pending[0]`` to ``buffer_data[31]`` in lane 0) and the classes that the
interleaver RTL work addresses.

Run runB-eco
------------

Run ``runB`` took a clean clone of 45996de (main's RTL) through the flow to
GDS in 2 h 22 min on eight threads of a shared machine, and ``make eco`` of c556cba then ran the
stage as the base revision's last step. From its log:

::

    [INFO FLW-0962] Before the ECO:
    worst slack max -3.594
    worst slack min -0.030
    tns max -611.769
    [INFO FLW-0969] Before the ECO: 511 slew and 27 capacitance violations
    [INFO FLW-0958] Port scan_in[1] buffered.   (and scan_in[3], scan_in[6], scan_out[0], test_mode)
    [INFO RSZ-0094] Found 832 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1127 instances: 1127 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    worst slack max -0.450
    worst slack min 0.051
    tns max -0.844
    [INFO FLW-0991] eco changed 1237 cells and removed 0; 2628 of 2720 touched nets lost their wires.

Detailed routing went 12,107, 1,530, 29, 0; antenna repair took two more
rounds (10 and 1 nets). Sign-off with ``--only`` every check except drc and
record (drc was started on its own):

=================================  ==================  ==================
figure, sign-off, slow unless set  runB (routed)       runB-eco
=================================  ==================  ==================
setup WNS, func                    -3.594 ns (script)  -0.451 ns
setup TNS, func                    -611.8 ns (script)  -2.13 ns
failing setup endpoints            832 (script)        24
hold WNS, fast                     -0.030 ns (script)  -0.031 ns (5)
slew over 1.2 ns                   511 (script)        141 pins, 2.56 ns
capacitance over limit             27 (script)         6 (SRAM outputs)
clock-pin slew at typical          not judged          passes
parasitics                         passes              1 net open
routing                            not judged          the same net open
=================================  ==================  ==================

The worst setup path runs from lane 2 coder 8's ``run_q`` into the
interleaver's ``span_over``. Hold misses by 31 ps at fast into the reorder
SRAM's data inputs, where the script's own timing read +0.051 ns.

The open net is ``clock_lane_1_net``, the branch of lane 1 from the trunk to
its four taps (sg13g2_buf_16, non-default rule). The stage touched none of its
cells, and its wire survived the stage's own cuts. The router changed it
while repairing violations nearby and left it in two parts: sign-off's
extracted network connects the driver to two taps and the other two taps to
each other only. Sign-off's routing check names the same open
(``clock_lane_tap_1_0/A`` does not reach ``clock_lane_1/X``) and a Metal5
minimum-area violation on the net at 1073.28, 371.70 um, 33 um from its
driver. eco1 did not show this. A scratch run (variant ``ecofix``, not part of make) that removed only
this net's wire on the ECO database and routed it again took the router from
3 violations to 0 in two iterations, and sign-off's parasitics check then
passed (3 of 3 items, 488 s).

Open nets
---------

scripts/open_nets.py joins each net's wire pieces and pins by overlap on
their layers (a via counts on both of its metal layers) and lists the nets
left in more than one piece. On runB-eco's database it found exactly
``clock_lane_1_net in 2 pieces`` among 70,866 nets in 21 s, and none on
runB's base database or on the scratch reroute. Both ECO recipes now run it
after routing, route every net it lists again from its guides
(flow/eco_reroute.tcl) and fail if a net is still open (c94e89c).

That step was run by hand on runB-eco's database with the recipe's commands
(run ``runB-eco2``, RTL of 45996de): the router took the net from 3
violations to 0 in two iterations, the search then found no open net, and
the final report and GDS were written again. Sign-off with ``--only`` every
check except drc and record (runs/runB-eco2-signoff.txt) then passed
parasitics, routing and LVS, and hold came out at +0.029 ns at fast (the
-0.031 ns of runB-eco had come from the open branch). Setup (-0.451 ns) and
electrical are as in runB-eco.

Fixes that followed
-------------------

- Antenna rounds: ``repair_antennas`` returned true with nothing to repair,
  so the trial's loop routed four more times for nothing (6 minutes each).
  The shared routing tail (flow/eco_route.tcl) now asks ``check_antennas``.
- Port buffers: sign-off 1.6d fails scan_in[1], scan_in[3] and scan_out[0],
  which meet logic with no buffer. Scan stitching runs after
  ``buffer_ports``, and run2 had the same bare ports. The stage now buffers
  every signal port that reaches more than buffers, delay cells and diodes
  (five on run B's database).
- A trial (``eco2``) that removed every signal wire and routed from the
  guides alone was stopped after its first iteration (7,154 violations at
  90%, slower than eco1), since eco1 converged.

Clock skew by sizing, rejected
------------------------------

A scratch session on run3's database with sign-off's slow SPEF tried to
narrow the clock spread by sizing the buffer nearest the earliest or latest
clock pins, keeping a step only if the spread did not grow and the pins
outside the window came closer. The derated spread read 0.697 ns and no
step qualified. The latest pins (2.83 ns) hang behind the lanes' descriptor
gates, whose builder-made subtrees are four buffers deep and already
sg13g2_buf_16, and behind the buffers that the tree script adds for clock-pin
slew. The earliest (2.14 ns) are lane 2 interleaver registers on their tap.
Skew needs a change to the tree's structure, not sizing, and nothing was
kept.

Slew on the routed nets (trials E7, E9, E9b)
--------------------------------------------

On runH's routed database, timed on sign-off's extraction of it, the stage's
repair_design left misses that both sign-off and the flow's own extraction
of the result still showed: lane 0's interleaver gate _06931_
(sg13g2_a221oi_1) drove 99 fF of routed wire to a gate 170 um away, 2.01 ns
at slow before and after repair. repair_design sizes and buffers on each
net's Steiner tree, and the route of that net runs three times as long, so
the repair does not see it; the kit has that gate at drive 1 only. The SRAM
data inputs miss the macro's own limit on write-data nets whose buffers
stand up to 680 um from the pin.

Each trial ran the whole stage (repair, legalization, rerouting of the
touched nets, the antenna rounds and the open-net step) on a copy of runH's
build at four threads (E7 two), from the same extraction. Figures at slow on
the flow's own extraction of the result (6_final.spef), with the flow's SDC,
by a scratch count of report_check_types -max_slew -violators; sign-off was
not run on any of them:

=====  ===============================================  ==========  ==========  ==========
run    change to flow/eco.tcl                            slew        worst       setup WNS
                                                         misses      slew        (flow SPEF)
=====  ===============================================  ==========  ==========  ==========
runH   (the stage of 91d89d3)                            65          1.81 ns     -0.090 ns
E7     a buffer beside each SRAM input over three        60 (own     n/a         -0.350 ns
       quarters of its slow limit                        count, not  (own, before
                                                         routed)     routing)
E9     E7, and after repair_design a buffer beside the   44          1.56 ns     -0.084 ns
       driver of each net still over its limit on
       sign-off's extraction (a buffer driver made
       sg13g2_buf_16)
E9b    E9, with sg13g2_buf_1 and buf_2 kept out of       60          1.57 ns     -0.362 ns
       repair_design
=====  ===============================================  ==========  ==========  ==========

- E7 buffered 31 SRAM inputs; it was stopped in detailed routing, so it has
  only the stage's own count before legalization.
- E9 buffered 30 nets at their driver (all 30 drivers were logic gates, 19
  of them the interleavers' sg13g2_a221oi_1 and nand4_1 of the write
  queue's word pick) and changed 766 cells. Every miss on the interleavers'
  logic is gone. All
  44 that remain are on nets that the stage's own repair_design made: it
  split the cfg registers' budget_limit nets, which reach all three lanes,
  with sg13g2_buf_1 fanout buffers (fanout11165: nine registers, 229 fF of
  routed wire, 1.54 ns), since a new net has no extraction and the timer sees
  no wire on it; and one scan data input in lane 0's coder 0.
- E9b kept the two weakest buffers out of repair_design to meet that. It
  made things worse: 60 misses, new ones on lane 0 interleaver fanout
  buffers' inputs, and setup 0.28 ns worse on the same extraction. Rejected.

E9 (E7 with the driver rule) went into flow/eco.tcl with d70540b, after
release run runI was cloned. The stage of d70540b on a copy of runI's routed
database and sign-off's extraction of it (trial E9I, three threads) buffered
25 SRAM inputs and 28 nets at their driver and changed 812 cells; its own
count before legalization read 54 slew violations against the 74 of runI's
own stage, with the same setup (-0.545 ns). On the flow's own extraction of
its rerouted result it read 54 slew misses at slow (worst 1.95 ns, an
antenna diode's input) and setup -1.036 ns (TNS -55.2 ns), against 39
misses and -0.894 ns (TNS -21.7 ns) for runI's own ECO database on the same
measure. So the rules that helped on runH's database hurt on runI's; they
were taken out of the flow again, and the stage is 5a5eeca's. Why the
rerouted result of E9I is worse was not traced.

Not checked
-----------

- eco1 had no DRC, LVS or whole sign-off. It is a trial on a database whose
  RTL is one change behind 45996de.
- The open-net step ran inside a whole ``make eco`` once, in run runC
  (main's RTL): it found clock_trunk_3_net, clock_branch_1_net and
  clock_branch_3_net in two pieces each, routed them again and then found
  none, and sign-off's routing and parasitics checks passed. So the router
  breaks the non-default-rule clock nets in most ECO routings, and the
  step is needed every time.
- The stage's first step is sign-off's parasitics check, which also fails on
  a pending row under which nothing fails. runC's first ``make eco`` stopped
  there on the parasitics row written for runB-eco, and its revision on
  runB-eco2 did too. signoff/pending must follow each run closely, or
  ``make signoff`` stops at the ECO stage.
- The clock-pin slew of eco1 (336 ps at typical on 3 pins behind lane 1's
  descriptor gate) is the base's and was not repaired.
