Cowbird-ENC interface
=====================

The block has two clock inputs, two resets, a coefficient stream in, a
compressed stream out, an AXI4-Lite slave for configuration, an interrupt
and the scan ports. This note gives what is seen at the ports and in the
registers. The coding itself, the packet format and the run state are in the
implementation plan, which this note follows.

Ports
-----

================  =====  =====  =========  ===========================================
port              dir    width  clock      function
================  =====  =====  =========  ===========================================
core_clk          in     1                 core clock, 120 MHz
cfg_clk           in     1                 configuration clock, core_clk / 2, aligned
core_rst_n        in     1      async      core domain reset, active low
cfg_rst_n         in     1      async      configuration domain reset, active low
s_coef_tdata      in     64     core_clk   one stripe column, row r in bits 16r+15:16r
s_coef_tvalid     in     1      core_clk   coefficient beat valid
s_coef_tlast      in     1      core_clk   last beat of a segment
s_coef_tready     out    1      core_clk   coefficient beat accepted
m_cmp_tdata       out    32     core_clk   compressed stream word
m_cmp_tvalid      out    1      core_clk   word valid
m_cmp_tlast       out    1      core_clk   last word of a packet
m_cmp_tready      in     1      core_clk   word accepted
s_axil_awaddr     in     12     cfg_clk    write address (byte address)
s_axil_awvalid    in     1      cfg_clk
s_axil_awready    out    1      cfg_clk
s_axil_wdata      in     32     cfg_clk
s_axil_wstrb      in     4      cfg_clk    byte strobes
s_axil_wvalid     in     1      cfg_clk
s_axil_wready     out    1      cfg_clk
s_axil_bresp      out    2      cfg_clk    OKAY 0, SLVERR 2, DECERR 3
s_axil_bvalid     out    1      cfg_clk
s_axil_bready     in     1      cfg_clk
s_axil_araddr     in     12     cfg_clk    read address (byte address)
s_axil_arvalid    in     1      cfg_clk
s_axil_arready    out    1      cfg_clk
s_axil_rdata      out    32     cfg_clk
s_axil_rresp      out    2      cfg_clk    OKAY 0, SLVERR 2, DECERR 3
s_axil_rvalid     out    1      cfg_clk
s_axil_rready     in     1      cfg_clk
irq               out    1      cfg_clk    DONE and IRQ_ENABLE, registered
test_mode         in     1      static     1 in scan test
scan_en           in     1      shift clk  scan shift enable
scan_in           in     8      shift clk  scan chain inputs
scan_out          out    8      shift clk  scan chain outputs
================  =====  =====  =========  ===========================================

Both streams follow AXI4-Stream. A beat moves on a rising core_clk edge with
tvalid and tready both high. Every output is driven from a register, so no
input reaches an output in the same cycle. s_coef_tready comes from a
register behind a skid buffer. m_cmp_tready reaches only a skid buffer of two
words (the output register and one skid register) and a register of its own,
and the rest of the merger works from those registers. The stream still moves
one word per cycle while m_cmp_tready stays high, except around abort words
(see Compressed stream).

The chip must deliver the rising edges of core_clk and cfg_clk to their
ports within 0.2 ns of each other, either way.

Resets
------

Each reset port is sampled by two flops on its own domain's clock, and has
no other path into the block outside scan test. A domain enters reset just
after the second edge of its clock that samples its port low, and leaves it
just after the second edge that samples the port high. A port that changes
close to an edge can take one edge more. Each domain watches the other's
reset through two more flops on its own clock. Each reset must be held low
for at least eight core_clk cycles. When both resets are asserted, their
ports must be low together for at least eight core_clk cycles, and the
receiver of the compressed stream must be reset with them. Otherwise
core_rst_n may fall only eight or more core_clk cycles after cfg_rst_n
rises.

===============================  ==================================================
state                            from (just after) and to (just after)
===============================  ==================================================
core domain in reset             second core_clk edge that samples core_rst_n low,
                                 to the second that samples it high
cfg domain in reset              second cfg_clk edge that samples cfg_rst_n low, to
                                 the second that samples it high
slave sees the core in reset     second cfg_clk edge after the core domain enters
                                 reset, to the second after it leaves
core sees the cfg side in reset  second core_clk edge after the cfg domain enters
                                 reset, to the second after it leaves
===============================  ==================================================

While the core domain is in reset, s_coef_tready and m_cmp_tvalid are low.
While the cfg domain is in reset, the AXI4-Lite ready and valid outputs and
irq are low. Until then every port works normally, so a coefficient beat, a
compressed word or an AXI4-Lite handshake still completes at the first two
edges that sample a reset port low. The merger counts such words when it
closes a cut packet.

While the slave sees the core in reset, it answers SLVERR for every access
but IRQ_ENABLE. After a core reset, counting from the first cfg_clk edge
that samples core_rst_n high, an access whose address handshake (awready or
arready high with its valid) falls on the fourth cfg_clk edge or later is
carried out normally, and one on an earlier edge gets SLVERR. The slave
decides the response from its view before the handshake edge, and that view
clears just after the third edge.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide and accessed as
a whole word (awaddr and araddr bits 1:0 are ignored). Unmapped addresses
answer DECERR and change nothing. Writes to read-only registers answer OKAY
and change nothing. Bits that the table does not name read as zero. A write
changes a field only when the strobe of its byte is set, and ignores bits
that the table does not name and RUN.

=======  ==========  ======  ===================================================
offset   name        access  fields
=======  ==========  ======  ===================================================
0x000    CONTROL     R/W     7:0 COUNT (write starts a run), 31 RUN (read only)
0x004    STATUS      R       7:0 TAKEN, 15:8 FINISHED, 23:16 DROPPED, 31 RUN
0x008    IRQ_STATUS  R/W1C   0 DONE
0x00C    IRQ_ENABLE  R/W     0 ENABLE (in the cfg_clk domain)
0x010    INFO        R       3:0 LANES
0x400    TABLE       R/W     256 words, descriptor i at 0x400 + 8i and 0x404 + 8i
=======  ==========  ======  ===================================================

- CONTROL. A write with wstrb bit 0 set and COUNT from 1 to 128 starts a run
  when the block is idle (RUN clear and FINISHED equal to the last COUNT, which
  holds after reset). Any other COUNT, or a write while a run is active or
  unfinished, answers SLVERR and changes nothing. A write with wstrb bit 0
  clear answers OKAY and changes nothing. A read gives the last COUNT and RUN.
- STATUS. TAKEN counts segments whose last beat was accepted, FINISHED
  segments whose last packet has left, DROPPED dropped segments. DROPPED
  counts a dropped segment when TAKEN counts it. A start clears all three. A first segment after a core reset that is discarded
  (implementation plan, Ingest and dropped segments) counts in none of them.
- IRQ_STATUS. DONE is set when FINISHED reaches COUNT in a run. Writing a one
  to bit 0 (with wstrb bit 0) clears it. A start clears it too, and irq is
  low from the cfg_clk edge at which the start's write response is given.
  Because a start is refused until every segment of the last run has
  finished, DONE and irq always belong to one run.
- IRQ_ENABLE. irq is DONE AND ENABLE, registered on cfg_clk. A cfg reset
  clears ENABLE.
- TABLE. Word *w* of the table at ``0x400 + 4w``. Writes honour the byte
  strobes. A write while RUN is set answers SLVERR and changes nothing.

A read whose address handshake comes ten or more core_clk cycles after an
event shows it. The events are the last beat of a segment accepted (TAKEN,
DROPPED, and RUN once the last descriptor has been read), and the last word
of a segment's last packet taken (FINISHED and DONE).

Access rules
------------

Each AXI4-Lite access is accepted whole. A write needs its address and data
together, and the slave takes both in the same cycle. At most one access is
in progress. When a write and a read are both offered in the same cycle the
write is taken first. An access other than IRQ_ENABLE is carried out in the
core clock domain, so its response comes several cycles after it is taken.
During a core reset the slave still takes accesses, because it is in the cfg
domain, and answers SLVERR for all but IRQ_ENABLE while it sees the core in
reset (see Resets). Only a cfg reset holds its ready signals low.

Where requests meet on one resource the outcome is fixed as follows.

+----------------------------------------------+------------------------------------------------------+
| case                                         | outcome                                              |
+==============================================+======================================================+
| table write while RUN is set                 | SLVERR, table unchanged                              |
+----------------------------------------------+------------------------------------------------------+
| table read while the scheduler reads         | the AXI4-Lite read waits, then returns the word      |
+----------------------------------------------+------------------------------------------------------+
| table read during a run                      | allowed, returns the stored word                     |
+----------------------------------------------+------------------------------------------------------+
| CONTROL start while a run is active or its   | SLVERR, nothing changes                              |
| segments are not all finished                |                                                      |
+----------------------------------------------+------------------------------------------------------+
| two reservations of slots in one cycle       | slots numbered in bin order (see the plan)           |
+----------------------------------------------+------------------------------------------------------+
| any access except IRQ_ENABLE while the slave | SLVERR, nothing changes (unmapped ones too)          |
| sees the core in reset                       |                                                      |
+----------------------------------------------+------------------------------------------------------+
| access waiting for the core when the slave   | SLVERR and not carried out, or its own response if   |
| sees it reset                                | the core had already acknowledged it                 |
+----------------------------------------------+------------------------------------------------------+
| access in progress when cfg resets           | no response. It is carried out if its handshake came |
|                                              | before the cfg domain entered reset, unless it was   |
|                                              | answered SLVERR or the core was in reset too.        |
+----------------------------------------------+------------------------------------------------------+
| first access after the slave sees the end of | carried out normally (earlier ones get SLVERR, see   |
| a core reset                                 | Resets)                                              |
+----------------------------------------------+------------------------------------------------------+
| first access after a cfg reset ends          | carried out normally                                 |
+----------------------------------------------+------------------------------------------------------+
| beat, word or handshake at the first two     | completes normally, because its domain is not yet in |
| edges that sample a reset port low           | reset                                                |
+----------------------------------------------+------------------------------------------------------+
| coefficient beat in the first cycle after a  | refused (tready low) until RUN is set again, because |
| core reset ends                              | a core reset clears the run state                    |
+----------------------------------------------+------------------------------------------------------+
| first segment after a core reset, ending at  | beats accepted, then discarded with no descriptor,   |
| a tlast before its 512th beat                | packet or count (implementation plan, Ingest and     |
|                                              | dropped segments)                                    |
+----------------------------------------------+------------------------------------------------------+
| compressed word in the first cycle after a   | abort words if a packet was cut (plan, Packets),     |
| core reset ends                              | otherwise nothing until new segments are coded       |
+----------------------------------------------+------------------------------------------------------+
| DONE set and written one to clear in one     | DONE stays set                                       |
| cycle                                        |                                                      |
+----------------------------------------------+------------------------------------------------------+
| table write after the last segment of a run  | allowed once RUN is clear, which is after the        |
| is taken                                     | scheduler has read the last descriptor               |
+----------------------------------------------+------------------------------------------------------+

Compressed stream
-----------------

Packets, their header, status and region words, and the abort word are
defined in the implementation plan (Packets). Packets of one segment leave
in order. Packets of different segments interleave in an order that depends
on timing, so a receiver sorts them by the SEGMENT field.

After a core reset that cut a packet, the first abort word is offered at
the first core_clk edge after the core domain leaves reset, and the abort
words leave one at a time.
The merger counts a taken word a cycle after its handshake, from its own
register of m_cmp_tready, and offers the next abort word only then, so
m_cmp_tvalid is low for at most one cycle between abort words. The abort
state ends in a register that is set from the count of the abort word with
tlast, so a word that is already waiting follows that word with at most two
cycles of m_cmp_tvalid low. Neither gap depends on m_cmp_tready, because the
output register is empty once an abort word has been taken.
