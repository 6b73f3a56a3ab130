Timing-driven placement
=======================

Runs ``timing-driven`` and ``timing-virtual`` repeated run ``three-lanes``
(commit 6330d46) with timing-driven global placement, to see how much of the
-7.05 ns miss was unsized fanout buffering.

==================  ========  ========  =====================  ==================
run                 WNS (ns)  TNS (ns)  utilization at global  placement time
                                        placement
==================  ========  ========  =====================  ==================
three-lanes         -7.05     -6,152    52.99%                 2 min
timing-driven       -2.22     -496      57.4%                  6 min
timing-virtual      -5.94     -5,165    52.99%                 12 min
==================  ========  ========  =====================  ==================

With the repair buffers kept, the placer sized the fanout trees and the miss
fell to -2.22 ns, all of it inside the interleaver and its coders. That run
counts the buffers in the utilization at global placement (57.4%), which
breaks the specification's definition (cells and macros of the scan-replaced
netlist before repair). With virtual buffers the definition holds but the
gain is small and placement takes six times as long.

We kept timing-driven placement off. The remaining -2.22 ns is structural
(the accept path of the interleaver), and is being fixed in the RTL.
