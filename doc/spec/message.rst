Message unit
============

The message unit (``u_message``) turns E1-B soft symbols into checked I/NAV
pages. It deinterleaves each half-page of 240 symbols into DI, decodes it with
a Viterbi decoder whose survivors and path metrics live in VS, checks
CRC-24Q over the page, stores the 128 data bits of every page in SF and
rebuilds the short return-link message (RLM) from the SAR fields of four
consecutive pages. A message with the beacon's identifier and the
acknowledgment code pulses ``ack_match``. The unit runs on ``clk_message``,
the core clock behind its own root gate, and serves six channels with one
decoder. The encoding follows the Galileo OS SIS ICD (sections on the I/NAV
page layout, the convolutional coding and the interleaving). We give every
rule that a bit-exact reference model needs, and then the sequencing, the
ports and the memory maps.

Soft symbols
------------

A symbol is a 4-bit two's complement value ``v`` with a channel tag (0 to 5).
Positive values stand for bit 0 and negative values for bit 1, and 0 carries
no information. The decoder takes ``v = -8`` as -7. For a symbol ``v`` the
cost of a hypothesis ``e`` is

* cost(v, 0) = min(7, -v) when v < 0, else 0
* cost(v, 1) = v when v > 0, else 0

Symbols come from the loop unit (``symbol_*``) and from test access
(``test_symbol_*``). A loop symbol is taken ahead of a test symbol: in a cycle
with ``symbol_valid`` high the test input is not served, even when the loop
symbol cannot be taken. ``symbol_start`` marks the first symbol of a
half-page. Test symbols follow exactly the same rules as loop symbols.

A symbol is taken (``ready`` high in the cycle of ``valid``) unless one of the
following holds, in which case it waits:

- the decoder or the CRC check is waiting for the DI port,
- ``channel_clear`` of its channel is high,
- the symbol would be stored and the channel's fill buffer is still full.

A taken symbol whose tag is 6 or 7, or that is neither a start nor part of a
block in progress, is discarded.

Deinterleaving
--------------

Each channel has two buffers in DI and fills one at a time. A start symbol
restarts the block in the fill buffer at index 0, dropping a partial block.
The following symbols take indices 1 to 239, and the symbol at index 239
completes the block. A completed buffer is full until the decoder has read
it, and the channel then fills its other buffer. Symbols after index 239 and
before the next start are discarded.

The transmitter writes the 240 coded symbols of a half-page column by column
into a block of 8 rows and 30 columns and sends it row by row. The received
symbol with index ``i`` thus sits in row ``r = i div 30`` and column
``c = i mod 30``, and it is the coded symbol with deinterleaved index
``j = 8c + r``. It is stored in DI word ``64 n + 32 b + c`` (channel ``n``,
buffer ``b``) at bits ``[4r+3:4r]``, written through the bit mask. Word ``c``
thus holds the coded symbols ``8c`` to ``8c+7`` in order from the low nibble.
Word ``64 n + 30`` holds the CRC residue of the channel's pending even part
(see below). Word 31 of each buffer, word 30 of buffer 1 and words 384 to
511 are not used.

Coded symbol ``2k`` is the G1 output and symbol ``2k+1`` the inverted G2
output of the encoder for data bit ``k`` (0 to 119).

Convolutional code
------------------

The encoder state before bit ``k`` is ``s = {u(k-1), u(k-2), ..., u(k-6)}``
(``u(k-1)`` is bit 5), and it is 0 before bit 0. For input ``u = u(k)``

* G1 (171 octal) = u XOR s[5] XOR s[4] XOR s[3] XOR s[0]
* G2 (133 octal) = u XOR s[4] XOR s[3] XOR s[1] XOR s[0]
* the next state is ``{u, s[5:1]}``

and the symbols sent are G1 and NOT G2. Bits 114 to 119 of every half-page
are the tail (zeros), so the encoder ends in state 0.

Viterbi decoder
---------------

The decoder keeps an 8-bit path metric ``M(s)`` for each of the 64 states and
takes the smaller metric as the better path. Before step 0, ``M(0) = 0`` and
``M(s) = 32`` for every other state. Step ``k`` (0 to 119) uses the coded
symbols ``v1 = 2k`` and ``v2 = 2k+1``, and the branch metric of a transition
with outputs (G1, G2) = (e1, e2) is

* bm(e1, e2) = cost(v1, e1) + cost(v2, NOT e2)

so a branch metric lies between 0 and 14. New state ``t`` has the two
predecessors ``p0 = 2 (t mod 32)`` and ``p1 = p0 + 1``, both with input bit
``u = t[5]``. With (e1, e2) the outputs of the transition from ``p0``
(those from ``p1`` are their inverses),

* a = M(p0) + bm(e1, e2) modulo 256
* b = M(p1) + bm(NOT e1, NOT e2) modulo 256
* d(k, t) = 1 when (b - a) modulo 256 is 128 or more, else 0
* the new M(t) is b when d(k, t) = 1, else a

so a tie keeps the even predecessor. Because every state can be reached from
every other in six steps, the metrics of one step never spread by more than
6 x 14 = 84 (and by less than 32 + 14k before step 6), so the modular
comparison always agrees with the true one. No normalisation is needed.

Traceback starts in state ``t = 0`` after step 119. For ``k`` from 119 down to
0, the decoded bit is ``u(k) = t[5]`` and the state becomes
``{t[4:0], d(k, t)}``. The decoded bits ``u(0)`` to ``u(119)`` are the
half-page in the order of transmission, and ``u(0)`` is its even/odd bit.

Pages and CRC
-------------

Bit positions below are the index ``k`` of the decoded bit in its half-page.

.. list-table::
   :header-rows: 1

   * - part
     - bits
     - field
   * - even (``u(0)`` = 0)
     - 0, 1, 2 to 113, 114 to 119
     - even/odd, page type, data bits 0 to 111, tail
   * - odd (``u(0)`` = 1)
     - 0, 1, 2 to 17
     - even/odd, page type, data bits 112 to 127
   * - odd
     - 18 to 57, 58 to 79, 80 to 81
     - OSNMA, SAR, spare
   * - odd
     - 82 to 105, 106 to 113, 114 to 119
     - CRC (first bit most significant), SSP, tail

A page is an even part followed by an odd part of the same channel. Its
196 protected bits are even bits 0 to 113 and then odd bits 0 to 81, and the
page is good when CRC-24Q (generator 0x1864CFB, register 0 at the start, bits
shifted in first bit first, no final inversion) of those bits equals odd
bits 82 to 105. The page type bit is covered by the CRC and otherwise not
used, so alarm pages are handled as nominal pages.

Each channel remembers one even part. The result of each decoded half-page
is:

- even part: it becomes the channel's pending even part. If one was already
  pending, the older one is dropped and the page sequence is broken.
- odd part with an even part pending: the page is checked. A good page pulses
  ``page_ok``, a bad one ``page_crc_fail``, and the even part is no longer
  pending.
- odd part with no even part pending: the part is dropped and the page
  sequence is broken.

``page_ok`` and ``page_crc_fail`` pulse for one cycle. A broken sequence
gives no pulse.

Subframe store
--------------

SF holds the data bits of the last pages of each channel in two buffers of
15 page slots. The slot of page ``p`` in buffer ``b`` of channel ``n`` is the
pair of SF words ``64 n + 32 b + 2 p`` and ``+1``, and data bit ``x``
(0 to 127) sits in 32-bit half ``h = x div 32`` at bit ``31 - (x mod 32)``.
Half ``h`` is bits ``[32(h mod 2)+31 : 32(h mod 2)]`` of SF word
``64 n + 32 b + 2 p + (h div 2)``, so 32-bit word ``4p + h`` of a buffer holds
data bits ``32h`` to ``32h+31`` with the first at bit 31.

Each channel has a slot pointer (page ``p``, buffer ``b``), both 0 after reset.
Every decoded half-page writes its data bits into the slot at the pointer,
before its page is checked. A good page moves the pointer to the next page,
and after page 14 to page 0 of the other buffer, which also sets the
channel's ``complete`` flag. A bad or broken page leaves the pointer, so its
slot is written again by the next page. The buffer not under the pointer is
therefore complete once ``complete`` is set, and the host reads it there.

The host reads SF over the register side's memory port. ``mem_req`` is held
until ``mem_ack``, which is high for one cycle, and the requester drops
``mem_req`` at that edge. ``mem_addr[9:0]`` is a 32-bit word index: the SF
word is ``mem_addr[9:1]`` and ``mem_addr[0]`` = 1 selects bits 63:32.
``mem_rdata`` is valid with ``mem_ack`` and holds until the next read. A read
is issued in the first cycle of ``mem_req`` in which the decoder does not
write SF, and ``mem_ack`` follows two cycles later. Words that no
page has written read back whatever the macro holds.

Short RLM
---------

The SAR field of a page is the odd part's bits 58 to 79: the start bit, the
long-RLM bit and 20 RLM data bits. A short RLM is 80 bits sent over four
consecutive pages, with the first page's data bits as bits 79 to 60 of the
message. Bits 79 to 20 are the beacon identifier, bits 19 to 16 the message
code and bits 15 to 0 the parameters.

Each channel keeps ``parts`` (0 to 3) and a ``matched`` flag. The match is
made page by page against ``beacon_id`` and ``ack_code`` as they are at the
page's check, so the message itself is not stored. On each checked page and
each broken sequence:

- bad page or broken sequence: ``parts`` returns to 0.
- good page with start 1 and long 0: ``parts`` becomes 1, and ``matched`` is
  set when the RLM data equal ``beacon_id[59:40]``. This also ends any
  message in progress.
- good page with start 1 and long 1: ``parts`` returns to 0 and ``matched``
  is cleared, because long RLMs are not handled.
- good page with start 0 and ``parts`` of 1 or 2: ``parts`` counts up, and
  ``matched`` stays set only when the data equal ``beacon_id[39:20]``
  (second page) or ``beacon_id[19:0]`` (third page).
- good page with start 0 and ``parts`` of 3: the message is complete and
  ``parts`` returns to 0, while ``matched`` keeps its value. ``ack_match``
  pulses for one cycle, with ``ack_channel`` = ``n``, when ``matched`` is set
  and the first four data bits equal ``ack_code``.
- good page with start 0 and ``parts`` of 0: no change.

``ack_channel`` holds its value until the next match.

Sequencing
----------

A taken symbol is written into DI in the next cycle. The decoder serves one
half-page at a time. When it is idle it looks at one channel per cycle, in
the order 0 to 5 and round again, and starts on the first channel that has a
full buffer. A channel's buffers are decoded in the order in which they were
filled, and a buffer is freed as soon as the last step of the forward pass
has read its symbols.

A half-page is decoded in four phases:

- forward pass: 120 steps, each reading the step's DI word (at most one wait
  for a pending symbol write), then four groups of eight butterflies. A group
  takes 21 cycles. It reads two old metric words, computes one butterfly
  every two cycles, writes each new metric through the byte mask, and ends
  with one write of its 16 decisions.
- first traceback: 120 survivor reads, one per cycle, to find ``u(0)``.
- second traceback: the same reads, now with the part known, which feed the
  CRC, the SAR capture and the SF writes.
- check: an even part writes its residue into DI. An odd part takes 114
  further cycles to finish the CRC (see below), reads the residue back and
  applies the result.

A half-page takes 10,685 to 10,698 cycles from the start of decoding to the
end of the second traceback in the unit testbench (the spread is the wait
for symbol writes), and an odd part needs 118 more cycles until its page
event, plus any wait for the DI port. Six channels thus use 0.6% of the
decoder's time at one half-page per second each.

The CRC is computed in the order of traceback, last bit first. With
``x^-1`` the inverse of x modulo the generator, the register runs
``R = R x^-1 + u(k)`` over even bits 113 to 0, which leaves
``E = sum u(k) x^-k``, which is written into DI as the channel's residue. The
odd part runs the same recursion over bits 105 to 0 and then 114 steps with
zero input, and the page is good when the result equals ``E``. This is the
condition that the 220-bit codeword is a multiple of the generator, and it
needs one 24-bit register for all channels. DI accesses are served in the
order: symbol write, decoder read, residue write or read.

Survivor memory
---------------

.. list-table::
   :header-rows: 1

   * - VS words
     - content
   * - 0 to 119
     - decisions of step ``k`` in word ``k``, ``d(k, t)`` at bit ``t``
   * - 120 to 239
     - not used
   * - 240 to 247
     - metric bank 0, state ``8w + q`` of word ``240 + w`` at bits ``[8q+7:8q]``
   * - 248 to 255
     - metric bank 1, same layout

Step ``k`` reads bank ``k mod 2`` and writes the other. Step 0 reads bank 0
but uses the start metrics instead. Group ``g`` (0 to 3) of a step reads old
words ``2g`` and ``2g+1`` and computes the butterflies ``t = 8g`` to
``8g+7`` (with ``t + 32``), so it writes bytes of new words ``g`` and
``g + 4`` and decision bits ``8g`` to ``8g+7`` and ``8g+32`` to ``8g+39``
through the mask. The group's cycles are:

.. list-table::
   :header-rows: 1

   * - cycle
     - VS access
     - butterfly computed
   * - 0, 9
     - read old word ``2g``, ``2g+1``
     - none
   * - 2, 4, 6, 8, 11, 13, 15, 17
     - none at 2, else the previous butterfly's ``t + 32`` metric
     - ``8g`` to ``8g+7`` in order
   * - 3, 5, 7, 10, 12, 14, 16, 18
     - the last butterfly's ``t`` metric
     - none
   * - 19
     - the last butterfly's ``t + 32`` metric
     - none
   * - 20
     - the group's decisions
     - none

Clears and reset
----------------

``rst_n`` resets every control flop asynchronously. ``clear`` is synchronous
and returns the unit to the state after reset in one cycle: no buffer full,
no block in progress, decoder idle, slot pointers, counters and RLM state at
zero. It takes effect at the first edge of ``clk_message`` while it is high,
so the unit's clock gate must be on.

``channel_clear[n]`` is synchronous and is held while the channel's reset bit
is set. At every edge while it is high it empties the channel's buffers and
block in progress, its pending even part, its slot pointer, counters,
``complete`` flag and RLM state. If the decoder is working on channel ``n``,
it stops and returns to idle without writing anything more. No symbol of
channel ``n`` is taken while it is high. Nothing of the other channels
changes. Memory contents stay as they are.

Neither needs more than one cycle. The memory contents are not cleared, and
no rule depends on them before they are written.

From release 1.1, a loss of sync in the loop unit also clears the channel.
The loop unit pulses ``sync_lost`` for one cycle after the update in which
channel ``n`` lost CS25 or page sync, with ``symbol_channel`` = ``n`` in that
cycle. Both reach the message unit's ``sync_lost`` and ``sync_channel``
ports. The unit takes the pulse as one cycle of ``channel_clear[n]``, with
every effect listed above: the partial block and
both buffers, the pending even part, the slot pointer, the counters,
``complete``, ``parts`` and ``matched`` of channel ``n`` return to 0, and a
decode of channel ``n`` stops. Without it, an RLM part counted before the
loss could be joined to parts that arrive after the channel syncs again,
perhaps on another satellite that the host assigned without a channel reset.
The register unit opens the message clock gate in the cycle of the pulse,
and cancels a test symbol of channel ``n`` that is pending in that cycle, as
a channel reset does (control section).

The clear wins over a page of channel ``n`` that is checked in the same
cycle: that page's part is not counted and an acknowledgment that it would
complete is not raised. The other channels are not affected, and a page of
another channel that completes in the same cycle raises its acknowledgment.
``host_ack``, ``ACK_STATUS`` and ``IRQ_STATUS`` are registers of the register
unit and keep their values. A pulse with ``sync_channel`` of 6 or 7 clears
nothing.

The loop unit serves one channel at a time and stays in its symbol state
until its symbol is taken, so no symbol of another channel waits on the port
when the pulse comes. A loss of page sync sends no symbol. After a loss of
CS25 sync alone, the symbol of the same update can stand on the port in the
pulse cycle. It waits for that cycle and is then taken under the cleared
state: a start symbol begins a new block at index 0, and any other symbol is
discarded. Each step of the decoder and the page check tests the clear in
every cycle, so a decode, a pending check or an event of channel ``n`` that
meets the pulse ends without counting a part.

Release 1.0 has no such clear: its message state survives a loss of sync
until a channel reset.

Status
------

``busy`` is a register, set in the cycle after a symbol is taken, a symbol
write is pending, a buffer is full, the decoder or the page check is not
idle, an SF read is in progress or an event output is high. It thus stays
high for one cycle after the work ends. The register unit adds
``symbol_valid`` and ``test_symbol_valid`` to keep the clock on for a symbol
that has not been taken yet, and holds the clock for an SF read and for the
clears.

.. list-table::
   :header-rows: 1

   * - bits of ``status[32*n +: 32]``
     - field
   * - 7:0
     - good pages, modulo 256
   * - 15:8
     - bad pages (CRC), saturating at 255
   * - 19:16
     - slot pointer page (0 to 14)
   * - 20
     - slot pointer buffer
   * - 21
     - ``complete``
   * - 23:22
     - RLM ``parts``
   * - 24
     - RLM ``matched``
   * - 25
     - even part pending
   * - 26
     - block in progress
   * - 28:27
     - buffers 1 and 0 full
   * - 31:29
     - zero

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated core clock, asynchronous reset
   * - ``clear``, ``channel_clear``
     - in
     - 1, 6
     - synchronous clears
   * - ``sync_lost``, ``sync_channel``
     - in
     - 1, 3
     - loop unit's ``sync_lost`` and ``symbol_channel`` (release 1.1)
   * - ``beacon_id``, ``ack_code``
     - in
     - 60, 4
     - match values
   * - ``symbol_valid``, ``symbol_ready``, ``symbol_channel``, ``symbol_value``, ``symbol_start``
     - in, out, in, in, in
     - 1, 1, 3, 4, 1
     - loop unit symbols
   * - ``test_symbol_*``
     - as above
     - as above
     - test access symbols
   * - ``status``
     - out
     - 192
     - six channel words
   * - ``busy``
     - out
     - 1
     - work pending
   * - ``page_ok``, ``page_crc_fail``
     - out
     - 1, 1
     - page events
   * - ``ack_match``, ``ack_channel``
     - out
     - 1, 3
     - acknowledgment event
   * - ``mem_req``, ``mem_addr``, ``mem_ack``, ``mem_rdata``
     - in, in, out, out
     - 1, 10, 1, 32
     - SF read port
   * - ``bist_*``
     - in
     - 1, 1, 1, 1, 9, 1
     - shared BIST bus to SF and DI
   * - ``bist_short_*``
     - in
     - 1, 1, 1, 8, 1
     - BIST bus to VS
   * - ``bist_rdata_sf``, ``bist_rdata_di``, ``bist_rdata_vs``
     - out
     - 64, 32, 64
     - the wrappers' read registers

In BIST mode (``bist_en`` high) the unit's own memory enables are held low,
and the macros are driven by the BIST buses alone.
