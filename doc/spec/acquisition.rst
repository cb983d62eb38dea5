Acquisition engine and search grid
==================================

The acquisition engine (``u_acq``) correlates the 4 ms sample buffer with the
E1-C primary code of one satellite at ``COLUMNS`` half-chip code phases at a
time. One replay of the buffer is a pass. The results of a pass are written
into the search grid (``u_grid``), which sums them over 1 to 16 buffer fills.
A search covers 4,092 half-chip phases, which is half the code span, at one
carrier frequency. We describe the arithmetic first, so that a reference model
can be written from it, and then the sequence and the ports.

Samples and carrier wipe-off
----------------------------

A sample has 4 bits {``i_sign``, ``i_mag``, ``q_sign``, ``q_mag``} (bit 3 down
to bit 0). A component with (sign, mag) = (0,0), (0,1), (1,0), (1,1) has the
value +1, +3, -1, -3. The buffer holds 16,368 samples in 1,023 words of
64 bits. Sample n is in word n/16 at bits [4(n mod 16)+3 : 4(n mod 16)].

The carrier phase used for sample s of a pass is ``theta(s) = (s *
carrier_step) mod 2**32``, so sample 0 of every pass uses phase 0 and the step
is added after each sample. With k = theta(s)[31:29], the wiped sample is

* I'(s) = I(s) cos(k) + Q(s) sin(k)
* Q'(s) = Q(s) cos(k) - I(s) sin(k)

with the following table. Note that \|I'\| and \|Q'\| never exceed 9, and
both are carried as 5-bit signed values.

=====  ===  ===  ===  ===  ===  ===  ===  ===
k       0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
cos     2    1   -1   -2   -2   -1    1    2
sin     1    2    2    1   -1   -2   -2   -1
=====  ===  ===  ===  ===  ===  ===  ===  ===

Code replica and correlation
----------------------------

The code memory holds, for satellite ``sat``, the E1-C primary code in words
0 to 63 at code memory address {``sat``, 1, word}. Chip n (0 to 4,091) is bit
(n mod 64) of word n/64, and bits 60 to 63 of word 63 are unused. With c(n)
the chip bit, the replica at sample n (0 to 16,367) is the BOC(1,1) sine
phased signal

* b(n) = c(n div 4) XOR (n mod 4 >= 2)
* r(n) = +1 when b(n) = 0, and -1 when b(n) = 1

so the first half of every chip carries the chip's sign. For a half-chip code
phase phi (0 to 4,091) the correlation over one pass is, separately for I and
Q,

* CI(phi) = sum over s = 0..16,367 of I'(s) r((s - 2 phi - code_start) mod 16,368)
* CQ(phi) = sum over s = 0..16,367 of Q'(s) r((s - 2 phi - code_start) mod 16,368)

where ``code_start`` is taken as an integer (0 to 16,383) and the modulo
result lies in 0 to 16,367. Each sum fits in 19 bits signed, because its
magnitude is at most 9 x 16,368 = 147,312. A peak at phi means that the code
epoch begins at sample (2 phi + code_start) mod 16,368 of the buffer. The
phases 4,092 to 8,183 half chips, the other half of the code, are searched by
adding 8,184 to ``code_start``.

The value that a phase contributes to the grid in one fill is

* v(phi) = min(65,535, (\|CI(phi)\| + \|CQ(phi)\|) >> ``shift``)

Passes
------

Pass p covers phi = p ``COLUMNS`` + k for column k = 0 to ``COLUMNS`` - 1.
With P = ceil(4,092 / ``COLUMNS``) (128 at 32 columns, 171 at 24), a fill
runs passes ``first_pass`` to ``first_pass`` + count - 1 in ascending order,
where count is ``pass_count``, or P - ``first_pass`` when ``pass_count`` is 0.
When ``pass_count`` is 0 and ``first_pass`` is P or more, exactly one pass runs
and nothing is written. Phases of 4,092 and above are computed but never
written.

A pass takes exactly 16,368 core cycles, and the passes of a fill run back to
back. The engine reads buffer word w of a pass with ``replay_read`` and
``replay_addr`` = w once every 16 cycles, and the word arrives on
``replay_data`` 3 cycles after the read, where it holds for 16 cycles. One
sample per cycle is taken from it, sample 0 of the word first.

Columns and the code delay line
-------------------------------

The code generator produces b((s - code_start - 2 p ``COLUMNS``) mod 16,368)
for sample s of pass p. Its bits run through a delay line of two stages per
column, in column order, and column k takes its code from stage 2k. Every
column receives the same wiped sample in the same cycle, so column k
correlates the sample stream with the replica delayed by 2k samples, which is
phase p ``COLUMNS`` + k.

The replica that column k needs at the start of a pass belongs to the end of
the code period. Before the first pass of a fill we therefore run the
generator for 2 ``COLUMNS`` - 2 cycles ahead of sample 0 (the priming), which
fills the delay line up to the last tap that a column reads. Between passes a
shadow line takes a copy of the delay line in the cycle that accumulates
sample 16,368 - 2 ``COLUMNS``, and the delay line is loaded from the shadow at
the end of the cycle that accumulates the pass's last sample. The copy is
exactly the content that the next pass needs, because the next pass's replica
is the current one advanced by 2 ``COLUMNS`` samples. For the same reason the
generator continues after a pass's last sample from the sample
2 ``COLUMNS`` - 1 before it, not from the one after it.

The wiped sample is registered at the replay point and then in one register
per group of four columns, which sits among its columns. The first sample of
a buffer word therefore enters every accumulator four cycles after the word is
captured at the sample buffer's pin edge. In the cycle of a pass's sample 0
each column loads its dump register with its I and Q sums of the previous pass
and restarts its accumulators with the new sample, so no cycle is lost between
passes. After the last pass of a fill one further cycle loads the dump
registers.

The restart gates all 76 sum and dump bits of a column, so every column keeps
its own restart register, fed a cycle ahead from its group. The other pass
controls (snapshot, load and dump shift) go through the group registers with
the sample.

Dump and the search grid
------------------------

The dump registers form a chain through neighbouring columns with column 0 at
its output. During the pass that follows, the chain is shifted one column at a
time, v is formed at the output, and four values are packed into a grid word:
phase phi is in grid word phi/4 at bits [16(phi mod 4)+15 : 16(phi mod 4)].
Grid words 1,023 and above are dropped. The readout takes about 10 cycles
per grid word (80 cycles at 32 columns), far less than a pass.

The grid holds words 0 to 511 in SG0 and 512 to 1,023 in SG1. In the first
fill of a search each grid word is written with the dump word. In later fills
the grid reads the word, adds the dump word entry by entry with saturation at
65,535, and writes the sum back. After F fills the grid therefore holds

* G(phi) = min(65,535, sum over fills of v(phi)), applied fill by fill

A read, add and write takes 5 cycles from the cycle in which the grid takes
the dump word, and is never split by a host read. ``dump_ready`` is high only
while the grid is idle. The grid reports every written word on
``result_valid``, ``result_addr`` and ``result_values`` in the cycle of the
write. ``result_values`` then holds for at least four more cycles, until the
grid's next add.

Search sequence
---------------

A ``start`` pulse while the engine is idle raises ``busy`` and begins a search
of ``fills`` + 1 fills. The engine registers ``start`` on arrival, so ``busy``
rises on the second edge after the pulse rises at the port. For each fill the
engine raises ``fill_request``, with
``fill_first`` high for the first fill of the search, and holds it until the
sample buffer pulses ``fill_done``. Meanwhile the code generator computes its
start index and fetches two code words. The engine then primes the delay line,
runs the passes and the final dump, and waits until the grid has written the
fill's last word before it requests the next fill. ``passes_done`` is cleared
by ``start`` and counts every pass whose dump registers have been loaded.

The peak detector looks at the words written in the last fill of the search,
one entry per cycle in the four cycles after ``result_valid``. It is cleared
to value 0 and phase 0 by ``start``, and an entry replaces the peak only when
it is strictly greater. Words arrive in ascending phase order,
so the lowest phase wins a tie. ``done`` pulses for one cycle, and ``busy``
falls in the same cycle, once the last word of the last fill is written and the
peak holds its final value. The register unit sees ``busy`` one cycle late and
keeps the engine's root clock gate open for that cycle, so ``done`` is a
one-cycle pulse. Its rising edge is the event.

The search parameters (``fills``, ``sat``, ``carrier_step``, ``code_start``,
``first_pass``, ``pass_count``, ``shift``) are registered on arrival like
``start``, are read throughout the search and must not change while ``busy``
is high.

Code fetches
------------

The generator holds the current code word, the next one and the previous one.
It requests a word with a one-cycle ``code_req`` pulse and ``code_addr``, and
takes ``code_rdata`` when ``code_rvalid`` pulses. There is no grant, because
the code memory serves the pulse ahead of every other request in the cycle
after it arrives. The request and the word are each registered at both ends
of their path (see Crossings to the centre), so a word requested in cycle t is
in the generator from cycle t+7. The generator keeps one request outstanding
at a time and holds ``fetch_pending`` high from the request until the word
arrives, which keeps the engine's clock gate open. It raises no request once
``busy`` has fallen, and the data of a request that an abort, a clear or the
end of the search has overtaken is dropped. The next
word is requested as soon as the generator enters a word, which leaves at least
240 samples for the fetch. At a pass boundary the step back of at most 95
samples can cross into the previous word, which is held for that case, so a
pass boundary never waits for the code memory.

Abort, clear and host access
----------------------------

``abort`` is registered on arrival and stops the engine one cycle later, on
the second edge after it rises: ``busy`` falls, ``done`` does not pulse, and no
further dump word is offered to the grid. A word that the
grid has already accepted completes its read, add and write. A peak scan
already in progress completes, and the peak and ``passes_done`` then keep
their values. ``clear`` is synchronous and held while the
engine's reset bit is set. The engine and the grid register it on arrival, so
it acts from the second edge after it rises to the first edge after it falls.
It returns the engine and the grid to idle, clears the peak and
``passes_done``, and while it acts the grid accepts neither a dump word nor a
host read.

The host reads the grid as 32-bit words through ``mem_req`` and ``mem_addr``.
Grid word ``mem_addr[10:1]`` is read, ``mem_addr[0]`` = 0 returns bits 31:0
and 1 returns bits 63:32. The grid registers ``mem_req`` and ``mem_addr`` on
arrival and takes a request one cycle after it rises at the port at the
earliest. ``mem_rdata`` is a register, valid from the ``mem_ack`` pulse,
4 cycles after the grid takes the request, until the next host read. The
requester drops ``mem_req`` after the acknowledge. The grid sees the drop a
cycle late, so after an acknowledge it takes a request only once it has seen
``mem_req`` low. A dump word that is offered in the same cycle as a host read
wins.

Crossings to the centre
-----------------------

The acquisition band (``u_acq``, ``u_grid``, ``u_sample_buffer`` with SB0,
SB1, SG0 and SG1) lies up to 2 mm from the central logic, and its wires to the
centre pass the channel in the middle of the south macro row. The code fetch,
the control and status paths, the host reads and the BIST ring are therefore
registered at the band edge and again at the central end, so each of their
paths across the die runs from a register to a register with no logic on the
way. The tables give the two stages of each group.

The code fetch is three cycles longer than it would be without these stages.
The prefetch absorbs them, so a pass still takes 16,368 cycles.

.. list-table:: Code fetch
   :header-rows: 1

   * - signal group
     - stages
     - where
   * - ``code_req`` pulse, ``code_addr``
     - 2
     - request register of the code generator in ``u_acq``, input register in ``u_code_memory``
   * - ``acq_rvalid``, ``acq_rdata``
     - 2
     - return register in ``u_code_memory``, input register in ``u_acq``

.. list-table:: Control and status
   :header-rows: 1

   * - signal group
     - stages
     - where
   * - ``start``, ``abort``, ``clear`` and the search fields
     - 2
     - register in ``u_regs``, input register in ``u_acq`` (``clear`` also in ``u_grid``)
   * - ``fill_interval``, ``fill_drift``
     - 2
     - register in ``u_regs``, input register in ``u_sample_buffer``
   * - ``busy``, ``done``, ``passes_done``, peak, ``fetch_pending``, ``grid_pending``, ``peak_busy``
     - 2
     - output register in ``u_acq``, input register in ``u_regs``
   * - ``sample_count``, ``fill_overrun``
     - 2
     - output register in ``u_sample_buffer``, input register in ``u_regs``

.. list-table:: Host reads of the grid and the sample buffer
   :header-rows: 1

   * - signal group
     - stages
     - where
   * - ``mem_req``, ``mem_addr``
     - 2
     - request register and access copy in ``u_regs``, input register in ``u_grid`` and in ``u_sample_buffer``
   * - ``mem_ack``, ``mem_rdata``
     - 2
     - output register in ``u_grid`` and in ``u_sample_buffer``, input register in ``u_regs``

The BIST bus and the read data of SB0, SB1, SG0 and SG1 pass one register at
the band edge each way, as given in the memory BIST section. Two groups have
no added stage. The live sample stream leaves the sample buffer from registers
and enters the channels directly, and the sample FIFO's read handshake
(``fifo_valid``, ``fifo_pop``) runs between the sample port and the buffer
within one cycle.

Losses
------

The columns are half a chip apart. The BOC(1,1) correlation falls to a quarter
of its peak a quarter chip away from it, so a peak midway between two columns
loses up to 12 dB. A second search with ``code_start`` one sample later (a
quarter chip) halves that distance, and the worse of the two searches then
loses at most 4.1 dB. A buffer that straddles a boundary of the E1-C secondary
code, where the two secondary chips differ, keeps a fraction \|1 - 2f\| of the
amplitude, where f is the part of the buffer after the boundary.

Ports
-----

``acq`` runs on the engine's gated core clock and resets with ``rst_n``.

================  ===  =====  =================================================
port              dir  width  use
================  ===  =====  =================================================
clear             in   1      synchronous return to idle, registered
start             in   1      pulse, begins a search, registered
abort             in   1      pulse, stops a search, registered
fills             in   4      fills minus one
sat               in   3      satellite of the code memory
carrier_step      in   32     carrier phase step per sample
code_start        in   14     code offset in samples
first_pass        in   8      first pass of each fill
pass_count        in   8      passes per fill, 0 for the rest of the half bin
shift             in   4      right shift of \|I\| + \|Q\|
busy              out  1      high from start to done
done              out  1      pulse at the end of a search
passes_done       out  16     passes completed in this search
peak_value        out  16     largest entry of the last fill
peak_phase        out  12     its half-chip phase
fill_request      out  1      held until fill_done
fill_first        out  1      first fill of the search
fill_done         in   1      pulse, buffer filled
replay_read       out  1      buffer read strobe
replay_addr       out  10     buffer word 0 to 1,022
replay_data       in   64     buffer word, 3 cycles after the read
code_req          out  1      one-cycle pulse, no grant
code_addr         out  10     {sat, 1, word}
code_rvalid       in   1      code_rdata valid, registered
code_rdata        in   64     code word, registered
fetch_pending     out  1      a code word is on its way, a register
grid_pending      out  1      a dump word is in the grid's read, add and write, a register
peak_busy         out  1      a peak scan is in progress, a register
dump_valid        out  1      dump word offered
dump_ready        in   1      grid can take a dump word
dump_first        out  1      first fill, write without adding
dump_addr         out  10     grid word 0 to 1,022
dump_values       out  64     four 16-bit entries
result_valid      in   1      grid word written
result_addr       in   10     its address
result_values     in   64     its entries
================  ===  =====  =================================================

``grid`` shares the clock and reset. Its dump and result ports mirror those of
``acq``. Every port from the centre is registered on arrival.

================  ===  =====  =================================================
port              dir  width  use
================  ===  =====  =================================================
clear             in   1      synchronous return to idle
mem_req           in   1      host read, held until mem_ack
mem_addr          in   11     32-bit word of the grid
mem_ack           out  1      pulse, mem_rdata valid
mem_rdata         out  32     read data, held until the next read
bist_en .. data   in   --     band BIST bus of both macros
bist_rdata0, 1    out  64     read data of SG0 and SG1, registered
================  ===  =====  =================================================
