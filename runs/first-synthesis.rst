First synthesis and the lane count
==================================

Run ``first-synthesis`` took the complete RTL of commit 9d93581 (four lanes,
nine macros) through ORFS synthesis (hierarchical, ABC area script), the
floorplan and placement.

The count came out at about twice the specification's 31,500 instances.

=========================  ===========  =====================================
item                       cells        source
=========================  ===========  =====================================
bin coder, m = 0 .. 5      518 .. 1143  synth_stat.txt, per instance
16 coders of one lane      13,600       sum of the above
placed design              80,472       check_floorplan.tcl, lane regions
=========================  ===========  =====================================

Each of the 16 coders of a lane carried a complete four-bin datapath, with a
32-bit rotator and a spill register, although at most four coders are active
in a cycle. We rewrote the coders to pack codewords byte by byte into
clock-gated byte registers, and to code the rare pair that gives one coder
more than 8 bits over extra cycles. That took the coders and interleaver
from 17,069 to 10,465 cells per lane (module synthesis with the same ABC
script).

A flat synthesis of the smaller coders still gave 55,192 cells with three
lanes (42,941 without buffers), so four lanes would stay near 70,000. We set
LANES to three, the specification's fallback, which comes nearest to 31,500.
Throughput follows: the workload run measures 4,283.2 cycles between segment
completions with three lanes, 12,850 per lane against the bound of 13,000.

Not done in this run: no timing was read, because the four-lane netlist was
replaced before its placement was analysed.
