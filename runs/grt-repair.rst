Repair at global routing, and the ECO trial
===========================================

Runs ``grt-repair1`` to ``grt-repair5`` took the flow of 4dc6caa (clear
exceptions kept through the scan swap, rebuffer chains removed, clock fanout
and clock-pin slew repaired) from synthesis through the clock tree once, in
the working checkout, and then global routing five times with the hooks
changed between attempts. The clock tree was not built again for the later
attempts: its inputs had not changed in content, so the tree's results were
kept and the late-stage stamp touched by hand after the source mirror was
updated.

Clock tree (all five)
---------------------

From the flow's log (scan_en free, placement estimate, both corners):
setup -1.097 ns, TNS -53.5 ns, hold +0.078 ns. Gate enable repair sized 239
cells; the clock fanout repair split the three status_clk roots of 16 into
two buffers each; 11 groups of clock pins got a buffer of their own.
scripts/clock_tree.tcl on that database (slow, placement estimate): core_clk
insertion 2.737 ns and skew 0.422 ns; cfg_clk 1.193 ns and 0.354 ns.

Global routing
--------------

=============  ======================================  ==========================================
run            hooks                                   result
=============  ======================================  ==========================================
grt-repair1    the flow's own repair at global         main route 0 overflow; setup -1.54 to
               routing (SKIP_INCREMENTAL_REPAIR = 0)   -0.13 ns; the incremental route after hold
                                                       repair stopped with GRT-0232 (congestion)
grt-repair2    own hook (flow/grt_repair.tcl),         repair_design stopped with EST-0104
               incremental route started first         (inconsistent parasitics state)
grt-repair3    own hook, in the flow's own order       EST-0104 again; common to both: the flow's
                                                       antenna repair had run before the hook
grt-repair4    antennas repaired at the end of the     setup -0.133 ns (1 endpoint), hold repair
               hook instead                            left -0.135 ns within its 0.08 ns margin;
                                                       then remove_buffers crashed (signal 11 in
                                                       GlobalRouter::removeNet)
grt-repair5    rebuffer chains left alone at global    repair as in grt-repair4; the incremental
               routing                                 route ended with congestion (GRT-0115), and
                                                       legalization moved cells by up to 251 um;
                                                       the antenna repair inserted 114 diodes in
                                                       its first round and then ran 50 minutes
                                                       without finishing; stopped
grt-repair6    slew and capacitance repair and the     repair_design moved cells by up to 224 um
               gate enables only, no setup or hold     at legalization; the incremental route
               repair                                  after the gate repair ended with
                                                       congestion, and the antenna repair stalled
                                                       again after inserting 121 diodes; stopped
=============  ======================================  ==========================================

Figures are the flow's own, on global-route parasitics with scan_en free.

ECO trial
---------

flow/eco.tcl ran once on the routed database of run ``clean-585ef88``, timed
on the SPEF files of that run's sign-off (ORFS ``make run``, 4 threads):

- Before the ECO it read setup -8.816 ns, hold -0.443 ns and TNS -2,814 ns,
  equal to sign-off's figures for that database.
- Repair (337 s): setup -1.635 ns, hold +0.050 ns, TNS -167 ns; 336 slew
  and 40 capacitance violations left. 2,281 cells changed; legalization
  moved some by up to 310 um; 3,837 nets lost their wires.
- Detailed routing: the first iteration took 46 minutes and ended with
  48,329 violations; the run was stopped in the second.

Two earlier attempts of the same trial stopped on script faults that
4dc6caa's successors fixed: a locked cell that broke the placement padding
(DPL-0033), and the fill cells counted as removed cells.

Status
------

No run of the new flow has reached detailed routing with repair at global
routing. Every repair there is followed by a legalization that moves cells
by up to 200 um or more, the incremental route then ends with overflow, and
the antenna repair does not converge on it. Repair at global routing was
therefore taken out again (flow/grt_repair.tcl removed; its last content is
in ba8d912), and the flow routes as run route-pass2 did, with the repair to
follow after detailed routing (make eco) once that stage routes cleanly.
Run ``route7`` is the new flow with that global-route setting.

Run route7
----------

The new flow (placement and tree of grt-repair1) with global routing as in
route-pass2: main route 452 s with no overflow, the flow's antenna repair
in three rounds down to 0 violations, 10.7 minutes for the stage. Detailed
routing: 23,789 violations after the first iteration (route-pass2 had
24,300) and 3,969 after the second, 21 minutes in; the run was stopped
there, in the third iteration, so that this session's work could land.
It has no routed database, GDS or sign-off figures.
