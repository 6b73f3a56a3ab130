Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, to see that
it fails.

========================================  =================================================  ===============================================
check                                     bad input                                          result
========================================  =================================================  ===============================================
floorplan check (scripts/                 ``EXPECT_UTILIZATION=55.9 make check-floorplan``   ``FAIL utilization 52.99% ... target 55.9%``,
check_floorplan.tcl)                      on the placed database of run three-lanes          ``FLOORPLAN CHECK FAIL (1)``, make exits non-zero
constraint check (flow/                   a copy of func.sdc with one port name misspelt     ``1 unmatched names, 1 unconstrained items``,
check_constraints.tcl)                                                                       FAIL
model decoder (model/test_model.py)       one flipped payload bit, a decoder without the     each mismatch is detected (four tests that
                                          pad rule, a decoder that takes a word only when    assert the failure)
                                          it runs out of bits, a wrong PAIRS field
testbench (tb/cowbird_enc_tb.sv)          one flipped expected bit, and a 10 ns period on    BENCH FAIL in each case
                                          the workload and core_reset runs
four-state reset check (scripts/           ``scripts/reset_x_check.sh +skip_reset`` and      ``FAIL: s_coef_tready is x``
reset_x_check.sh)                         ``+float_core_reset`` (no reset, or core_rst_n     before release, exit 1
                                          left at X)
throughput check in ``test=workload``     the interleaver's split condition stuck at one     segment_cycles x lanes = 14,520, BENCH FAIL
                                          (a mutant)
clock tree (scripts/clock_tree.tcl)       the first tree (three gate levels); a copy with    FAIL insertion core_clk 4.084 ns; FAIL
                                          lane 2's bank A_CLK and one cfg flop's CLK cut;    sinks ... 2 without one clock; cannot read
                                          a missing SPEF; ``EXPECT_MAX_SKEW=0.1``            file; cfg_clk skew FAIL; exit 1 each
hold-buffer area (scripts/                ``EXPECT_MAX_HOLD_SHARE=1.5`` on the trial tree;   FAIL hold-area 1.95%; FAIL naming 1368 of
hold_buffers.tcl)                         ``HOLD_PATTERN`` that matches no buffer            1368 delay cells not named
floorplan on a routed database            ``EXPECT_UTILIZATION=60``; a copy with             utilization FAIL; FAIL pin-sides ... 1 off
(``FLOW_STAGE=routed``)                   m_cmp_tvalid moved to the west edge                their planned side
feed points (scripts/power_sources.py)    a copy with one VSS strap cut to 40 um; an         FAIL: VSS: 1 straps have no feed point;
                                          offset that crosses no strap                       exit 1
scan shift (scripts/scan_shift.sh)        two SCD pins swapped; one SCE tied low;            chain lengths 826 to 938 FAIL; 1565 mismatches;
                                          test_mode held at 0; a chain ending on a           15052 mismatches and 1094 reset nets asserted;
                                          synchronizer's first stage                         chain 1 ends on the synchronizer first stage
reset entry (flow/check_constraints.tcl)  the placed database of 9977f7d, whose reset        14359 reset endpoints past a synchronizer,
                                          ports clear flops directly                         FAIL
cleared registers (flow/                  the clock domains of the two synchronizers         6665 not cleared by their own domain's
check_constraints.tcl)                    swapped in a copy of the check                     synchronizer, exit 1
directed runs fullbuffer, overlap,        one expected value broken in each (a flipped       BENCH FAIL in each; resync also fails on
resync, abort                             word, a start expected to pass, TAKEN 1, owed+2)   the RTL of 9977f7d (the cut segment took
                                                                                             descriptor 0)
regions (scripts/check_floorplan.tcl)     a copy of the placed database with one ingest      one cell lies outside u_ingest, FAIL regions,
                                          cell moved into lane 1's strip                     exit 1
utilization at placed sizes on a          ``FLOW_PLACED_ODB`` naming a file that does not    FAIL utilization placed database ... does not
routed database (scripts/                 exist; ``EXPECT_UTILIZATION=55``, both on runJ's   exist; FAIL utilization 53.69% ... target
check_floorplan.tcl)                      ECO database                                       55.0%; FLOORPLAN CHECK FAIL (1), exit 1 each
written SDC (scripts/                     the floorplan SDC that the flow of 585ef88 wrote   FAIL 2_floorplan.sdc: 2 of 4 exceptions lost
check_written_sdc.py)                     (run clean-585ef88)                                their objects; exit 1
abort word timing (tb/cowbird_enc_tb.sv,  the mutant runs/trials/skid-abort-delay.patch;     BENCH FAIL in test=abort, m_cmp_tvalid low for
runs test=abort and test=core_reset)      a copy of the bench with ``ABORT_SPACING`` 0       3 cycles after the last abort word, 2 allowed;
                                                                                             low for 1 cycle between abort words, 0 allowed,
                                                                                             in both runs
revision hold share and naming            ``HOLD_PATTERN='^eco_hold\d+$'``, base and ECO      FAIL hold-naming 621 of 621 delay cells not
(scripts/eco_targets.tcl)                 databases of run runY as base and revision         named; with the default pattern, PASS 0 of 621
clock tree on sign-off's extraction       no sign-off SPEF (an empty build)                  ``test -s ...slow_1p08V_125C.spef`` fails,
(``make check-clock-tree``,                                                                  make exits non-zero
``check-eco-clock-tree``)
bench tests reset_access and lanes_busy   the RTL of da269eb, before the mend of ea3c77f     BENCH FAIL: TABLE write with RUN set at offset
                                                                                             0 answered OKAY; the first beat of segment 3
                                                                                             accepted while all 3 lanes were busy
run-record excerpt (scripts/              a report.json with no checks; a path that does     ``error: ... no checks or no verdict``;
run_statuses.py)                          not exist                                          ``error: ... No such file``; exit 1 each
antenna on the GDS (scripts/              the layouts bare and diode_m3 of                   ``STRICT ANTENNA FAIL: 6 items fail``, 401.4 on
strict_antenna.py, ``make                 scripts/antenna_cases.py (no diode; a diode        Metal2 up, in each; diode_m1 passes; ``no deck
check-strict-antenna-cases``)             joined only through Metal3); PDK_ROOT naming no    at ...``; ``no GDS at ...``; ``klayout exited
                                          kit; a GDS that does not exist; a top cell that    with 1``; exit 1 each
                                          the GDS lacks
========================================  =================================================  ===============================================

The floorplan and constraint checks were run on the build of commit
1197bdf, the model tests on commit 1a805e1, and the testbench cases on the
RTL of commit 9d93581 (the flipped bit and period) and 6330d46 (the mutant), and the four-state reset check on 703b92d.

The checks added with the routed flow were run on the databases of this
session: the trial tree (RTL of 9977f7d) for the clock-tree, hold-buffer,
floorplan and feed-point checks, the placed and trial-tree netlists for the
scan shift, and the placed database of dc2f11c for the cleared-register
check.

The routed database's count at placed sizes (``FLOW_PLACED_ODB``) was run on
the ECO database and placed database of release run runJ, with the script
of the commit that added it: 53.69% at placed sizes (the placed database's
own figure), 53.83% at present sizes with the own tree's clock cells set
apart, where the check before counted those cells too and read 54.02%.

The abort word timing was run on the RTL of a922506 with the mutant
applied to a copy, and on the unchanged RTL, where it passes
(runs/skid-abort.rst).

The written-SDC check was run on the floorplan SDC of run clean-585ef88
(fails) and on the six SDC files, synthesis to clock tree, of runs grt-repair1
to route7, which share those stages (passes).

The revision hold-naming and clock-tree rows were run on run runY's
databases (ae092dc) while runY ran. On runY's ECO database and sign-off's
extraction the clock-tree check read 3.331 ns of core_clk insertion and
failed on its own, with no bad input (runs/runY.rst). The bench tests
were run on da269eb's RTL with the tests of 4d275b9.

The antenna check's rows were run on commit f82b011's scripts, in its
make target and by hand (runs/antenna.rst).
