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
========================================  =================================================  ===============================================

The floorplan and constraint checks were run on the build of commit
1197bdf, the model tests on commit 1a805e1, and the testbench cases on the
RTL of commit 9d93581 (the flipped bit and period) and 6330d46 (the mutant), and the four-state reset check on 703b92d.
