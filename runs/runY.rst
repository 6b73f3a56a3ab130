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
there from 00:25 to @END@. Only the base's GDS merge was redone; every stage
from synthesis to the post-route ECO stage was the one that ea3c77f had built.
runY is therefore not a clean-clone run.

Results
-------

@RESULTS@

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
@RUNZ_TABLE@
=======================================  ==============  ==============

@RUNZ@

Not checked
-----------

@NOTCHECKED@
