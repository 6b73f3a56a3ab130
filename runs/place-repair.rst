Timing repair at placement
==========================

Run ``place-repair`` took commit 1197bdf (three lanes, the accept path of the
interleaver as in run ``three-lanes``) through detailed placement with a setup
repair added after repair_design (``flow/place_repair.tcl``, run as the
resize step's POST hook). Synthesis gave the same netlist as run
``three-lanes``, and the floorplan check on the database at global placement
passes as before (52.99%), because the repair comes after it.

Cause
-----

The stock flow has no timing repair before the clock tree. After
repair_design the fanout trees that it builds for the Liberty fanout limit
of 8 are left at sg13g2_buf_1, and in run ``three-lanes`` four levels of them
(3.46 ns) sat on the worst path ahead of the interleaver's accept logic.

Fix
---

We run ``repair_timing -setup`` on the placement estimate with a setup margin
of 0.1 ns and the moves unbuffer, sizeup, swap, buffer and clone, over every
violating endpoint. The detailed placer legalizes the result in the next step.
From the resize log:

::

    [INFO RSZ-0094] Found 3204 endpoints with setup violations.
        final |  3 |  619 |  101 |  0 |  91 |  +0.2% |  -1.956 |  -159.6 |  -1214.6 |  2559 | u_merger/buffer_q\[0\]\[27\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 619 instances: 619 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0940] Setup repair took 208 s.

The figures below are func mode at the slow corner with the mode's own
constraints (scan held by case analysis), on the detailed placement.

=======================  =============  =============
quantity                 three-lanes    place-repair
=======================  =============  =============
WNS (ns)                 -7.05          -2.11
TNS (ns)                 -6,152         -881
failing endpoints        1,821          1,285
standard cells           54,127         54,225
buffers (of them buf_1)  6,615 (5,844)  6,713 (5,646)
cell area (um2)          860,040        863,872
resize step              336 s          587 s
=======================  =============  =============

Hold at the fast corner before any hold repair is -0.61 ns in both runs.

The worst path now runs from ``words_reserved[5]`` of lane 2's interleaver
through its accept logic into the context loop:

::

    0.295  gen_lane[2].u_lane/u_interleaver/words_reserved[5]$_DFFE_PN0P_/Q
    1.411  three sg13g2_buf_2 fanout buffers
    7.322  u_interleaver accept logic, 17 gates and three buffers
    9.453  two fanout trees of three levels each in u_loop
    9.832  gen_lane[2].u_lane/u_loop/sign_valid[0]$_DFFE_PN0P_/D, required 7.722

About 3.9 ns of the 9.8 ns are still fanout buffers, now partly sized up.
The rest is the accept condition, which the RTL computes in the same cycle
that it stalls the front end.

Not checked
-----------

- The aim of -0.42 ns is missed by 1.69 ns at this commit.
- Hold is not repaired before the clock tree, and no run has gone past
  detailed placement, so overflow, DRC and sign-off timing are not known.
