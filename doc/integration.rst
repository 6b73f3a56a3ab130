Integration notes
=================

Cowbird-ENC is delivered to the chip as one hard block, ``cowbird_enc``, of
2,142.24 x 1,538.46 um, with three lanes and seven SRAM macros inside. It comes in two
revisions with the same outline, pins and supply straps. This note gives
what the chip must provide at the block's boundary and what it can rely on
there.

Figures taken from a layout are those of run runAA: a whole ``make
signoff`` from a clean clone of commit b739f70 (runs/runAA.rst), in which
both revisions gave ``SIGNOFF PASS``, and whose databases the views below
were built from. Release 1.1 is that commit and run (README). Where a
figure comes from an earlier run, the text names it. The README lists what
is open.

Revisions
---------

==================  ========================================  ========================================
                    base                                      ECO revision
==================  ========================================  ========================================
ships in            engineering model                         flight model
hold uncertainty    40 ps                                     60 ps
max transition      1.2 ns                                    0.8 ns
made by             the flow, from RTL to GDS                 a script on the routed base database
flow variant        base                                      revision
sign-off            signoff/cowbird_enc.toml                  signoff/cowbird_enc_eco.toml
==================  ========================================  ========================================

The ECO revision repairs hold and transition to the limits of the flight
model's radiation review. It adds
buffers and resizes cells, adding or moving at most 4% of the instances.
The RTL and logic, the clock tree and the placement of every other cell stay
as in the base revision. Setup uncertainty (250 ps), derates, budgets and
every other limit are the same in both. Each revision has its own netlist,
parasitics and timing models, and the chip must take those of the revision
that it builds.

Views
-----

``make views`` writes the base revision's views into build/views/eco/ (the
base revision's final database is the flow variant eco, the post-route ECO
stage's result).
The ECO revision's views go to build/views/revision/ with

::

    make views VIEWS_VARIANT=revision VIEWS_CONFIG=signoff/cowbird_enc_eco.toml \
        VIEWS_FUNC_SDC=build/eco/constraints/func.sdc \
        VIEWS_SHIFT_SDC=build/eco/constraints/shift.sdc

naming the SDC files that the revision's sign-off configuration reads. Both
were built so on run runI's databases (and before on runD's), and since
release 1.0 on the databases of runs runM (b076100), E19b (ba0bd5b), runX
(d561173) and runAA (b739f70); every Liberty check passed.

=============================  ===================================================================
file                           content
=============================  ===================================================================
cowbird_enc.gds                layout (the flow's 6_final.gds)
cowbird_enc.lef                abstract from write_abstract_lef, pins, supply straps, obstructions
                               on Metal1 to TopMetal1
cowbird_enc.v                  final netlist, flat (the flow's 6_final.v)
cowbird_enc_CORNER.lib         timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
cowbird_enc_CORNER.spef        parasitics at the same corners, from sign-off's extraction
cowbird_enc_func.sdc           func constraints, the ports' budgets
cowbird_enc_shift.sdc          shift constraints
=============================  ===================================================================

- Each timing model is written by write_timing_model in an openroad session
  of its own, with that corner's standard cells, the SRAMs' Liberty of the
  same corner (the kit's fast SRAM view is at -55 C) and that corner's SPEF.
  With several corners in one session, the fast model would take the slow
  corner's clock-to-output and hide hold misses at the top.
- The models are written from the func SDC with the driving cell taken off
  the clock ports, because write_timing_model adds the clock port's driver
  into every arc. They hold setup and hold at each timed input,
  clock-to-output at each output and the clock insertion as
  min_clock_tree_path and max_clock_tree_path.
- The target fails when a view can't be written. It then checks the three
  models against the abstract (scripts/views_liberty_check.py): every pin,
  a clock-to-output arc at every output, setup and hold at every timed
  input, and a fast clock-to-output below the slow one at every output.
- The SPEF and the models come from the flat database that sign-off
  exports, whose names the netlist shares. The netlist leaves out the
  layout's antenna diodes (174 in run clean-585ef88; the flow now also puts
  about 2,200 beside the SRAMs). Read against the netlist in OpenSTA, with
  the timer's path divider left at ``/``, the SPEF annotates every driven
  net but 10 that the diodes leave partly annotated, and warns only about
  the diodes' pins (clean-585ef88).
- The SDC files read the sign-off helper /opt/signoff/sdc.tcl, which counts
  each port budget from the mean clock arrival at the block's registers.
- The abstract carries no antenna figures. The chip must protect the nets
  that cross the block's edge itself, with an sg13g2_antennanp beside each
  block input and beside each gate that a block output drives.

``make views-timing`` writes the worst setup and hold path of every mode and
corner from a sign-off run's timing reports (scripts/views_timing_excerpt.py),
and ``make views-clocks`` the insertion table below.

Clocks
------

========  ===================================  ===============================
clock     func                                 shift
========  ===================================  ===============================
core_clk  120 MHz (8.333 ns)                   20 MHz tester clock (50 ns)
cfg_clk   60 MHz, core_clk divided by 2        the same tester clock
========  ===================================  ===============================

- cfg_clk must be core_clk divided by two in the chip's clock generator,
  with rising edges aligned. The block times every path between the two
  clocks as synchronous and has no synchronizer on the register handshake,
  so a cfg_clk from another source is not supported.
- The rising edges of core_clk and cfg_clk must reach their ports within
  0.2 ns of each other, either way. The block adds that 0.2 ns to the setup
  and hold uncertainty of every path between the two clocks, in both modes.
- Both clock ports are driven by an sg13g2_buf_4 in the block's timing.

The top balances the wavelet block and the DMA against the insertion delay
below. It is the arrival of the rising edge at every register and SRAM clock
pin, counted from the clock port with its sg13g2_buf_4 driver, with
propagated clocks, sign-off's parasitics of each corner and no derate
(``make views-clocks`` for each revision, on run runAA's databases of
commit b739f70, both signed off). Port budgets count from the mean. The
timing models give the insertion as write_timing_model computes it, without
the port's driver.

Base revision (engineering model):

========  ================  =====  ========  ========  ========
clock     corner            sinks  min (ns)  mean      max
========  ================  =====  ========  ========  ========
core_clk  slow_1p08V_125C   7,616  2.078     2.291     2.546
core_clk  typ_1p20V_25C     7,616  1.307     1.468     1.647
core_clk  fast_1p32V_m40C   7,616  0.873     1.004     1.148
cfg_clk   slow_1p08V_125C   109    2.172     2.201     2.390
cfg_clk   typ_1p20V_25C     109    1.374     1.404     1.519
cfg_clk   fast_1p32V_m40C   109    0.947     0.975     1.047
========  ================  =====  ========  ========  ========

ECO revision (flight model):

========  ================  =====  ========  ========  ========
clock     corner            sinks  min (ns)  mean      max
========  ================  =====  ========  ========  ========
core_clk  slow_1p08V_125C   7,616  2.079     2.292     2.563
core_clk  typ_1p20V_25C     7,616  1.308     1.469     1.648
core_clk  fast_1p32V_m40C   7,616  0.873     1.007     1.149
cfg_clk   slow_1p08V_125C   109    2.171     2.200     2.389
cfg_clk   typ_1p20V_25C     109    1.373     1.404     1.519
cfg_clk   fast_1p32V_m40C   109    0.946     0.974     1.046
========  ================  =====  ========  ========  ========

Against release 1.0 (run runI, 7,614 core_clk sinks), the RTL mends of
ea3c77f add two registers, and the tree puts each clock gate's tree root
beside its gate (Cowbird-ENC implementation plan, Clock tree). The core_clk
means are 26 ps earlier at slow (2.291 against 2.317 ns in the base), 25 ps
at typical and 21 ps at fast; the cfg_clk means are within 9 ps. A top
balanced to release 1.0's figures must take the new ones: the SDC counts
each port budget from the mean that sign-off measures, so the block's
budgets follow by themselves, but the top's own tree does not.

The specification allows at most 2.7 ns of insertion and 0.6 ns of skew at
the slow corner. cfg_clk is balanced to core_clk: their means lie 0.09 ns
apart at the slow corner. The project's own check (scripts/clock_tree.tcl,
``make check-clock-tree`` and, for the ECO revision, ``make
check-eco-clock-tree``) reads sign-off's slow extraction of each revision
and counts the spread over both clocks' sinks:

================================  ===========  ===========  ====================
database                          insertion    skew, both   verdict
                                  core_clk     clocks
================================  ===========  ===========  ====================
runX base (d561173)               2.680 ns     0.539 ns     passes
runY base (ae092dc)               3.331 ns     1.260 ns     fails
runY ECO revision                 3.327 ns     1.253 ns     fails
runAA base (b739f70)              2.546 ns     0.468 ns     passes
runAA ECO revision                2.563 ns     0.484 ns     passes
================================  ===========  ===========  ====================

runY's latest sinks were the byte registers of lane 1's coder 0, behind a
clock gate that drove 256 um to the root of its own tree. Since 6515500 the
flow puts every gate tree root beside its gate, and runAA was built that
way.

Ports
-----

Input and output delays count from the mean clock arrival at the block's
registers, so a budget is the time that the chip's side of a path takes from
the clock edge at those registers. Every input is driven by an sg13g2_buf_4
and every output carries 20 fF in the block's timing. Every output comes
from a register, and no path runs from an input to an output inside the
block.

==================================  ====  ========  =====================  =====================
ports                               dir   clock     func max / min (ns)    shift max / min (ns)
==================================  ====  ========  =====================  =====================
s_coef_tdata[63:0], tvalid, tlast   in    core_clk  3.7 / 0.0              10.0 / 0.0
s_coef_tready                       out   core_clk  3.3 / 0.0              10.0 / 0.0
m_cmp_tdata[31:0], tvalid, tlast    out   core_clk  4.2 / 0.0              10.0 / 0.0
m_cmp_tready                        in    core_clk  3.3 / 0.0              10.0 / 0.0
s_axil_* inputs                     in    cfg_clk   6.7 / 0.0              10.0 / 0.0
s_axil_* outputs, irq               out   cfg_clk   6.7 / 0.0              10.0 / 0.0
scan_in[7:0]                        in    core_clk  2.0 / 0.0              10.0 / 0.0
scan_out[7:0]                       out   core_clk  2.0 / 0.0              10.0 / 0.0
core_rst_n, cfg_rst_n               in    none      8.0 to the first       8.0 to the first
                                                    synchronizer flop      synchronizer flop
test_mode, scan_en                  in    none      0 by case analysis     1 by case analysis
==================================  ====  ========  =====================  =====================

s_coef_tready is registered behind a skid buffer. m_cmp_tready reaches only
a skid buffer of two words (the output register and one skid register) and a
register of its own, so its 3.3 ns input delay leaves about 5 ns for their
enables. AXI4-Lite address bits 1:0 are not read.
The reset ports have no hold check.

Resets
------

- core_rst_n and cfg_rst_n are active low and may change at any time. Each
  is sampled by two flops on its own domain's clock, which synchronize
  assertion as well as release. A domain enters reset two of its own clock
  edges after its port falls and leaves it two edges after the port rises
  (one edge more when the port changes close to an edge). Both clocks must
  run while a reset is low.
- Each reset must be held low for at least eight core_clk cycles.
- While the core domain is in reset, s_coef_tready and m_cmp_tvalid are low.
  The descriptor table keeps its contents. The AXI4-Lite slave still answers
  and gives SLVERR for every address but IRQ_ENABLE until it sees the core
  out of reset.
- While the cfg domain is in reset, the AXI4-Lite ready and valid outputs
  and irq are low, and IRQ_ENABLE is cleared. Coding continues.
- The coefficient source need not be reset with the block. After a core
  reset, a first segment that ends at a tlast before its 512th beat is taken
  as the rest of a segment that the reset cut, and is discarded.
- When both resets are asserted, their ports must be low together for at
  least eight core_clk cycles, and the receiver of the compressed stream
  must be reset with them. Otherwise core_rst_n may fall only eight or more
  core_clk cycles after cfg_rst_n rises. Only a reset of both clears the
  block's record of a packet cut by a core reset.

The cycle-exact behaviour is given in Cowbird-ENC interface, section Resets.

Scan and test
-------------

- test_mode is static: 0 in function, 1 in scan test. At 1 each reset
  synchronizer passes its port straight through, and the tester holds both
  reset ports high for the whole test.
- scan_en at 1 shifts every chain and opens every clock gate.
- Eight chains run from scan_in[i] to scan_out[i], with 964 or 965 flops
  each and every flop of the block on one (7,715 in run runAA). The final
  netlist gives their order.
- In shift the tester drives one 20 MHz clock into both clock ports. It
  drives the inputs and strobes the outputs within 10 ns of the shift edge.

Pins and layers
---------------

Signal pins are 0.2 x 0.72 um, on Metal2 along the south edge and on Metal3
along the west and east edges. Regions are counted from the southwest
corner, as flow/pins.tcl sets them. The last column gives where the pins
lie in clean-585ef88.

=======================================  =====  ======  ================  ==================
ports                                    edge   layer   region (um)       placed (um)
=======================================  =====  ======  ================  ==================
core_clk, cfg_clk                        south  Metal2  10 to 40          21.6, 39.8
core_rst_n, cfg_rst_n                    south  Metal2  40 to 80          79.2, 78.2
test_mode, scan_en, scan_in, scan_out    south  Metal2  80 to 300         80.2 to 299.0
s_axil_*, irq                            south  Metal2  300 to 1,442.2    300.0 to 1,441.4
s_coef_*                                 west   Metal3  250 to 1,488.5    575.0 to 1,169.7
m_cmp_*                                  east   Metal3  250 to 1,488.5    350.7 to 881.6
=======================================  =====  ======  ================  ==================

Signals inside the block use Metal2 to Metal5. TopMetal1 holds the block's
supply straps, and TopMetal2 is left to the chip.

Power
-----

The block's grid has Metal1 rails and TopMetal1 straps, joined by a via
stack wherever a rail crosses a strap of its net, and Metal5 straps over the
SRAMs only. The TopMetal1 straps are the supply pins VDD and VSS. They are
2.2 um wide, run the core's height (y = 11.12 to 1,527.75 um) and alternate
VSS and VDD every 37.8 um, 28 straps of each net, with centre lines at
x = 31.62 + 75.6k um (VSS) and x = 69.42 + 75.6k um (VDD). The SRAM
periphery and arrays run on the core supply.

The chip feeds the block where its TopMetal2 straps cross the TopMetal1
straps. We assume horizontal TopMetal2 straps 10 um wide, one VDD and one
VSS every 100 um, at y = 50 + 100k um (VDD) and y = 100 + 100k um (VSS) from
the block's south edge. That gives 15 chip straps and 420 feed points per
net, which scripts/power_sources.py writes for sign-off's IR analysis. A
chip with another pitch or offset must generate the feed points again with
its own figures (``--pitch``, ``--vdd-offset``, ``--vss-offset``).

The block's static IR drop limit of 3% of the supply per rail is its share,
counted from those feed points. The chip's own drop above them adds to it.
