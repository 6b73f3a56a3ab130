Abort word timing and the skid-buffer mutant
============================================

The skid buffer behind m_cmp_tready (332ddbc, review finding R-1) was tried
against twelve hand-made mutations of its logic when it went in. One
survived the bench. It clears the merger's abort state on the packet-open
flag of the last cycle (``packet_open_q``) instead of the flag that the word
taken in this cycle gives (``packet_open_next``). We keep it as
runs/trials/skid-abort-delay.patch, which applies to a copy of the RTL.

Cause
-----

After the abort word with tlast has been taken, the merger counts it from
its register of m_cmp_tready one cycle later, and the abort state register
clears at the next edge. Only then does the merger read its buffer again.
With the mutation the abort state clears one cycle later, so the first word
after the abort words leaves one cycle later too. Every word and its order
stay the same. The bench compared words, order and packet lengths but never
timed the stream, and only the first cut of ``test=abort`` has a word
waiting behind the abort words, so nothing saw the extra idle cycle.

The documents did not fix this timing. The interface note said that the
stream moves one word per cycle while m_cmp_tready stays high, which abort
words never did, because each waits for the one before it to be counted.

Fix
---

We derived the timing from the handshake rules and the register structure
that the interface note already gave. m_cmp_tready reaches only the skid
buffer and a register of its own, and the rest of the merger works from
those registers. A taken word is therefore counted a cycle after its
handshake, which allows one idle cycle before the next abort word. The end
of the abort state is one more register, which allows two idle cycles before
a word that is already waiting. The output register is empty once an abort
word has been taken, so neither gap depends on m_cmp_tready. The interface
note (Ports, Compressed stream) now states both bounds.

The testbench counts the cycles with m_cmp_tvalid low after every abort word
that it takes. It fails when the next abort word takes more than one, and
when a word known to wait takes more than two after the last abort word. The
spacing is checked wherever a packet is cut (``test=core_reset`` and
``test=abort``). The waiting word is checked in the first cut of
``test=abort``, where the sink is held until the next segment has been coded,
so its header waits in the merger when the sink releases.

Results
-------

The runs outside sign-off were built with Verilator, with the flags and
macro models of the sign-off bench, and run two at a time. The mutant is the
RTL with the patch applied to a copy.

===================================  =================  ==========================
runs                                 bench of a922506   new bench
===================================  =================  ==========================
RTL, ``test=abort``                  pass               pass (2 idle cycles)
RTL, the other eleven runs           pass               pass
mutant, ``test=abort``               pass               BENCH FAIL (3 idle cycles)
mutant, the other eleven runs        pass               pass
RTL, ``signoff --only bench``        16 of 16, 101 s    16 of 16, 107 s
mutant, ``signoff``                  not run            not run
===================================  =================  ==========================

On the RTL, ``test=abort`` prints:

::

    abort: the header behind the abort words came after 2 idle cycles
    abort: cut after 22 words of a 23-word packet and 0 more while the reset entered, 1 owed, 2 abort words
    BENCH PASS

On the mutant:

::

    BENCH FAIL m_cmp_tvalid stayed low for 3 cycles after the last abort word with a word waiting, 2 allowed
    (test abort, stage start behind 2 abort words, core cycle 17277)

The sign-off bench on the new testbench
(``signoff run signoff/cowbird_enc.toml --only bench -j 2``):

::

    PASS  bench        16 of 16 items passed, 107 s

With the spacing allowance set to zero in a copy of the testbench, the RTL
fails both runs that cut a packet (``m_cmp_tvalid stayed low for 1 cycles
between abort words, 0 allowed``), so the spacing check is live there.

Not checked
-----------

- The mutant was run on our own build, not through sign-off's mutant check,
  which draws its own mutants. Coverage, mutants, gate-level simulation and
  ``make function`` were not run on the new testbench.
- The bounds are upper limits that the RTL meets exactly (one and two idle
  cycles). A merger with another register arrangement could meet the plan
  and still fail here, which is why the interface note now states them.
- That a header waits behind the abort words rests on the hold of
  ``1024 * (planes + 1) + 500`` cycles in ``test=abort``. The bench cannot see
  it at the ports, and it times nothing when no word follows.
