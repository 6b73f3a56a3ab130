Routed detours at the east end (runs runC, E1, E2)
==================================================

Question
--------

Run runC (c94e89c) met setup within 0.02 ns after the tree on the placement
estimate, and read -3.709 ns (TNS -267 ns) on sign-off's extraction of the
routed database. Where do the 3.7 ns come from?

Estimate against extraction on one placement
--------------------------------------------

On runC's routed database, timed at the slow corner with the flow's SDC
(scratch scripts, not kept):

=============================================  ==========  ==========
parasitics                                     WNS (ns)    TNS (ns)
=============================================  ==========  ==========
placement estimate (platform's wire RC)        -1.17       -39
sign-off's extraction (slow SPEF)              -3.71       -259
=============================================  ==========  ==========

Over all 68,304 signal nets the extraction carries 1.234 times the wire
capacitance of the placement estimate (median net 1.14, nets estimated over
50 fF 1.39) and about 1.3 times its resistance; clock nets 1.24 times the
capacitance. The worst routed path (lane 1's ``words_ready[10]``, -3.71 ns)
runs through two ``sg13g2_buf_1`` of a fanout tree at the top level, each
driving about 0.5 pF with 3.1 ns of slew. Sorted by the difference between
extraction and estimate, the top nets are estimated at 180 fF and extracted
at 650 to 850 fF. 138 signal nets carry more than 2.5 times their estimate
and over 100 fF.

Those nets join the three lanes at their east ends, or a lane to the merger:
``net5229`` (``segment_number[1]`` to the three lanes' registers near x =
2,000 um) spans 1,022 um and its routed wire is 3,915 um long. Its route
runs west to x = 1,072 um, crosses the macro rows in the gap between bank
and reorder buffer, and comes back east. The macro rows block Metal2 to
Metal4 for global routing by design (flow/grt_setup.tcl), so a vertical net
crosses a row only in the west channel, in the 415 um gap between bank and
reorder buffer, or in the 110 um between the reorder buffers and the core's
east edge, which the merger's 80 um channel fills. The congestion map of
runC shows that east strip full.

Global routing already sees part of it: scripts/grt_timing.tcl (new, ``make
grt-timing``) rebuilds the global routes of 5_1_grt.odb with the flow's
layer settings and times them. On runC it reads -0.774 ns and TNS -31.8 ns,
with 88 signal nets whose global-route capacitance is over twice their
estimate and over 100 fF (``net5229`` 0.48 pF against 0.18 pF estimated and
0.77 pF extracted). Detailed routing then lengthens the same detours further.

The script's first version read the worst slack through an internal timer
call and printed -0.000 ns on runC's database, where the report reads
-0.774 ns. It now reads the report itself and stops when it finds no slack
in it.

Changes
-------

- flow/macros.tcl: a corridor of ``reorder_gap`` between each reorder
  buffer's halo and the merger's channel (the reorder buffers move west; the
  gap between bank and reorder buffer narrows by as much).
- flow/cts_repair.tcl: clock-pin slew on the placement estimate held to
  0.15 ns instead of 0.18 ns, from the 1.24 of clock nets above (runC-eco's
  three clock pins at 171 ps sit on a 1,100 um leaf).
- flow/eco.tcl: an SRAM output whose load on sign-off's extraction exceeds
  48 fF (three quarters of its 64 fF) gets a buffer beside its pin; 34 on
  runC's routed database.

Trials, judged at global routing
--------------------------------

Both from a clone of main with runC's RTL, four and three threads, against
runC's global route:

======  ============  ==========  ==========  ============  ==========  ================
run     reorder_gap   WNS (ns)    TNS (ns)    detoured      GRT / est.  wirelength (um)
======  ============  ==========  ==========  ============  ==========  ================
runC    0             -0.774      -31.8       88            1.104       6,996,657
E1      100 um        -0.690      -24.1       24            1.060       7,248,211
E2      200 um        n/a         n/a         n/a           n/a         7,472,109
======  ============  ==========  ==========  ============  ==========  ================

E1 cuts the detoured nets to a quarter, for 3.6% more wire. E2's global
route overflowed (below), so it has no timing there. E2 first
stopped in the tree stage's balance loop (``invalid command name "NULL"``).
A debug line showed the cause: its second pass needed more buffers for
cfg_clk's registers and made clock_balance_cfg_0 again, a name its first
pass had taken, so the database returned no instance. The balance now
numbers its buffers on from those already made, and stops with a message
on a taken name (9d0e287); with that, E2's tree stage completed, and its
global route ended with 732 overflowing gcells (Metal4 295, Metal3 166,
Metal2 137, Metal5 134), so the stage failed: at 200 um the gap between
bank and reorder buffer, 215 um, is too narrow for what crosses there. The
corridor stays at 100 um.

E1 to the end
-------------

E1 went on through detailed routing and the post-route ECO stage of
f145716's scripts. flow/cts_repair.tcl had been copied by hand into the
flow's copy of the sources before E1's first tree stage, so that stage
already used it; the next make found that copy newer than its stamp and
made the tree and global route again, at seven threads instead of four. Against runC, both on sign-off's extraction
before the ECO stage and on the stage's own report after its repair:

==========================================  ==================  ==================
figure                                      runC                E1
==========================================  ==================  ==================
routed, before the ECO stage: WNS / TNS     -3.709 / -267.4 ns  -2.589 / -336.7 ns
routed: slew / capacitance violations       638 / 41            501 / 5
after the ECO repair: WNS / TNS             -1.409 / -26.2 ns   -0.486 / -7.6 ns
after the ECO repair: slew / capacitance    134 / 9             59 / 4
cells changed by the ECO stage              723                 878
SRAM outputs buffered at the pin            (no such step)      31
nets left open by the router, mended        3 clock nets        clock_trunk_3_net,
                                                                clock_trunk_4_net
==========================================  ==================  ==================

The routed TNS is worse in E1 (more endpoints a little over), the worst
path better by 1.1 ns, and the ECO stage ends three times closer.
