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
(eco2_), run on runI's ECO database (flow variant eco) and timed on runI's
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
