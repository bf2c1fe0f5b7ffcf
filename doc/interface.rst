Arzamas-ESNO interface
======================

``esno`` takes one word per lane in each ``clk_smp`` cycle on its north
ports and sends report packets on a valid/ready stream on ``clk_hk``. Where
two requests meet on one address or resource, the outcome is given below,
and the testbench checks every number in this description.

Ports
-----

``LANES`` is 2 in this implementation (specification, section "Size and
lane count").

================ ============= ===== ========== ===============================================
port             width         edge  clock      meaning
================ ============= ===== ========== ===============================================
``clk_smp``      1             N                sample clock, 150 MHz
``rst_smp_n``    1             N     (async)    sample-domain reset, active low
``chan_valid``   ``LANES``     N     clk_smp    lane ``k`` carries a word this cycle
``chan_data``    ``32*LANES``  N     clk_smp    lane ``k`` at bits ``32k+31 .. 32k``
``wb_in``        136           W     clk_smp    pass-through bus in
``wb_out``       136           E     clk_smp    ``wb_in`` two cycles later
``clk_hk``       1             S                housekeeping clock, 50 MHz
``rst_hk_n``     1             S     (async)    housekeeping reset, active low
``rpt_data``     64            S     clk_hk     report word
``rpt_valid``    1             S     clk_hk     ``rpt_data`` holds a word
``rpt_ready``    1             S     clk_hk     the receiver takes the word
``scan_en``      1             S                scan shift enable
``scan_mode``    1             S                test mode (bypasses reset synchronizers)
``scan_in``      16            S                scan chain inputs
``scan_out``     16            S                scan chain outputs
================ ============= ===== ========== ===============================================

The channelizer has no backpressure: a lane word is taken in every cycle in
which its ``chan_valid`` bit is high. The report stream is a valid/ready
interface: a word moves in each ``clk_hk`` cycle in which ``rpt_valid`` and
``rpt_ready`` are both high, and ``rpt_data`` holds still while
``rpt_valid`` is high and ``rpt_ready`` is low.

``wb_out`` equals ``wb_in`` of two ``clk_smp`` cycles earlier. Both stages
are cleared by ``rst_smp_n``.

Scan chains 0 to 14 are on ``clk_smp`` and chain 15 on ``clk_hk``. In the
RTL the scan outputs are tied low and the chains are inserted after
synthesis. With ``scan_mode`` low the scan inputs are ignored.

Lane words
----------

A lane word with bit 31 clear is a sample.

====== ==============================================
bits   field
====== ==============================================
31     0
30     first sample of a block
29:24  carrier of the lane, 0 to 63
23:12  I, 12-bit two's complement
11:0   Q, 12-bit two's complement
====== ==============================================

A lane word with bit 31 set is a configuration word. Bits 30:27 give its
operation and bits 26:0 its payload. It takes the place of a sample and
belongs to no block.

==== =================== ===============================================================
op   name                payload
==== =================== ===============================================================
0    carrier mode        26:21 carrier, 20 enable, 19:17 constellation, 16:12 ``log2`` of
                         the integration length, 11:9 ``tkp``, 8:6 ``tki``, 5:3 ``ckp``,
                         2:0 ``cki``
1    carrier requirement 26:21 carrier, 15:0 required Es/No, signed Q7.8 dB
2    constellation entry 26:24 constellation, 23:20 field, 15:0 value
3    report request      none
==== =================== ===============================================================

Operations 4 to 15 are ignored.

Carrier words (operations 0 and 1) address a carrier of the lane that
carries them. The integration length is ``2**L`` symbols, with ``L``
clamped to 4 .. 16: a word with ``L`` below 4 sets 4, and one above 16 sets
16. The shift fields are 3 bits wide (0 to 7), and the loops apply them
with these offsets:

======= ================================================ ===============
field   applied as                                       range
======= ================================================ ===============
``tkp`` ``e_t`` times ``2**(4 - tkp)``, rounded for      ``x16`` to
        ``tkp`` above 4                                  ``/8``
``tki`` shift right by ``tki + 4``                       4 to 11
``ckp`` shift right by ``ckp + 2``                       2 to 9
``cki`` shift right by ``cki + 8``                       8 to 15
======= ================================================ ===============

The specification, sections "Timing recovery" and "Carrier recovery", gives
the loop gains that follow and the settings for each level and constellation.
Send a mode word that changes a carrier's shifts only when no sample of
that carrier has entered the lane in the last 12 cycles. A block that
starts while corrections made with the old shifts are still to land is not
defined. The timing shifts are set in two steps, wide for the first record
after the carrier is enabled and narrower after it (specification, section
"Timing loop gains").

A carrier mode word applies to every block of that carrier whose first
sample follows the word on the lane, and restarts the carrier's
integration at that block. A carrier requirement word applies to every
record emitted after a block whose first sample follows the word, and
leaves the integration alone. A carrier that has had no requirement word
since reset uses 0.

Constellation entries (operation 2) are global: a word on any lane sets the
entry for every lane and for the estimator. Fields:

===== ================ ======================================================
field name             meaning
===== ================ ======================================================
0     ``RINGS``        number of rings, 1 to 3 (bits 1:0)
1-3   ``POINTS[r]``    points on ring ``r``, 0 to 31 (bits 4:0). 0 leaves the
                       ring out of the lock metric, and out of the phase
                       error when its ``OFFSET`` is 0 too (otherwise
                       ``e_c = -OFFSET``)
4-6   ``OFFSET[r]``    phase of ring ``r``'s first point times its points, Q0.16
7-8   ``RATIO0/1``     ring threshold over the level reference, unsigned Q2.14
9     ``LOCK_LIMIT``   lock threshold of ``lock_metric``, unsigned
10    ``A``            estimator weight of ``log2 c4``, signed Q2.14
11    ``B``            estimator weight of ``log2 c6``, signed Q2.14
12    ``C``            estimator offset, signed Q2.14
13    ``LOCK_SHIFT``   length of the lock average, 0 to 5 (bits 2:0): the
                       metric follows ``abs(e_c)`` with a shift of
                       ``5 + LOCK_SHIFT``. 6 and 7 act as 5
===== ================ ======================================================

Fields 14 and 15 are ignored. Every entry is 0 after a sample-domain reset.
Change an entry only while no enabled carrier uses that constellation. A
block in flight when its entry changes may use the old or the new value at
each symbol, and the record that contains such symbols is not a valid
estimate: send a carrier mode word after the change. A mode word that
changes a carrier's constellation, or enables a disabled carrier, also starts
its lock state again (specification, section "Lock state").

When several lanes carry a constellation entry word in the same cycle, the
words are applied in lane order, so the highest lane's value stays. Every
lane's table and the estimator take all entries of a cycle together, so no
entry word is lost at any rate.

Report requests
---------------

A report request (operation 3) from any lane asks for one report packet. A
request travels to the report unit behind every result that was produced
before it. A result whose record completed at least 128 lane cycles before
the request word entered the lane is in the packet. For a result closer than
that, the order is free: it is either in this packet or in the next.

Requests merge while one is pending: requests up to 15 lane cycles after
the first, or before its marker has left the sample domain, give one packet,
and so do requests that reach the report unit before its packet starts. A request that arrives while a packet is being sent gives
exactly one more packet after it. A request that falls between these cases
(after the first request's marker has left the sample domain but before its
packet starts) gives one packet or two.

Report packets
--------------

A packet is a header word and then ``32 * LANES`` report words, word 0
first. Only a housekeeping reset ends a packet early. Result writes take the report SRAM ahead of
packet reads, so ``rpt_valid`` can drop for a cycle inside a packet while a
result is written.

Header word:

====== =========================================================
bits   field
====== =========================================================
63:56  0xA5
55:48  sequence number, from 0 after a housekeeping reset
47:40  number of report words that follow (``32 * LANES``)
39:24  results dropped in the sample domain, saturating
23:8   carrier words dropped at a full queue, saturating
7:0    malformed-sample count of all lanes, saturating at 255
====== =========================================================

The three counts are those of the sample domain when the request was
taken, counted from the last sample-domain reset.

Report word ``w`` holds global carriers ``2w`` (bits 31:0) and ``2w + 1``
(bits 63:32), where the global carrier number is ``64 * lane + carrier``.
Each half holds the carrier's last result:

====== ========= ==========================================================
bits   field     meaning
====== ========= ==========================================================
31:16  Es/No     signed Q7.8 dB, -32,767 to 32,767
15:1   margin    Es/No minus the carrier's requirement in 1/128 dB, signed,
                 rounded half-up, -16,383 to 16,383
0      lock      1 if every symbol of the record was taken locked
====== ========= ==========================================================

Read the margin as a signed Q7.8 value with bit 0 cleared. It lies within
1/128 dB of the true margin. The code ``0x8000`` in both fields means "no
estimate": the carrier has had no result since the last reset of either
domain, or its last record had no usable moments (``m2`` zero, or ``c4``
zero or negative; specification, section "Estimator"). A valid Es/No or
margin never reads ``0x8000``, and the lock bit of "no estimate" reads 0.

The lock bit tells whether the carrier's lock metric stayed below
``LOCK_LIMIT`` for every symbol of the record (specification, section
"Lock state"). The estimate does not depend on it, because the moments use
the symbol magnitudes only, but it is right only under the carrier's own
constellation entry. A record with the lock bit clear comes from a carrier
below its lock threshold, one whose loop does not follow it, one under a
wrong entry, or a channel without a carrier. Host software must test the
lock bit to raise a loss-of-lock alarm.

Release 1.0 gave "no estimate" for every record with a symbol taken
unlocked, and its margin used all 16 bits (saturating at ``0x8001`` and
``0x7FFF``). The packet, the header and the ports are otherwise the same.

A result written while a packet is being sent appears in the packet if its
word has not been read yet, and otherwise in the next packet. The report
unit takes up to four elements (the header and words) ahead of the port,
across packets: an element is taken no earlier than the transfer of the
element four places before it, and a packet is being sent from the cycle in
which its header is taken.

Resets
------

Both resets are asynchronous when asserted and synchronous to their own
clock when released. Each reaches the other domain only as a level through two
flops of that domain's clock, and that domain acts on it on its own clock, so a
reset of one domain never clears a register of the running domain at a moment
unrelated to that domain's clock. Each side of the result FIFO is cleared at
once by its own domain's reset and flushed on its own clock while it sees the
other domain's reset. Hold each reset low for at least three cycles of the
other domain's clock (60 ns for ``rst_smp_n``, 20 ns for ``rst_hk_n``).

The other domain sees a reset at its second clock edge at which the reset is
low. Where the reset falls close to an edge of that clock, the first flop of
the level can take it one edge later, and the domain sees it at its third edge.

A sample-domain reset alone clears the lanes, the carrier enables and
configurations, the constellation tables, the estimator, the counts and the
pass-through stages, and flushes the result FIFO. While it is asserted, and
for four cycles after it, the lane inputs are ignored. The report unit
finishes a packet in progress. The reset reaches the housekeeping domain at
the second or third ``clk_hk`` edge at which ``rst_smp_n`` is low. A word of
the current packet taken in the cycle after that edge still reads its value,
and words taken from the next edge on read "no estimate" until their carriers
have new results. Until the reset reaches the housekeeping domain, the report
unit can still take the results and requests that were in the FIFO when
``rst_smp_n`` fell, and it takes no other entry. The write pointer reaches
the read side through four ``clk_hk`` stages, so the cleared pointer arrives
no earlier than the reset. A request still in the FIFO when the reset reaches
the housekeeping domain is lost.

A housekeeping reset alone drops ``rpt_valid`` at once, clears the report
unit, its flags and its sequence number, and flushes the result FIFO. The
sample domain sees the reset at the second or third ``clk_smp`` edge at which
``rst_hk_n`` is low. A result or request marker written at the first two or
three such edges is lost with the FIFO's contents, and the result is not
counted. Results from then on, while the reset is asserted and at the first
three ``clk_smp`` edges after ``rst_hk_n`` rises, are dropped and counted in
the sample domain. A request made while the FIFO is flushed waits in the
configuration decoder and is written after the release, so it gives a packet
after the reset. The fourth edge after the release is the first that can
write a result. The lanes keep running.

The logic behind each port leaves reset a fixed number of cycles after its
reset input rises, and the port takes no transfer before that. Count the
rising edges of the port's clock from the first one at which its reset input
is high:

======================== ========== ==========================================
port                     clock      first edge that takes a transfer
======================== ========== ==========================================
``chan_valid``           clk_smp    the fifth; words at the first four are
                                    ignored
``wb_in``                clk_smp    the third; ``wb_out`` reads 0 until
                                    the fourth
``rpt_valid``            clk_hk     the fourth at the earliest;
                                    ``rpt_valid`` is low at the first three
======================== ========== ==========================================

The lanes leave reset through the sample-domain synchronizer and then a
synchronizer of their own, which gives the four ignored cycles. The report
unit leaves reset through one synchronizer and then registers ``rpt_valid``.
After a housekeeping reset no packet is pending, so the first word comes
later still, and the receiver may hold ``rpt_ready`` high from the first
edge.

Malformed input
---------------

=============================================== ================================================
case                                            outcome
=============================================== ================================================
block with fewer than 16 samples                processed as far as it goes, state saved
block with more than 16 samples                 samples after the 16th dropped and counted
carrier change inside a block                   the foreign samples dropped and counted
first sample less than 16 cycles after the      that block dropped and counted, the open block
last accepted block start                       closed
valid gap inside a block                        no effect; the block waits for its samples
sample of a disabled carrier                    dropped, not counted
configuration word inside a block               applied in stream order; takes no sample slot
=============================================== ================================================

Meeting requests
----------------

=============================================== ================================================
case                                            outcome
=============================================== ================================================
carrier word just before a block start          applies to that block
carrier word just after a block start           applies from the carrier's next block
configuration burst (any length)                every word applied in stream order, none lost
                                                while the queue has room (depth 8)
constellation entry on several lanes at once    applied in lane order, the highest lane's stays
report requests on several lanes at once        one packet
request during a packet                         exactly one more packet
result write and packet read on one word        the write goes first; the read sees it
=============================================== ================================================
