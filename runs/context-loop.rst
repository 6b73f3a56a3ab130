Context loop alone
==================

The context loop was written first and synthesized alone at the slow corner
(yosys with the ABC area script, OpenSTA at 8.333 ns with 0.25 ns
uncertainty and 5% derates, no wires), before the rest of the lane was built
round it.

================  =======  =====  ============================================
module            cells    flops  worst path
================  =======  =====  ============================================
context_loop      1,125    178    state to state through both chained updates,
                                  3.34 ns arrival, 4.5 ns slack
lane_window       712      154    2.6 ns inside, 5.7 ns slack from read data
lane_context      356      38     4.5 ns slack from the window
lane_scan         150      47     2.6 ns
================  =======  =====  ============================================

The loop (read the states of the pair's contexts, two chained updates in each
table, coder select, write back) is about a third of the period, so it was
kept in one cycle as planned. These figures are from the module runs on the
RTL as first written, not from the flow.
