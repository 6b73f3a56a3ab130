Accept path a cycle ahead, and the larger core
===============================================

Runs ``accept-ahead`` and ``core-resized`` took commit 809f10e, in which the
interleaver registers its budget, span, room and queue tests a cycle ahead,
through detailed placement with the setup repair of run ``place-repair``.

Cause
-----

The new RTL removes the accept path as the worst path, but it adds 18% to
the lanes. On the core of run ``three-lanes`` the floorplan check fails:

::

    FAIL utilization   56.80% (cells 918487 um2, macros 788596 um2, core 3005321 um2), target 53.0% +/- 1.0

Fix
---

We resized the core for 53% of the same count. The cells and macros at
global placement take 1,707,083 um2, and 1,707,083 / 0.53 is 3.221 mm2. At
1.4:1 that gives a height of 1,516.8 um, which on the grid becomes 401 rows of
3.78 um (1,515.78 um) and 4,421 sites of 0.48 um (2,122.08 um). The core is
placed at (10.08, 11.34) as before, in a die of 2,142.24 x 1,538.46 um. The
strips, channels and macros follow from the core by query, so nothing else
changed. Lines from the floorplan check on run ``core-resized``:

::

    PASS utilization   53.07% (cells 918487 um2, macros 788596 um2, core 3216606 um2), target 53.0% +/- 1.0
    PASS aspect        core 2122.08 x 1515.78 um, 1.4000:1, target 1.40:1 +/- 1%
    PASS regions       3 lane regions, 52866 cells, 0 outside their strip
    PASS scan-chains   8 chains of 938 to 938 flops, 7504 of 7504 scan flops stitched

Results
-------

Func mode at the slow corner after detailed placement, with the mode's own
constraints:

=======================  =============  =============  =============
quantity                 place-repair   accept-ahead   core-resized
=======================  =============  =============  =============
commit                   1197bdf        809f10e        809f10e
core (um)                2049 x 1467    2049 x 1467    2122 x 1516
utilization at global    52.99%         56.80%         53.07%
placement
WNS (ns)                 -2.11          -0.67          -0.44
TNS (ns)                 -881           -9.4           -2.5
failing endpoints        1,285          69             23
standard cells           54,225         66,434         66,049
buffers (of them buf_1)  6,713 (5,646)  8,256 (6,563)  7,871 (6,503)
cell area (um2)          863,872        995,679        988,311
setup repair             208 s          189 s          106 s
hold at fast corner      -0.61          -0.62          -0.62
=======================  =============  =============  =============

Legalization costs both runs much of what the repair gained. Before detailed
placement the repair reached -0.23 ns (``accept-ahead``) and -0.21 ns
(``core-resized``).

In ``accept-ahead`` the worst path runs from ``coder_lps[36]`` of lane 1
through bin coder 6 into ``over_budget`` (8.39 ns against 7.72), about 35
cells with two long wires. In ``core-resized`` no lane path is worse than
-0.12 ns, and the worst path lies in the output merger, where a wire
buffered four times follows a fanout tree left at sg13g2_buf_1:

::

    0.792  u_merger/stage2_q[3]$_DFF_P_/Q
    3.651  wire8300, fanout8292, fanout8291, fanout8290 (buf_8, buf_2, buf_1, buf_1)
    5.786  _3683_ (sg13g2_nand2b_1, 0.126 pF), _3684_
    7.047  wire4362 to wire4359, four sg13g2_buf_4
    8.157  u_merger/buffer_q[0][35]$_DFFE_PP_/D, required 7.714

Not checked
-----------

- ``core-resized`` misses the aim of -0.42 ns by 23 ps.
- The documents still give the core of run ``three-lanes``.
- Hold is not repaired before the clock tree, and nothing past detailed
  placement has been run.
