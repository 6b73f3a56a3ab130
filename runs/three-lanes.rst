Three lanes through placement
=============================

Run ``three-lanes`` took commit 6330d46 (three lanes, seven macros) through
synthesis, floorplan, power grid, scan replacement, global and detailed
placement, and the scan stitch.

The floorplan targets hold. Lines from the floorplan check on the placed
database:

::

    PASS utilization   52.99% (cells 804048 um2, macros 788596 um2, core 3005321 um2), target 53.0% +/- 1.0
    PASS aspect        core 2049.12 x 1466.64 um, 1.3972:1, target 1.40:1 +/- 1%
    PASS orientation   3 lanes, 7 macros, 0 not as planned
    PASS regions       3 lane regions, 42238 cells, 0 outside their strip
    PASS scan-chains   8 chains of 869 to 869 flops, 6952 of 6952 scan flops stitched

Timing does not. The worst func path at the slow corner after detailed
placement is -7.05 ns (TNS -6,152 ns), from the interleaver's slot count
``words_reserved`` through its accept logic (span, budget and room checks),
``pair_accept`` and the context loop's output register enables:

::

    0.59   words_reserved[6]/Q
    3.46   four levels of sg13g2_buf_1 fanout buffers
    11.72  u_interleaver accept logic (about 20 gates and four more buffers)
    14.76  u_loop/pair_last/D, required 7.71

About half of the delay is fanout buffering by repair_design, which has no
timing repair before the clock tree in the stock flow. The other half is
structural: the accept condition is computed from the slot count in the same
cycle that it stalls the front end. The fix belongs in the RTL (conditions
computed a cycle ahead, duplicated count registers, a registered stall) and
in a timing repair at placement.
