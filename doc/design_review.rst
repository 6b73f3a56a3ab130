Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below came with a failing case that
they worked through the plan. The fixes are part of the implementation plan,
and each finding names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Coder 4 has 30 of 32 bits of its word used. Its source word starts at cycle t and its 5-bit codeword exists at t+2. Coder 9 takes slot 18 at t+1, coder 4 opens slot 19 at t+2. The decoder reads coder 9's word for coder 4's codeword.
     - A coder reserves a slot at the first bin of a source word when its free bits are fewer than its longest codeword, and the decoder asks for a word under the same test (plan, Slot reservation).
     - Every bench run, whose streams match the model's, which decodes them; run ``test=mixed`` on a segment built to hit this order, and ``test=skew`` with reservations behind others in a pair on every coder.
   * - DR-2
     - high
     - Four descriptors, segment 1 ends with tlast on beat 300 and is dropped. Later segments use the wrong descriptors, only three finish, and the interrupt never comes.
     - A dropped segment uses up its descriptor, counts as finished and leaves a header-only packet with CAUSE 2.
     - Run ``test=drops`` (early and missing tlast).
   * - DR-3
     - high
     - After three writes both toggles are 1. A core reset clears the copy and the third write repeats. A cfg reset clears the toggle while the core samples it and invents a write.
     - Handshake flops take their reset synchronously, each receiving copy follows its toggle while either domain is in reset, and the response waits for the core's acknowledge.
     - Runs ``test=core_reset`` and ``test=cfg_reset``, each after an odd and an even number of writes, with an access right after the reset, and ``test=reset_access`` (a TABLE write and register reads with their handshake at each edge from five before to five after a core reset starts).
   * - DR-4
     - high
     - In shift the reset synchronizer flops carry scan data, and a 0 reaching the last stage resets the domain in mid-shift.
     - With test_mode at 1 the synchronizer passes the reset port, which the tester holds inactive.
     - Scan shift simulation through all eight chains, with zeros through the synchronizers.
   * - DR-5
     - medium
     - A lane-level gate stops the bank while ingest fills it, and an idle lane's reorder buffer while words wait to leave. A coder padded without a bin keeps a stale word.
     - A lane's gate is open while filled, coding, flushing or sending. A coder's gate opens on a bin, a pad or a flush. SRAMs run on the ungated clock with MEN as enable.
     - Run ``test=workload`` and the fullbuffer run, on the RTL and on the netlists (gate-level simulation).
   * - DR-6
     - medium
     - A core reset after a header and 20 payload words drops tvalid without tlast, and the receiver joins the next packet to it.
     - A packet-open flag that core reset does not clear makes the merger send one abort word with tlast before any new header.
     - Run ``test=core_reset`` (reset during a packet).
   * - DR-7
     - medium
     - A fifth segment arrives with four descriptors loaded and is coded with a random descriptor. A table write meets a scheduler read with no defined winner.
     - A start with COUNT 1 to 128 sets the run state (others get SLVERR). s_coef_tready is low outside it, table writes during it get SLVERR, table reads wait behind scheduler reads.
     - Runs ``test=runstate`` (fifth segment, COUNT 0 and 129, table accesses during the run) and ``test=lanes_busy`` (a short segment right behind three that fill every lane is refused until a lane frees).
   * - DR-8
     - medium
     - Cells 0.66 mm2 and macros 1.035 mm2 give 52.95% of a 3.20 mm2 core. Scan replacement adds 0.094 mm2 after the outline is fixed, so the placed design reads 55.9%.
     - Utilization is counted on the scan-replaced netlist at placement, and the outline is sized from it.
     - The floorplan check in CI on the placed database.

Figures that the review recomputed and found consistent:

- One bank read a cycle, alternating the column and the stripe above, gives
  1,024 cycles a plane with no gap at stripe, subband or plane boundaries.
  12,288 + 512 cycles with a 1.5% margin is 12,992, within the 13,000 bound.
- The bank read at the slow corner (6.50 ns x 1.05 + 0.35 ns setup + 0.25 ns
  uncertainty) leaves about 0.8 ns for wire and clock skew, so the read
  registers must sit at the pins and share the bank's clock branch.
- The clock insertion from the southwest pin to the northeast corner is
  estimated at 2.2 to 2.5 ns at the slow corner. Skew between gated and free
  branches could not be settled by reading and needs a tree run.

Review of the detailed specification
------------------------------------

The detailed specification fixed rules that the reviewed plan left open (pad
limit, budget stop, status and region words, framing of dropped segments,
the handshake under resets). It was reviewed in the same way, with only the
requirements and the specification to hand, by working cases step by step
and with a small encoder and decoder written for the review. The review
found no fault in the coding rules themselves (reservation, pad, budget stop and
flush decoded exactly over 300 random bin streams) and the faults below,
all now fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - high
     - A core reset while the last word of a packet waits for tready. The single abort word makes the packet exactly as long as its header says, and a payload word can be 0xFFFFFFFF.
     - Abort words up to one more than the words owed, so a cut packet is always longer than its header says. The owed count survives a core reset like the packet-open flag.
     - Run ``test=core_reset``.
   * - SR-2
     - medium
     - The core carries out a table write and acknowledges it, then its reset starts. The cfg side sees the reset first and answers SLVERR for a write that was done. A toggle cleared by one reset alone looks like a new request or acknowledge.
     - Toggles and held fields are cleared only by both resets together. The cfg side takes an arrived acknowledge before answering SLVERR. Each side sees the other's reset through a two-flop synchronizer.
     - Runs ``test=core_reset`` and ``test=cfg_reset``.
   * - SR-3
     - medium
     - n = 445, d = 192 holds the pair with the span at 192: only 61 complete words at the head, the merger waits for 64, and the lane never resumes if pads wait for the pair.
     - Pads go on while the pair is held, so the span is at most 188 when the lane holds and at least 65 words can leave.
     - Run ``test=fullbuffer``.
   * - SR-4
     - medium
     - Four pads and four word completions in one cycle put eight words into a queue that was only checked for four.
     - A pad takes a cycle of its own, the queue has eight entries and a pair needs four free entries.
     - Runs ``test=fullbuffer`` and ``test=workload`` (throughput).
   * - SR-5
     - medium
     - A complete word still in the write queue lies below the oldest incomplete slot, and a merger bounded by that slot reads its stale predecessor.
     - A written flag per slot; the merger reads only written words.
     - Run ``test=fullbuffer``.
   * - SR-6
     - medium
     - COUNT = 2 and segment 0 has no tlast: discarding to the next tlast swallows segment 1, TAKEN stays 1 and the run never ends.
     - A segment ends at its first tlast or its 512th beat, whichever comes first, so a lost tlast costs one segment.
     - Run ``test=drops``.
   * - SR-7
     - low
     - "The previous segment's last packet" could serialize all lanes.
     - The lane waits only for its own previous segment.
     - Run ``test=workload`` (throughput).
   * - SR-8
     - low
     - A reset of both domains without the receiver clears the packet- open flag, and the cut packet joins the next one.
     - Stated as a limit at the ports: resets of both domains are low together for at least eight core_clk cycles and the receiver is reset with them, or else core_rst_n falls eight or more core_clk cycles after cfg_rst_n rises.
     - Integration notes.
   * - SR-9
     - low
     - Outcomes left open: DONE set against its clear, the last descriptor read against a table write, unmapped addresses in core reset, CAUSE when no plane is coded.
     - Set wins. RUN clears after the last descriptor read. SLVERR for every core-domain access in core reset. CAUSE 0 for a segment that codes no plane.
     - Run ``test=runstate``.

Third review: cases from a reading of the plan
----------------------------------------------

A third reading of the plan against the requirements raised six cases. Each
was worked against the detailed specification and given a directed run or
a check. Where the specification was silent it was settled there first.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - id
     - severity
     - failing case
     - outcome
     - covered by
   * - TR-1
     - high
     - A seldom used coder holds slot 40 open while slots 41 to 255 are reserved and the merger waits for 64 complete words. The lane hangs, or a pad placed when the buffer happens to be full depends on m_cmp_tready and the decoder loses step.
     - Already handled. The pad rule works on the span, which depends on the coded data alone, and keeps at least 65 complete words at the head whenever a pair is held, so the merger can always send a packet.
     - Run ``test=fullbuffer`` (the same segment under two tready patterns gives the same stream).
   * - TR-2
     - medium
     - core_clk and cfg_clk enter by separate ports with no limit on the difference of their edges, so a hold margin between the domains can be eaten by the chip's divider.
     - Fixed. The edges must reach the ports within 0.2 ns of each other, and both modes' constraints add 0.2 ns to the setup and hold uncertainty between the clocks.
     - Timing in both modes (``constraints/func.sdc``, ``constraints/shift.sdc``).
   * - TR-3
     - medium
     - A new run started once the old run has taken all its segments but before they finish shares the completion count, and raises irq before its own segments are coded.
     - Already handled. A start is refused with SLVERR until every segment of the last run has finished, so irq always belongs to one run.
     - Run ``test=overlap``.
   * - TR-4
     - high
     - A core reset in mid-segment leaves the rest of the segment in the wavelet block. It arrives first after the next start, is dropped with descriptor 0, and every later segment gets the wrong descriptor.
     - Fixed. After a core reset the first segment, if it ends at a tlast before its 512th beat, is discarded without a descriptor, count or packet.
     - Run ``test=resync``.
   * - TR-5
     - high
     - The reset ports cleared flops asynchronously, so an assertion near an edge could change the table address inside the SRAM's hold window, or be seen by one flop and not another. Timing did not cover it.
     - Fixed. Each reset_sync synchronizes assertion as well as release, and every clear is launched by a flop. The clear arcs are timed, with clears into registers of their own domain false because those are held in reset.
     - Reset entry check in the flow's constraint check, and func timing.
   * - TR-6
     - medium
     - A core reset after 19 of 20 payload words: one abort word with tlast makes the packet exactly as long as its header says, and the receiver takes it as data.
     - Already handled by SR-1. Abort words count against the words owed, so the cut packet ends one word longer than its header promises, and the packet-open flag and owed count are cleared only by a reset of both domains.
     - Run ``test=abort``.

Review of the pair split and the two-cycle pad
----------------------------------------------

Two rules were added to the specification after the reviews above: the
split of a pair that gives one coder more than eight bits, and the pad that
takes two cycles. They were reviewed in the same way, by a reader who had
only the requirements and the specification (the plan and the interface
note), with sixteen cases worked step by step. The review found no fault in
the coded stream, but the split was defined only by its cycle cost. Each
finding was settled against the RTL and the reference model, and the plan
now states what they do (sections Slot reservation, Pair split, Pad rule,
Budget stop and flush, Reorder buffer and Lane sequence).

The stream outcome of each case is checked by a model test in
``model/test_model.py``. Cases that can be reached from the ports are also
coded by the RTL in the bench run ``test=mixed``, whose segments 10 to 12
hold a split last pair, a budget stop after a split pair and a budget stop
before a due pad. Cycle counts were checked by a directed simulation of the
interleaver alone, fed with pairs of coder numbers and LPS flags and
compared word for word with the reference model: 21,000 random pairs, the
bins of C-1 to C-6, C-12 and C-13, the C-12 sequence itself and the pairs of
C-14. That simulation is not kept in the repository, and no kept test
checks the cycles of a single pair.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - id
     - severity
     - failing case
     - resolution
     - covered by
   * - PR-1
     - high
     - The split appeared only as a cost term. What counts toward the eight bits, which bins move and whether the stream changes were open.
     - Pair split section. The interleaver splits from coder numbers and LPS flags alone (two LPS with m of 4 or 5, three bins with two LPS and m = 3, three LPS with m = 2) and codes a split pair one bin per cycle. The stream does not change.
     - C-1 to C-6. Interleaver simulation: split pairs of 21,000 random pairs matched the rule, and every pair over eight bits was split.
   * - PR-2
     - high
     - The extra cycles had three readings, giving 3, 3 or 2 cycles for C-4 and 1, 2 or 2 for C-5.
     - None of the three. A split pair of *b* bins takes *b* cycles (C-2 adds 2, C-4 and C-5 add 3, C-13 adds 1). The m = 3 test also splits some pairs of exactly eight bits.
     - Interleaver simulation: split cycles equal the sum of ``b - 1`` over split pairs.
   * - PR-3
     - high
     - A pad, budget check or hold between the cycles of a split pair would move every later slot (C-12).
     - Not a design fault. The RTL evaluates these rules only before the first bin of a pair, and the Pair split section now says so.
     - ``test_pad_waits_for_the_whole_split_pair``. Interleaver simulation of C-12: span over 188 during the split, pad only before the next pair, words equal to the model's.
   * - PR-4
     - low
     - Slot order under a split was stated for one cycle only.
     - Slot reservation says bin order holds across the cycles of a split pair, and that a coder reserves at most once per pair. The interface note's row on two reservations in one cycle is unchanged.
     - ``test_split_pair_reserves_in_bin_order``, run ``test=skew``.
   * - PR-5
     - medium
     - How the split holds the context loop was not described.
     - Pair split section. The loop steps the states when it computes the coders, and waiting pairs stay in its output and held registers.
     - Every bench run (streams equal the model's with splits in ``test=skew`` and ``test=mixed``).
   * - PR-6
     - medium
     - A pad cost one cycle in the Pad rule and two in Lane sequence.
     - Two cycles whatever steps it uses, a test cycle and a step cycle. The span is tested again in the next cycle.
     - ``test_pad_that_spills_then_pad_of_the_next_word``, ``test_pad_with_zero_run_counter``. Interleaver simulation: two cycles for each of 26 pads in the random pairs.
   * - PR-7
     - medium
     - The cycle formula counted pads inside holds twice and left out write queue holds.
     - Lane sequence counts every cycle in which no pair starts once. The write queue is described as built: a step waits while more than one complete word waits, so ``w - 1`` cycles follow a step that completes *w* words. The eight-entry queue of the earlier text did not match the RTL.
     - ``test_added_cycles_of_the_workload_segments``. Interleaver simulation: queue holds equal the sum of ``w - 1`` (C-14: 3 cycles after four words).
   * - PR-8
     - low
     - The 65 complete words at the head hold only after the due pads are made.
     - Reorder buffer says so, with up to four pads first.
     - ``test_pads_while_the_pair_is_held``, run ``test=fullbuffer``.
   * - PR-9
     - low
     - Flush rate, its order after a split last pair and the scope of the eight-bit limit were open.
     - The flush starts after the last bin, completes one word per cycle, lowest coder first. Pads and flush steps write at most one codeword and are not split.
     - ``test_flush_after_a_split_last_pair``, run ``test=mixed`` segment 10.
   * - PR-10
     - medium
     - The "about 30 cycles" named no run, and the measured lane time was not defined.
     - Lane sequence gives 25 to 39 cycles on the workload segments from the model's events, and defines the lane time as the bench measures it.
     - ``test_added_cycles_of_the_workload_segments``, run ``test=workload`` (4,284.2 cycles a segment with three lanes, 12,852.6 per lane).
   * - PR-11
     - low
     - A decoder that counts a word complete once its bits are read skips a pad (C-15).
     - Pad rule: completion is counted as the encoder writes.
     - ``test_decoder_counts_a_word_complete_as_the_encoder_does``.

The cases and the tests that cover them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - case
     - outcome
     - covered by
   * - C-1
     - Two LPS bins give coder 7 exactly eight bits.
     - Not split, one cycle, no reservation.
     - ``test_eight_bits_to_one_coder_is_not_split``, interleaver simulation (cycles)
   * - C-2
     - A full run and two LPS give coder 7 nine bits, the third bin reserves.
     - Split, three cycles. Slot 12 completes at bin 2 and slot 40 is reserved at bin 3.
     - ``test_nine_bits_split_and_the_third_bin_reserves``, interleaver simulation (cycles)
   * - C-3
     - Two reservations of a split pair in different cycles.
     - Slot 100 is coder 15's and 101 coder 3's, in bin order.
     - ``test_split_pair_reserves_in_bin_order``, run ``test=skew``, interleaver simulation (cycles)
   * - C-4
     - Four LPS codewords to coder 15.
     - Four cycles, 24 bits, no reservation.
     - ``test_four_lps_codewords_to_one_coder``, interleaver simulation (cycles)
   * - C-5
     - Coders 15 and 12 each over eight bits.
     - Four cycles, no reservation.
     - ``test_two_coders_over_eight_bits_in_one_pair``, interleaver simulation (cycles)
   * - C-6
     - Three LPS codewords to coder 3 (m = 2).
     - Split, four cycles, nine bits.
     - ``test_three_lps_codewords_to_a_coder_with_m_two``, interleaver simulation (cycles)
   * - C-7
     - Budget edge on a split pair.
     - The split pair is coded once, the next pair stops with CAUSE 1 and PAIRS one past it.
     - ``test_budget_stop_after_a_split_pair``, run ``test=mixed`` segment 11
   * - C-8
     - Budget stop while a pad is due.
     - The stop comes first and the pad is never made.
     - ``test_budget_stop_comes_before_a_due_pad``, run ``test=mixed`` segment 12
   * - C-9
     - A pad whose codeword spills into the next word, then a pad of that word.
     - Two pads, four cycles.
     - ``test_pad_that_spills_then_pad_of_the_next_word``, run ``test=fullbuffer``
   * - C-10
     - A pad with a zero run counter.
     - Zero fill only, two cycles.
     - ``test_pad_with_zero_run_counter``
   * - C-11
     - Pads while the reorder buffer holds the pair.
     - Three pads, the third cuts a run. 73 complete words at the head after them.
     - ``test_pads_while_the_pair_is_held``, run ``test=fullbuffer``
   * - C-12
     - A split pair takes the span to 189 after its first bin.
     - No pad until the next pair. Slot 12 gets ``011`` and *n* stays 201.
     - ``test_pad_waits_for_the_whole_split_pair``, interleaver simulation
   * - C-13
     - Split last pair, then the flush.
     - Two cycles, then the flush. Coder 13 writes ``00101``.
     - ``test_flush_after_a_split_last_pair``, run ``test=mixed`` segment 10, interleaver simulation (cycles)
   * - C-14
     - Two pairs that complete four words each.
     - Each is followed by three hold cycles.
     - Interleaver simulation only
   * - C-15
     - The decoder reads a whole word at the first bin of an open source word.
     - The word stays incomplete and is padded.
     - ``test_decoder_counts_a_word_complete_as_the_encoder_does``
   * - C-16
     - Throughput of 12-plane segments.
     - 25 to 39 added cycles on the workload segments, 12,852.6 cycles per lane measured.
     - ``test_added_cycles_of_the_workload_segments``, run ``test=workload``

The model tests ran with ``make model-test`` (48 passed), and the bench with
``signoff run signoff/cowbird_enc.toml --only lock,design,bench`` (every
run passed, ``test=mixed`` with 13 segments). Each new model test was seen
to fail on a model with one rule changed (pad before the budget check, span
limit 189, reservation at equal free bits, a cut codeword without its run,
a flush without padding codewords), and ``test=mixed`` failed on one flipped
payload word of segment 12.
