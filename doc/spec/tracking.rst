Tracking channels and loop unit
===============================

Six tracking channels (``u_track[0..5]``) correlate the live sample stream
against E1-B and E1-C replicas of one satellite each. Every 4 ms code epoch a
channel hands its twelve sums to the shared loop unit (``u_loop``), which
closes the carrier and code loops, finds the CS25 secondary code and the I/NAV
page, and sends soft symbols to the message unit. All arithmetic below is two's
complement integer arithmetic and every rule is exact, so a model written from
this section reproduces every dump, every NCO update and every symbol.

Tracking channel
----------------

Samples
~~~~~~~

A live sample is taken in a cycle with ``live_valid`` and ``live_ok`` both
high. Its four bits are ``{i_sign, i_mag, q_sign, q_mag}``, and each component
(sign, mag) is +1, +3, -1 or -3 for 00, 01, 10 and 11. Samples must be at
least 8 core cycles apart. The nominal rate is one per 28.7 cycles, so the
stream may run up to 3.5 times faster than nominal in tests.

Numerically controlled oscillators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier NCO has a 32-bit phase ``P``. The code NCO has a chip index ``c``
(0 to 4091) and a 32-bit chip fraction ``f``. Each has a 32-bit step, which is
the sum modulo 2^32 of a base and a correction:

- carrier step = ``carrier_init`` + carrier correction
- code step = ``code_step_init`` + code correction

The bases are taken at a start, and the corrections are then zero. An
``nco_update`` pulse replaces both corrections with ``nco_carrier_step`` and
``nco_code_step``, and the new steps apply from the next sample. The code step
is in units of 2^-32 chip per sample, so 2^30 is 1.023 Mcps at 4.092 Msps. The
carrier step is in units of 2^-32 cycle per sample (1 Hz is about 1,049.6).

For every sample the channel first uses ``P``, ``c`` and ``f`` as they stand,
then advances them. ``P`` gains the carrier step. ``f`` gains the code step,
and a carry out of bit 31 moves ``c`` to ``c`` + 1, or to 0 after 4091.

Replicas
~~~~~~~~

Chip ``n`` of a code is bit ``n % 64`` of word ``n / 64``. A replica bit of 0
stands for +1 and a bit of 1 for -1. The BOC(1,1) subcarrier inverts the
second half of every chip, so the replica at chip ``n`` and fraction ``g`` is
``chip(n) XOR g[31]``. The three taps are a quarter chip apart:

.. list-table::
   :header-rows: 1

   * - tap
     - chip
     - subcarrier bit
   * - early (E)
     - ``c + (f[31] AND f[30])``, 4091 + 1 being 0
     - ``f[31] XOR f[30]``
   * - prompt (P)
     - ``c``
     - ``f[31]``
   * - late (L)
     - ``c - (NOT f[31] AND NOT f[30])``, 0 - 1 being 4091
     - ``NOT (f[31] XOR f[30])``

The spacing is a quarter chip whatever the code step, which is one sample at
the nominal rate.

Carrier wipe-off and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``k = P[31:29]``, cos = {2, 1, -1, -2, -2, -1, 1, 2}[k] and
sin = {1, 2, 2, 1, -1, -2, -2, -1}[k], the wiped sample is

- I' = I * cos + Q * sin
- Q' = Q * cos - I * sin

Both lie in -9 to +9. Each of the twelve sums adds the replica (+1 or -1) of
its code and tap times I' or Q'. A sum of 16,368 samples stays within
147,312, so the 19-bit sums never overflow.

The sums are indexed ``k = code * 6 + iq * 3 + tap`` (code 0 is E1-B and 1 is
E1-C, iq 0 is I and 1 is Q, tap 0, 1, 2 is E, P, L), and sum ``k`` is
``dump_data[19*k +: 19]``.

Epochs and dumps
~~~~~~~~~~~~~~~~

An epoch ends with the sample after which ``c`` wraps from 4091 to 0. The
channel then copies the twelve sums into the shadow register that drives
``dump_data``, restarts the sums from the next sample and raises
``dump_valid``. ``dump_valid`` stays high until the loop unit pulses
``dump_taken``. A new dump while ``dump_valid`` is high replaces the shadow and
sets the overrun bit. Two epochs are never dumped:

- the first epoch after a start, which is partial
- an epoch in which ``live_ok`` was low in any cycle between its first sample
  and the first sample of the next epoch (the dropped bit is set)

While ``live_ok`` is low no sample is taken and the NCOs stand still.

Start and stop
~~~~~~~~~~~~~~

A channel starts when ``load`` pulses while ``enable`` is high, or when it sees
``enable`` high after having seen it low (or after reset). At a start it
takes ``sat``, ``carrier_init``, ``code_step_init`` and ``code_phase_init``,
lowers ``dump_valid``, clears its sticky status bits and sets ``P`` to 0. The
code phase ``code_phase_init`` is the prompt position in samples (0 to
16,367), so ``c`` = phase / 4 and ``f`` = (phase % 4) * 2^30. Values from
16,368 up are not allowed.

The channel then fetches the code words for ``c`` and the next ones, and the
first sample with ``live_epoch`` high after that (normally the next
``live_epoch``) is its first sample, with the NCOs at the values above. The
fetches take well under 100 cycles unless the arbiter is busy, so a start more
than that before an epoch sample begins at that sample.

``enable`` low returns the channel to idle at its next edge. The channel's
clock gate stays open after ``enable`` falls until the channel has seen it low
and a code fetch in flight has returned, so a stopped channel is idle and holds
no request at the code memory. A later start with ``enable`` alone runs from
the next epoch sample.
``clear`` (synchronous, held for at least one clock edge) returns the channel
to idle with ``dump_valid`` low and its status cleared. While ``clear`` is high
``nco_update`` and ``dump_taken`` are ignored.

Code fetch
~~~~~~~~~~

The channel keeps 16 chips of each code in use and the next 16 of each in a
prefetch register. A quarter word ``q`` holds chips 16q to 16q + 15, so chip
``c`` lies in quarter ``c / 16``, and quarter 255 holds chips 4080 to 4091
(the four pad chips are never used). Quarter ``q`` is bits
``[16*(q % 4) +: 16]`` of word ``q / 4``. The address is ``{sat, code, word}``
with code 0 for E1-B.

After a quarter is taken into use, the channel fetches the next quarter
(quarter 0 follows quarter 255) of E1-B and then of E1-C. ``code_req`` is held
with the address until ``code_grant``, and the data is taken from
``code_rdata`` in the cycle of ``code_rvalid``. A quarter lasts 64 samples
(1,840 cycles nominal, 512 at the fastest test rate), which is the slack that
the arbiter has. If the code moves into a quarter before its fetch has
returned, the code-late bit is set and the dumps are wrong until the next
start.

Channel status
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - prompt chip ``c``
   * - 13:12
     - ``f[31:30]``, the quarter within the chip
   * - 14
     - armed (started, waiting for code words or the epoch sample)
   * - 15
     - running
   * - 16
     - ``dump_valid``
   * - 17
     - overrun (sticky)
   * - 18
     - code late (sticky)
   * - 19
     - dropped epoch (sticky)
   * - 23:20
     - zero
   * - 31:24
     - dumps raised since the start, modulo 256

Bits 13:0 read as zero while the channel is neither armed nor running, since the code position itself has no reset.

Loop unit
---------

Scheduling
~~~~~~~~~~

The loop unit serves one dump at a time. A channel ``n`` is pending when
``dump_valid[n]`` or ``test_dump_valid[n]`` is high, and the unit takes the
first pending channel after the one it served last, in the order 0 to 5. A
test dump is served ahead of the same channel's own dump and is processed
exactly like it. When the update has read the dump, the unit pulses
``dump_taken[n]`` or ``test_dump_taken[n]`` for one cycle, and the source must
lower its valid in the next cycle. The pulse comes about 90 cycles after the
valid is seen, 15 more on a closed channel, and a symbol follows it. The next
update starts when the symbol has been accepted. ``busy`` is high while an
update runs or a dump is pending.

A channel whose ``channel_clear`` is high is not served. If ``channel_clear[n]``
rises during an update of channel ``n``, the update writes no state and sends
no NCO update, no symbol and no taken pulse. ``clear`` returns the whole unit to idle with all
channel state at zero, and no dump is taken while it is high.

Per-channel state
~~~~~~~~~~~~~~~~~

Every field starts at zero after reset, ``clear`` or ``channel_clear[n]``.

.. list-table::
   :header-rows: 1

   * - name
     - bits
     - meaning
   * - ``W``
     - 32, signed
     - carrier frequency integrator, in 2^-8 carrier step units
   * - ``V``
     - 24, signed
     - code frequency integrator, in 2^-8 code step units
   * - ``ep_prev``, ``have_prev``
     - 12, 1
     - previous phase error, and whether it is valid
   * - ``lock_count``, ``locked``
     - 4, 1
     - lock detector
   * - ``cs_history``, ``cs_sync``, ``cs_polarity``, ``cs_position``, ``cs_misses``
     - 25, 1, 1, 5, 2
     - CS25 sync
   * - ``page_history``, ``page_state``, ``page_polarity``, ``page_count``, ``page_miss``
     - 10, 2, 1, 8, 1
     - page sync
   * - ``epochs``
     - 8
     - updates since the channel's last clear

Discriminators
~~~~~~~~~~~~~~

The unit reads six E1-C sums and one E1-B sum of the dump: ``CIE``, ``CIP``,
``CIL``, ``CQE``, ``CQP`` and ``CQL`` are sums 6, 7, 8, 9, 10 and 11, and
``BIP`` is sum 1. ``|x|`` is the exact magnitude. The quotient ``div(a, b, s)`` is
``min(2047, floor(a * 2^s / b))`` for ``b`` > 0 and 0 for ``b`` = 0.

- Prompt power: ``N = |CIP| + |CQP|``.
- Phase error (Costas): ``qm = div(|CQP|, N, 10)``, and ``ep = -qm`` when
  exactly one of ``CIP`` and ``CQP`` is negative, else ``ep = qm``. ``ep`` is a
  pseudo-angle in -1024 to 1024 (0 for aligned, 1024 for 90 degrees).
- Frequency error: ``ef`` is bits [10:0] of ``ep - ep_prev``, read as an 11-bit
  signed number, when ``have_prev`` is set, else 0. This wraps the phase step
  into half a cycle, so the pull-in range is +-62.5 Hz.
- Code error: ``E = |CIE| + |CQE|``, ``L = |CIL| + |CQL|``,
  ``dm = div(|E - L|, E + L, 10)``, and ``ec = dm`` when E >= L, else ``-dm``.
- Soft symbol magnitude: ``sm = min(7, div(|BIP|, N, 2))``, which is 4 for a
  data sum as strong as the pilot.

A positive ``ep`` means the signal leads the carrier replica, and a positive
``ec`` means the signal code leads the prompt. Both call for a larger step.

Lock detector
~~~~~~~~~~~~~

An update agrees when ``qm`` < 256 (``|CQP|`` below a third of ``|CIP|``, about
18 degrees). ``lock_count`` counts up on agreement to at most 15 and down
otherwise to at least 0. ``locked`` is set when ``lock_count`` reaches 8 and
cleared when it reaches 0. A clean signal therefore locks on its eighth
agreeing epoch (32 ms).

Loop filters
~~~~~~~~~~~~

The ``gains`` register gives five left shifts of 4 bits each. Bits 31:20 are
stored and read back, and the loop ignores them.

.. list-table::
   :header-rows: 1

   * - bits
     - shift
     - used in
     - typical
   * - 3:0
     - ``gp``
     - carrier proportional
     - 4
   * - 7:4
     - ``gi``
     - carrier integral
     - 10
   * - 11:8
     - ``gf``
     - frequency (FLL) term
     - 12
   * - 15:12
     - ``gcp``
     - code proportional
     - 2
   * - 19:16
     - ``gci``
     - code integral
     - 6

When ``closed[n]`` is high, the update computes, in this order,

#. ``W = sat32(W + (ep << gi))``
#. ``W = sat32(W + (ef << gf))``, only while ``locked`` is clear (as it was
   before this update)
#. carrier correction = ``(W >>> 8) + (ep << gp)``
#. ``V = sat24(V + (ec << gci))``
#. code correction = ``(V >>> 8) + (ec << gcp) + (W >>> 19) + (W >>> 21)``

and pulses ``nco_update[n]`` with both corrections on ``nco_carrier_step`` and
``nco_code_step``. ``satN`` clamps to the N-bit signed range, ``>>>`` is an
arithmetic shift, and the corrections are 32-bit. The last two terms carry
the carrier Doppler into the code loop at 1/1,638 of its value (the true ratio
is 1/1,540, and the code integrator takes up the rest). When ``closed[n]`` is
low, ``W`` and ``V`` are left alone and no NCO update is sent, while the
discriminators, the lock detector and both syncs run as usual.

CS25 sync
~~~~~~~~~

The sign bit of an update is ``s = 1`` when ``CIP`` < 0, else 0. It is shifted
into ``cs_history`` at the low end, so bit 24 is the oldest. The code
``CS25 = 0011100000001010110110010`` is written first chip first, that is with
the first chip at bit 24.

- Without sync, after the shift, ``cs_history`` equal to CS25 gains sync with
  ``cs_polarity`` 0, and equal to its inverse gains sync with ``cs_polarity``
  1. ``cs_position`` and ``cs_misses`` are set to 0, so the next update is
  checked against the first chip.
- With sync, ``s`` is compared with chip ``cs_position`` of CS25 (counted from
  the first chip) XOR ``cs_polarity``. A mismatch counts in ``cs_misses``,
  which restarts from this update's result when ``cs_position`` is 0. The
  fourth mismatch within one period of 25 loses sync and sets ``cs_position``
  and ``cs_misses`` to 0. Otherwise ``cs_position`` steps on, from 24 back to
  0.

Twenty-five dumps whose ``CIP`` signs follow CS25 (or its inverse) thus gain
sync on the twenty-fifth. Loss of CS25 sync changes nothing else in the loop
unit. From release 1.1 the message unit clears the channel on it, as on a
loss of page sync (see the message unit's Clears and reset).

Page sync
~~~~~~~~~

The hard symbol of an update is ``h = 1`` when ``BIP`` < 0, else 0, and it is
shifted into ``page_history`` at the low end. The sync pattern
``0101100000`` is written first symbol first (first symbol at bit 9).
``page_state`` is search (0), confirm (1) or sync (2). ``page_count`` counts the
symbols after the last pattern.

- Search: ``page_count`` stays 0. When ``page_history`` equals the pattern
  (``page_polarity`` 0) or its inverse (``page_polarity`` 1), the state moves
  to confirm with ``page_count`` 0.
- Confirm: ``page_count`` counts up. When it reaches 250, the state moves to
  sync with ``page_count`` 0 if ``page_history`` XOR ``page_polarity`` equals
  the pattern, and back to search with ``page_count`` 0 otherwise.
- Sync: ``page_count`` counts up. The updates at counts 1 to 240 send a soft
  symbol. At count 250 the pattern is checked as in confirm and
  ``page_count`` returns to 0. A mismatch sets ``page_miss``, a match clears
  it, and a mismatch with ``page_miss`` already set loses page sync.

A pattern at dumps 1 to 10 and again at dumps 251 to 260 gives page sync at
dump 260, and dump 261 sends the first symbol. Loss of page sync clears the
channel's state as ``channel_clear`` does, except ``epochs``. The next update
of a closed channel therefore returns its NCOs to their base steps, and the
loop pulls in again from the acquisition's estimate.

Symbols
~~~~~~~

A symbol carries ``symbol_channel`` = ``n`` and the 4-bit signed
``symbol_value`` ``v``, with ``v = sm`` when ``h`` XOR ``page_polarity`` is 0
and ``v = -sm`` otherwise. Positive values stand for bit 0, and the range is
-7 to +7. ``symbol_start`` is high on the symbol at count 1. ``symbol_valid``
is held until ``symbol_ready`` and is dropped without a transfer only by
``clear`` or by ``channel_clear`` of that channel.

Events and status
~~~~~~~~~~~~~~~~~

``sync_gained`` pulses for one cycle at the end of an update in which CS25
sync or page sync was gained. ``sync_lost`` pulses when either was lost by the
rules above, but not on a clear.

.. list-table::
   :header-rows: 1

   * - bits of ``status[32*n +: 32]``
     - field
   * - 0
     - ``locked``
   * - 1
     - ``cs_sync``
   * - 2
     - ``cs_polarity``
   * - 4:3
     - ``page_state``
   * - 5
     - ``page_polarity``
   * - 6
     - ``page_miss``
   * - 10:7
     - ``lock_count``
   * - 15:11
     - ``cs_position``
   * - 23:16
     - ``page_count``
   * - 31:24
     - ``epochs``

Resets
~~~~~~

``rst_n`` clears every control register of the channels and of the loop unit,
including all per-channel loop state. The sums, shadows, NCO phases, steps and
code chips have no reset, because a start rewrites them before they are used.
``clear`` and ``channel_clear`` act on clock edges, so their minimum length is
one edge of the unit's clock. The clock gates are held open while they are
high. After a clear the first access can come in the next cycle.

Test timing
~~~~~~~~~~~

With a clean signal and ``closed`` set, carrier lock comes after 8 agreeing
epochs. CS25 sync needs 25 dumps, and page sync needs 260 dumps from a pattern
start (up to 510 from an arbitrary start). Driven by test dumps, each update
takes about 100 cycles, so a 300-dump page sync run needs about 30,000 cycles
of loop time.
