Integration notes
=================

Cowbird-ENC is delivered as one hard block, ``cowbird_enc``, with its GDS,
LEF, Liberty views at the slow, typical and fast corners, the final netlist,
SPEF and the SDC of each mode. This note lists what the chip must provide and
what it can rely on at the block's boundary.

Clocks
------

- core_clk enters at the southwest corner of the block. The chip's clock
  generator sits off that corner and drives it at 120 MHz.
- cfg_clk enters beside core_clk. It must be core_clk divided by two in the
  clock generator, with rising edges aligned, because the block times every
  path between the two clocks as synchronous and has no synchronizer on the
  register handshake. A cfg_clk from another source is not supported.
- In scan shift both clock ports carry the same 20 MHz tester clock.
- The block's insertion delay from the clock port to its registers is at
  most 2.7 ns and its skew at most 0.6 ns at the slow corner, to balance with
  the wavelet block and the DMA.

Resets
------

- core_rst_n and cfg_rst_n are active low and may be asserted at any time.
  Each is released through a synchronizer in its own domain.
- Each reset must be held low for at least eight core_clk cycles, so that
  the other domain's view of it (a two-flop synchronizer) sees it.
- After a core reset the coefficient source must restart at a segment
  boundary. The block frames segments from the first beat after the reset.
- The receiver of the compressed stream must be reset whenever both domains
  are reset together, because that is the only event that clears the
  block's record of a packet cut by a core reset.
- In scan test the tester holds both reset ports high and test_mode at 1.

Port timing
-----------

Port budgets are set against the mean clock arrival at the block's port
registers, in functional mode. Every input is assumed to be driven by an
sg13g2_buf_4 and every output to carry 20 fF.

=========================  ===========  =====================  ======================
ports                      clock        input delay (max/min)  output delay (max/min)
=========================  ===========  =====================  ======================
s_coef_tdata, tvalid,      core_clk     3.7 / 0.0 ns
tlast
s_coef_tready              core_clk                            3.3 / 0.0 ns
m_cmp_tdata, tvalid,       core_clk                            4.2 / 0.0 ns
tlast
m_cmp_tready               core_clk     3.3 / 0.0 ns
s_axil_*                   cfg_clk      6.7 / 0.0 ns           6.7 / 0.0 ns
irq                        cfg_clk                             6.7 / 0.0 ns
=========================  ===========  =====================  ======================

Every port has a register right behind it. Both ready signals pass through
skid buffers, so no combinational path crosses the block.

Pins and layers
---------------

- Coefficient stream on the west edge, compressed stream on the east edge,
  AXI4-Lite and irq on the south edge, test ports on the south edge near the
  west end, resets on the south edge at the west end, clocks at the
  southwest corner.
- Signals use Metal2 to Metal5. The block's supply straps are on TopMetal1
  and are its supply pins. TopMetal2 is left free for the chip.

Power
-----

The block's grid has Metal1 rails, Metal5 straps and TopMetal1 straps. The
chip feeds it where its TopMetal2 straps cross the block's TopMetal1 straps.
The static IR drop limit of 3% of the supply per rail is the block's share,
counted from those feed points. The chip's own drop above them adds to it.
