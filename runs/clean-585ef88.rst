make signoff from a clean clone
===============================

Run ``clean-585ef88`` is ``make signoff THREADS=8`` in a fresh clone of
commit 585ef88, with build/ a link to an empty cache folder. It rebuilt
everything from the committed files: synthesis, floorplan, placement, clock
tree, global and detailed routing, fill, final report and GDS, then ran
``signoff run signoff/cowbird_enc.toml`` whole and the own checks. The clone
has no specification lock beside it, so the command's lock check read N/A
there; the working checkout's lock copy is compared in CI.

Flow
----

Every stage gave the figures of run ``route-pass2`` again: after placement
repair -2.811 ns, after the tree -2.150 ns and hold +0.080 ns (the flow's own
view), and sign-off's slack below to the digit. The run reused nothing.

Sign-off
--------

From the command's output (the open items are those of signoff/pending):

::

    PASS  design, size, structure, bench, crossings, equiv, placement,
          parasitics, corners, antenna, coverage, grid, exceptions,
          constrained, sdc, gatesim, power, macros, routing, mutants, ir,
          rtl, lvs
    OPEN  electrical   0 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1524 pins over; worst u_merger/_3253_/B 7.878 ns (at most 1.2)
        fail capacitance/func/slow_1p08V_125C: 79 pins over; worst u_merger/_3252_/Y 806.1 fF (at most 300)
        fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_gen_lane[0].u_lane/status_clk/X 16 (at most 8)
    OPEN  slack        31 of 39 items passed
        fail setup/func/slow_1p08V_125C: -8.816 ns (at least 0), u_merger/busy_q$_DFFE_PN0P_/Q to
             gen_lane[2].u_lane/u_interleaver/gen_coder[4].u_coder/u_current_gate/u_cell/GATE;
             1679 of 15868 endpoints miss, by 2746 ns in all
        fail hold/func/slow_1p08V_125C: -0.443 ns, ... to gen_lane[1].u_lane/u_reorder/u_macro/A_DIN[24]
        fail hold/func/fast_1p32V_m40C: -0.40038 ns, gen_lane[1].u_lane/bank_state[3]$_DFF_PN0_/Q to
             ...gen_coder[2].u_coder/next_slot[3]$_DFF_PN0_/SCD
    OPEN  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 250.42 ps (at most 150), gen_lane[0].u_lane/u_bank/read_data[43]$_DFF_P_/CLK;
             12 of 7506 pins over
    N/A   frozen, rebuilt, lock (no lock beside the clone)

The rest of the command's output:

::

    PASS  drc          3 of 3 items passed, 9067 s
    PASS  goals        1 of 1 items passed
    N/A   levels, faults
    FAIL  record       15 of 16 items passed
        fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
             exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL cowbird_enc (not signed off): 25 passed; failed: record; open: slack, clocks, electrical;
             not applicable: lock, frozen, rebuilt, levels, faults

The record check failed only because runs/signoff.csv, written in the last
session by a run of some checks with --record, lacked four figures of the
exceptions and constrained checks. ``signoff run ... --only
exceptions,constrained --record`` on the same clone then wrote them
(timed_endpoints 45,237, exceptions 9, excepted_endpoints 26,750,
max_delays_ns 8); the whole verdict was not run again after that. DRC took
9,067 s here, against 4,700 s in run route-pass2, because other runs shared
the machine.

Own checks (the same make signoff):

::

    FAIL insertion core_clk     3.222 ns (3.383 ns late with derate), limit 2.70
    FAIL skew core_clk          1.013 ns (2.209 to 3.222 ns), limit 0.60
    PASS insertion cfg_clk      0.712 ns (0.748 ns late with derate), limit 2.70
    PASS skew cfg_clk           0.043 ns (0.669 to 0.712 ns), limit 0.60
    PASS hold-area     823 hold buffers, 13439 um2, 1.18% of standard-cell area, limit under 8.0%
    PASS utilization   53.27% (cells 925001 um2, macros 788596 um2, core 3216606 um2), target 53.0% +/- 1.0
    PASS aspect        core 2122.08 x 1515.78 um, 1.4000:1, target 1.40:1 +/- 1%
    PASS pin-sides     231 signal ports, 0 off their planned side
    PASS scan-chains   8 chains of 938 to 939 flops, 7506 of 7506 scan flops stitched
    PASS: 4695 shifts through 8 chains, every bit out as shifted in
    PASS: 9 control outputs known from cycle 4 of reset through 50 cycles after release

The feed points written from the routed database equal the committed copy.
make signoff exited with an error, as it must with any check failing. The
whole run took 289 minutes.
