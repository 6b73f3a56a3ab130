Interleaver timing, first RTL attempt
=====================================

All 219 setup misses of run ``route7`` after the tree lie in the interleaver
and its coders, and on global-route parasitics (run2) the same classes miss
by up to 2.2 ns. The paths run through about ten levels of single-drive
complex gates (the kit has a221oi, nand3, nand4 and o21ai only at drive 1),
with 0.7 to 0.9 ns slews:

::

    -1.096   25  u_interleaver/pending[*] -> u_interleaver/buffer_data[*]/D
    -0.997   37  u_coder/holds_next -> u_coder/current_slot[*]/D
    -0.639   67  u_interleaver/coder_select[*] -> u_coder/current_slot[*]/D
    -0.590    1  u_interleaver/span_floor[*] -> u_interleaver/span_over/D

Change
------

Branch ``rtl-interleaver-timing`` (d9163a7) holds the attempt. It is not on
main.

- Write queue: the lowest coder with a complete word is kept as a one-hot
  register, loaded from the same next value as ``pending``, and the padding
  of a word is applied after the write register.
- Slot numbers: a coder that reserves writes slot *n* straight from a
  register. When an earlier bin of the same step also reserved, the
  interleaver sets a fix flag and the coder rewrites its slot in the next
  cycle, before any rule can read it.
- Reservation test for m of 2 and more: the bins that open a source word and
  the code bits before each bin are worked out directly, without the chain
  of run counter steps.

Results
-------

At global placement after repair_design, slow corner, ideal clocks, worst
slack into each endpoint group (ns). Before is the placement of run
``clean-585ef88`` (same RTL as main before this change, older flow scripts).

===========================================  ======  =====
endpoint group                               before  after
===========================================  ======  =====
write word registers                         -5.21   >+1.0
current_slot                                 -5.37   -0.78
next_slot                                    -5.26   -0.69
span_over                                    -6.36   -3.61
span_floor to force_target                   -4.96   -2.31
over_budget                                  -6.93   -3.79
words_reserved                               -6.00   -3.99
write_pick (new)                             n/a     -1.98
queue_ready                                  -1.26   -1.88
pending                                      -0.61   -1.43
design total negative slack                  -3,994  -627
===========================================  ======  =====

- Bench: 16 of 16, lane_segment_cycles 12,850.5 before and after, steady
  start and end times equal to the nanosecond. A cycle monitor bound in a
  scratch build (not kept) matched every reorder-buffer write and pair
  accept of all twelve runs for a version without the span change. For the
  version kept, the merger drains one word a cycle earlier in
  ``test=fullbuffer`` although the interleaver's outputs match; the cause
  was not found.
- Mutants 27 of 30 and 20 of 20. The new survivor is the full-run term of
  the new bit count (bin_coder.sv line 220) stuck at 0 in coder 11 of lane 1
  (m = 3). It is reachable (a run of 8 ends and a new source word starts in
  the same pair, with the word at 28 bits), so it needs a new bench vector.
- 61,361 cells at synthesis (+1,597) and 858,588 um2 of standard cells
  (+3.8%). Utilization at global placement reads 54.22%, outside the
  floorplan check's 53% +- 1, and the die is fixed at RTL freeze.
- Not measured after the tree or on routed parasitics.

Second pass
-----------

Commit e0fc9e7 on the branch, and 7da7dd1 with main's other RTL:

- Slot offsets: the interleaver keeps a two-bit register per coder with the
  reservations ahead of it in the last step, and the coder adds it to its
  slot in the next cycle. This replaces the fix flags and removes 44 flops
  per lane.
- The coders' reservation and completion tests (m of 2 and more) are sums of
  terms on registers, with no run counter chain, adder or 16-way select.
- ``over_budget``, ``room`` and ``span_over`` are picked with "at least k
  reservations" terms, since each rule only grows or only shrinks with the
  growth. ``words_reserved`` and ``span_floor`` add the reservations to their
  low three bits, and a carry picks the upper bits or their increment.
- The flush pick uses the write pick's lowest-bit function, and each coder's
  LPS copy is loaded only when a pair is taken.

Slow corner, ideal clocks, worst slack per endpoint group (ns). "After
repair_design" reruns the resize step on each version's global placement,
"after setup repair" is the flow's 3_4_place_resized database. Separate
placements of similar RTL moved groups by 0.5 to 1 ns.

============================  =============  =============  ==============  ==============
endpoint group                d9163a7,       7da7dd1,       d9163a7, after  7da7dd1, after
                              repair_design  repair_design  setup repair    setup repair
============================  =============  =============  ==============  ==============
words_reserved                -3.99          -1.86          -0.79           +0.11
over_budget                   -3.79          -1.85          -0.71           +0.10
span_over                     -3.61          -1.93          +0.11           +0.10
span_floor                    -3.25          -1.74          -0.05           +0.16
room                          -2.86          -1.88          -0.46           +0.11
write_pick                    -2.12          -1.23          +0.63           +0.59
pending                       -1.58          -0.24          +1.31           +1.73
coder_select                  -2.67          -3.05          +0.21           +0.22
current_slot                  -0.78          -2.86          +0.42           +0.11
design WNS                    -3.99          -3.05          -0.79           +0.07
design TNS                    -1,297         -1,912         -5.27           0.00
============================  =============  =============  ==============  ==============

The 7da7dd1 columns were measured on the version just before it, which
still fed ``lane_enable`` into the slot-fix adder. The last step, which takes
it off that path, was not placed on its own.

- Utilization at global placement 53.77% (floorplan check passes), standard
  cells at synthesis +2.4% against main.
- Bench 16 of 16. A scratch bench logged every event at each lane's boundary
  (pair accept, buffer writes, words reserved, ready and drained, drain
  reads, stop fields, segment state) in all twelve runs, and main's RTL and
  this one gave identical logs. The cycle difference reported for
  ``test=fullbuffer`` above did not come back, with d9163a7 either, in four
  seeds, so we take it to have come from the first scratch monitor. That is
  not proved.
- A lockstep random test of the coder against main's ran 2 million cycles for
  m = 0 to 5 without a mismatch (scratch, not kept).
- Mutants 28 of 30 and 20 of 20 with the new vector of ``test=skew`` (the
  upper sign bin and the lower refinement bin of one pair at coder 8, both
  LPS, after a run). The two survivors are proved by proofs/mutant_proof.py
  (lost-reset, and fill-test retargeted to entry 9 of the m = 3 coder).

Next
----

Run ``runC`` took main's RTL with 7da7dd1 (c94e89c) through the flow:

==================================  ==========================  ==========================
figure, slow                        runB (RTL before 7da7dd1)   runC (7da7dd1)
==================================  ==========================  ==========================
after the tree, flow's estimate     -0.707 ns                   -1.085 ns (``room``)
routed, sign-off's extraction       -3.594 ns, TNS -612 ns      -3.709 ns, TNS -267 ns
after the ECO stage's repair        -0.450 ns, TNS -0.8 ns      -1.409 ns, TNS -26 ns
routed tree skew, both clocks       0.819 ns                    0.573 ns
==================================  ==========================  ==========================

The last two rows are the ECO script's own timing before its changes were
routed. The new RTL leaves far less total negative slack but a worse worst
path, the ``room`` rule pick of lane 0, which sizing cannot mend. That group
read +0.11 ns after the flow's placement repair, so it loses about 1.1 ns
through the tree, hold repair and legalization, and more once routed. It is
the next class to take apart in the RTL.

Registered fill tests (trial R1)
--------------------------------

Run runH's worst setup path at sign-off ran from lane 1 coder 15's
``fill_q[1]`` through the coder's fill tests and reservation terms, the
interleaver's OR of the sixteen coders' reservations and its count to
``words_reserved[8]``; on E8's global routes the worst ran from coder 11's
``fill_q[2]`` the same way, 7.94 ns of data through 27 cells, three of them
sg13g2_buf_1 fanout buffers on the fill register. Trial R1 (branch
``rtl-fill-tests``, runs/trials/R1-registered-fill-tests.patch, on 5a5eeca)
keeps, in each coder with runs of four or more (m of 2 to 5), the nine fill
tests that its terms read in registers of their own, loaded at each edge of
the fill register with the test of the value that it takes; coders 0 to 2
and the pad step's overflow still read the fill register's adders. The
outputs are cycle for cycle those of 5b89ca3 on the bench.

Its flow ran from synthesis at four threads (main's flow of 5a5eeca;
runI, the same flow on 5b89ca3, ran at eight):

====================================  ======================  ======================
figure, slow, flow's own              runI (5b89ca3)          R1
====================================  ======================  ======================
registers (clock pins)                7,723                   8,074
after placement repair                +0.056 ns               -0.485 ns
after the tree's repair (estimate)    -0.548 ns               -0.747 ns
global routes (scripts/grt_timing)    -0.694 ns, TNS -19.9    -0.533 ns, TNS -7.1
clock, estimate: core_clk latest      2.421 ns                2.499 ns
skew over both clocks, estimate       0.423 ns                0.588 ns
====================================  ======================  ======================

(runI's global-route figure is E6b's: runI's tree stage reproduced E6b's
figures exactly, clock-gates.rst.) After the tree, R1's worst path starts at
lane 0 coder 6's ``run_q[1]`` and ends at ``over_budget``: 4.7 ns of the
7.72 ns of data lie inside the coder, through sg13g2_o21ai_1 cells at 0.77
to 0.87 ns of slew and seven wire buffers, so the run counter's terms stand
where the fill tests stood. On global routes the worst is lane 1's
``words_reserved[7]`` again, at -0.533 ns.

Function checks on R1 (``make function`` at four threads): bench 16 of 16
(4,283.5 cycles a segment, as on 5b89ca3), coverage 3 of 3, mutants 2 of 2
with survivors 4 (lane.sv's ``status_top`` never reset, as on main) and 25,
a new one: bit 3 of the sum in coder 1's ``short_after`` (m of 1, logic that
R1 leaves as it is) stuck at 0. ``make mutant-proofs`` fails on R1: the
fill-test proof finds no sum for entry 9 in the m = 3 coder, which R1 no
longer has. Survivor 25 was not analysed.

Survivor 25 was analysed later on main's RTL, where coders 1 and 2 have m of
1. Clearing bit 3 of that sum changes the test only where fill plus k is
exactly 31, so the coder reserves one source word later. A coder-level
proof by the method of proofs/mutant_proof.py found entries 7 to 15
unchanged (a step brings such a coder at most 6 bits) and entries 1 to 6
observable. With the fault applied by a scratch copy of bin_coder.sv, main's
bench missed entries 3, 5 and 6 in every lane and both coders, and entry 4
in all but lane 0's coder 1. The mixed case now starts with five segments
that model/make_cases.py searches for, where such a coder starts a source
word with one free bit and another coder reserves before its next one,
three copies each. The bench fails on the fault at coder 1's entries 3 to 6
and coder 2's entries 3 and 4 in all three lanes, and passes on main
(``make function``: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with
survivors 4 and 17 as before). For coder 2's entries 5 and 6 no searched
segment had another coder's reservation in between, so those two are
neither tested nor proved.

R1 is not kept: its gain shows on global routes only, against a loss after
the tree, its clock spread on the estimate is near the limit, and its
mutant proof and new survivor are open. The deep part of the class is the
reservation's dependence on the run counter and fill tests of all sixteen
coders within one cycle, which a register in front of the tests only moves.
