The flow's view of the clear exceptions
=======================================

Run ``route-pass2`` routed with the flow reporting -2.15 ns after the clock
tree, and sign-off then found -8.82 ns, worst at the coder clock gate
enables. flow/gate_repair.tcl found no failing enable in the flow at all.
The databases of the clean-clone run of 585ef88 (``clean-585ef88``) were
read to find why.

Cause
-----

Every stage of the flow reads the SDC that the stage before it wrote with
write_sdc, not the project's SDC. The floorplan stage read constraints/func.sdc
before flow/scan_replace.tcl swapped every flop for its scan twin. The swap
gives the registers new pins, so the clear exception
``set_false_path -through $clear_pins -to $data_pins`` lost all its clear
pins and the registers' data pins, and was written as:

::

    set_false_path\
        -through \
        -to [list [get_pins {gen_lane[0].u_lane/u_clock_gate/u_cell/GATE}]\
        ...

The next stage read that as a false path to all 393 clock gate enables.
Read in a session of its own on the placed database (3_4_place_resized.odb),
with the floorplan's written SDC, ``report_checks -to`` the GATE pins found
no path; with constraints/func.sdc sourced instead, the worst enable was
at -0.71 ns before the tree. On the tree of the old flow (4_1_cts.odb of
``clean-585ef88``), func view, slow, placement estimate: -2.60 ns, worst at
gen_lane[2]...gen_coder[4].u_coder/u_current_gate, from u_merger/busy_q.

The flow's earlier WNS figures in runs.rst (from ``trial-tree`` on) were
taken in that view, so they leave the clock gate enables out.

The same placed database also held chains of rebuffer cells from setup
repair, each cell driving only the next: 84 of its 406 rebuffer cells, one
chain of 41 cells adding 3.9 ns to a coder's word_tail path.

Fix (4dc6caa)
-------------

- constraints/func.sdc makes the clear exceptions only once every register
  is a scan flop, and flow/scan_replace.tcl reads the SDC again after the
  swap. The floorplan's written SDC then holds 6,665 clear pins in the
  exception, as the flat reading does.
- scripts/check_written_sdc.py (``make check-written-sdc``, part of
  ``make ci`` and the own checks) fails on any exception of a written SDC
  with an empty object list. On the floorplan SDC of ``clean-585ef88`` it
  fails (two exceptions); on the new flow's it passes.
- flow/rebuffer_chains.tcl removes such chains after setup repair at
  placement, after the tree and at global routing, and sizes their drivers
  instead.

Effect, run ``grt-repair1`` (placement and tree of 4dc6caa) against
``clean-585ef88`` (same RTL):

=================================  ==============  ================
figure                             clean-585ef88   grt-repair1
=================================  ==============  ================
flow's WNS after placement repair  -2.81 ns        -0.70 ns
flow's TNS after placement repair  -3,576 ns       -8.6 ns
func WNS after the tree, slow      -2.60 ns        -1.10 ns
func TNS after the tree            -286 ns         -53 ns
worst clock gate enable            -2.60 ns        +0.08 ns
=================================  ==============  ================

The figures after the tree are from a session of their own on each
4_1_cts.odb: constraints/func.sdc with scan held, propagated clocks, clock
nets as Metal4, placement estimate.
