Clock gates that the tree builder moved, and gates whose registers lie apart
==============================================================================

What the routed tree of run runH shows
---------------------------------------

Run runH (the whole build from a clean clone of 91d89d3, runs/release-1.0.rst)
fails the own clock check on its routed base database (scripts/clock_tree.tcl,
slow corner):

==============================  ==================  ==================
figure                          flow SPEF           sign-off SPEF
==============================  ==================  ==================
core_clk latest arrival         2.654 ns            2.770 ns
skew over both clocks           0.854 ns            0.880 ns
latest sinks                    lane 0 last_plane   lane 0 last_plane
earliest sinks                  lane 1 last_plane   lane 1 last_plane
next earliest / next latest     2.098 / 2.531 ns    2.146 / 2.625 ns
==============================  ==================  ==================

Without the eight last_plane registers the spread would be 0.43 ns (flow
SPEF) and 0.48 ns (sign-off SPEF). Both SPEF files name a net and an
instance that the database does not have under that name
(``clone_1_gen_lane\[1\].u_lane/u_descriptor_gate/u_cell``, STA-1648 and
STA-1650, 19 lines), so one net of the tree is read without its wire.

The cause, read from the databases of runH:

- Each lane's descriptor gate clocks 57 registers: 53 at the east end of the
  lane's strip (x 1,900 to 2,036 um) and the four last_plane registers at the
  west end (x 463 to 543 um), which the placer put beside the logic that reads
  them.
- Before it builds, the tree builder moves every clock gate that drives one
  of its root nets to the middle of that gate's registers, and clones a gate
  whose registers lie in groups a long wire apart (TritonCTS,
  cloneClockGaters; read in OpenROAD's source, not in its manual). In runH it
  moved lane 0's and lane 2's descriptor gates about 700 um west, to the
  middle of the two groups, and gave lane 1's gate a clone 1,450 um west of
  the gate, whose net is not one of the root nets and so got no tree.
- The trunk script had put a sg13g2_buf_4 beside each large gate (clock_gate_N),
  so that its registers can be balanced as a group. After the move, lane 0's
  buffer drove 0.19 pF to its gate with 0.31 ns of slew; lane 1's clone
  hung on the same buffer's net. Lane 0's last_plane registers, behind the
  moved gate, a four-level leaf tree and a clock-slew buffer, became the
  latest sinks; lane 1's, on the clone with no tree, the earliest.
- The same gap explains the clock-pin slew of runD: lane 1 coder 11's
  word_slot registers (171 ps at typical) sit some hundreds of um from the
  other registers of their word gate, on one leaf.

On runH's placement, 71 gates have registers in groups more than 300 um
apart (single linkage on Manhattan distance): the three descriptor gates and
the two status gates of lanes 0 and 2, 47 word gates (eight registers and
three word_slot registers) and 19 coder gates.

Trials, each from runH's placed database (3_place.odb, copied), judged at
global routing with the own clock check on the placement estimate and
scripts/grt_timing.tcl
-----------------------------------------------------------------------------

All at four threads except E3 (six); runH at eight.

=====  ============================================  ==============  ===========  ===================
run    change                                        core_clk latest skew, both   setup on global
                                                     (estimate)      clocks       routes (WNS / TNS)
=====  ============================================  ==============  ===========  ===================
runH   (main at 91d89d3)                             2.602 ns        0.616 ns     -0.568 / -13.4 ns
E3     clock-pin slew groups moved to a copy of      2.498 ns        0.509 ns     -0.649 / -17.4 ns
       their leaf driver instead of behind a buffer
E4     every gate on a root net FIRM while the       3.236 ns        1.163 ns     -0.639 / -18.7 ns
       builder runs (no move, no clone)
E5     after the builder, each large gate's buffer   2.597 ns        0.532 ns     -0.606 / -15.0 ns
       moves beside its gate; a clone gets a buffer
       and a balance group of its own
E6     E5, and before the tree each gate whose       2.422 ns        0.694 ns     -0.624 / -17.0 ns
       registers lie in groups over 300 um apart
       gets a copy at each further group
E6b    E6, with no copy for a register alone         2.421 ns        0.423 ns     -0.694 / -19.9 ns
E8     E6b, and each gated tree's root buffer        2.345 ns        0.421 ns     -0.740 / -24.6 ns
       farther than 20 um from its gate moves
       beside the gate
=====  ============================================  ==============  ===========  ===================

- E3 went on through routing. Its routed tree read 2.671 ns and 0.867 ns (flow
  SPEF) against runH's 2.654 ns and 0.854 ns: the same last_plane registers
  at both ends, so the change does not reach the cause. Its post-route ECO
  stage was stopped to free the cores for E4 and E5.
- E4 left the descriptor gates at the east end: the builder then ran one tree
  from there to the registers 1,500 um west, and lane 1's last_plane
  registers arrived at 3.236 ns. Rejected at global routing.
- E5 takes away both last_plane outliers on the estimate. Its first attempt
  stopped with EST-0104 (inconsistent parasitics state) at the first buffer
  insertion after the moves; a full placement estimate after the moves mended
  it.
- E6 leaves 74 copies and needs only one clock-pin slew buffer instead of 11
  to 13, and core_clk's spread falls to 0.596 ns; its earliest sinks were two
  registers that had a copy of their own (groups of one), with no tree below
  it, at 1.83 ns against 2.07 ns for the rest. E6 was run again with
  groups of one left on their gate's leaf (E6b).
- E6b: 70 gates, 72 copies; core_clk 2.097 to 2.421 ns (0.324 ns), cfg_clk
  2.188 to 2.520 ns, 0.423 ns over both clocks, against runH's 0.616 ns on
  the same estimate. The tree builder cloned nothing, and six large-gate
  buffers followed their gates. Setup on global routes reads 0.13 ns worse
  than runH's (-0.694 against -0.568 ns; TNS -19.9 against -13.4 ns), and
  the tree stage's own figure 0.13 ns worse too (-0.548 against -0.419 ns in
  E6 and in E6b). Its worst paths were not read; each copy loads its gate's enable net
  once more, which is one possible cause.

- E8 (on 4ccce31, main with E6b, branch exp-e8, runs/trials/E8-roots-follow-gates.patch):
  on runH's routed ECO database the gate of lane 1 coder 15 (sg13g2_slgcp_1)
  drove the root buffer of its tree 220 um away, 65 fF with 0.42 ns of slew
  on sign-off's extraction, and its fill register launched sign-off's worst
  setup path 0.48 ns after the words_reserved register that captured it.
  The 26 gates with the slowest output (of 394, flow SPEF) each drove a
  single root buffer, 61 to 220 um away. E8
  moved 126 root buffers (the farthest 171 um) beside their gates. core_clk's
  spread on the estimate fell from 0.324 ns to 0.246 ns and its latest sink
  from 2.421 to 2.345 ns; over both clocks the spread stays 0.421 ns, set by
  cfg_clk's two reset synchronizer registers at 2.520 ns (the rest of cfg_clk
  2.188 to 2.215 ns). The tree stage's own setup improved from -0.548 to
  -0.421 ns, but setup on global routes read -0.740 ns: the worst path,
  lane 1 coder 11's fill_q[2] to words_reserved[7], launches at 2.510 ns and
  is captured at 2.307 ns (with reconvergence), so 0.20 ns of it is skew, and
  its data path is 7.94 ns from the clock pin through 27 cells, three of them
  sg13g2_buf_1 fanout buffers on the fill register. Not kept in the flow on
  this evidence alone; not routed.
- Run runI's tree stage, on the same placement at eight threads, gave the
  same figures as E6b (2.421 ns, 0.423 ns; -0.548 ns after the tree). Routed,
  on runI's ECO database, the own check passes: core_clk latest 2.546 ns and
  0.445 ns over both clocks on the flow's extraction, 2.642 ns and 0.494 ns
  on sign-off's, against runH's 2.628 ns and 0.822 ns (flow). The estimate
  now reads the routed spread within 0.03 ns. Sign-off's setup got worse,
  though (-0.579 against -0.466 ns): the skew on the worst path fell from
  0.48 to 0.19 ns, and its data path grew by 0.40 ns (release-1.0.rst).

The estimate read runH's routed spread (0.854 ns) as 0.616 ns: the routed
figure, not the estimate, decides.
