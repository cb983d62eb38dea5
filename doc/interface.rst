=========================
Pipewort-RLR interface
=========================

Pipewort-RLR is seen from outside through 28 signal pins: the sample port of
the front end, an SPI target for the host, two host pins (``host_irq``,
``host_ack``) and the test pins. The host configures the chip, loads the
primary codes and reads results over SPI. Everything the host can reach is a
32-bit word at a 16-bit word address.

Pins
====

Input times are given after the clock edge that launches them, and output
times from the clock edge that launches them in the chip. Pins marked
asynchronous are sampled by the other side at any time.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - timing and use
   * - ``core_clk``
     - in
     - own
     - 117.5 MHz (8.51 ns), runs whenever the chip is used
   * - ``rst_n``
     - in
     - async
     - active low, see Resets
   * - ``sample_clk``
     - in
     - own
     - 16.368 MHz, forwarded by the front end with the samples
   * - ``sample_i[1:0]``, ``sample_q[1:0]``
     - in
     - ``sample_clk``
     - valid at most 24 ns after the rising edge, sampled on the next rising edge
   * - ``spi_sck``
     - in
     - own
     - at most 10 MHz, low while ``spi_cs_n`` is high (mode 0)
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sck``
     - launched by the host on the falling edge, valid at most 45 ns later, sampled on the next rising edge
   * - ``spi_miso``
     - out (three-state)
     - ``spi_sck``
     - launched on a rising edge and held a full period, valid 50 ns before the next rising edge, on which the host samples it; high impedance while ``spi_cs_n`` is high
   * - ``host_irq``
     - out
     - async
     - straight from a register, 8 ns from flop to pad, 0 in scan mode
   * - ``host_ack``
     - out
     - async
     - straight from a register, 8 ns from flop to pad, 0 in scan mode
   * - ``test_clk``
     - in
     - own
     - 25 MHz, clocks every register in scan mode
   * - ``test_mode[1:0]``
     - in
     - static
     - selects the mode, changed only while the chip is idle
   * - ``test_scan_en``
     - in
     - ``test_clk``
     - shift enable in scan mode
   * - ``test_scan_in[3:0]``
     - in
     - ``test_clk``
     - scan chain inputs
   * - ``test_scan_out[3:0]``
     - out
     - ``test_clk``
     - scan chain outputs
   * - ``test_bist_start``
     - in
     - async
     - synchronised to ``core_clk`` by two flops, a rising edge starts a BIST run
   * - ``test_bist_done``
     - out
     - async
     - straight from a register, 8 ns from flop to pad, 0 outside BIST mode
   * - ``test_bist_fail``
     - out
     - async
     - straight from a register, 8 ns from flop to pad, 0 outside BIST mode

Modes
=====

``test_mode`` is static while the chip runs. The host holds
``test_bist_start`` low whenever ``test_mode`` changes.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - mode
     - behaviour at the pins
   * - 00
     - functional
     - as described below, ``test_bist_done`` and ``test_bist_fail`` at 0
   * - 01
     - scan
     - ``test_clk`` replaces every functional clock, ``test_scan_en`` high shifts the four chains, the reset synchronisers and the ``spi_cs_n`` reset are bypassed, ``host_irq`` and ``host_ack`` at 0
   * - 10
     - memory BIST
     - ``test_bist_start`` starts a run, ``test_bist_done`` and ``test_bist_fail`` show its result, SPI register access works and the memory windows are refused
   * - 11
     - functional
     - same as 00

SPI frame
=========

The target uses SPI mode 0, most significant bit first. A frame starts when
``spi_cs_n`` falls and ends when it rises. We number the rising edges of
``spi_sck`` in a frame from 1.

.. list-table::
   :header-rows: 1

   * - rising edges
     - write frame (command 0x02)
     - read frame (command 0x03)
   * - 1 to 8
     - command, bit 7 first
     - command, bit 7 first
   * - 9 to 24
     - word address A, bit 15 first
     - word address A, bit 15 first
   * - 25 to 32
     - data
     - dummy clocks, ``spi_mosi`` ignored
   * - from 25
     - word k (k = 0, 1, ...) on ``spi_mosi`` at edges 25 + 32k to 56 + 32k, bit 31 first
     - word k on ``spi_miso``, bit b sampled by the host at edge 64 + 32k - b

Any other command makes the target ignore the rest of the frame. ``spi_mosi``
is sampled on every rising edge. ``spi_miso`` is driven from the first rising
edge of every frame to the end of the frame, and it is 0 except in the data
part of a read frame.

In a read frame, bit 31 of word 0 is launched on edge 32 (the last dummy
clock) and the host samples it on edge 33, the first data clock. Bit b of word
k is launched on edge 63 + 32k - b and sampled on edge 64 + 32k - b. Word k is
read from address A + k.

In a write frame, word k is written to address A + k when its bit 0 has been
sampled on edge 56 + 32k. A frame that ends before that edge drops word k.
Addresses count modulo 65,536 in both frames.

Every read is free of side effects. The target fetches word k + 1 while word
k shifts out, so a read frame also fetches the word after the last one that
the host clocks out. That word is never shown.

Handshake timing
----------------

Each word crosses to the core clock by a request and acknowledge handshake
(see the control section of the specification). The request for read word 0 is raised on edge 24,
and the request for word k + 1 about three edges after word k is loaded. The
core serves a register access within 10 core cycles of the request. A window
access waits in addition for the owning unit. Each word has a deadline:

- read word 0 must be acknowledged within 6 ``spi_sck`` periods of its request
  (about 70 core cycles at 10 MHz) and later read words within 27 periods of theirs
- a write must complete within 25 periods so that the next word of a burst
  finds the handshake idle

A read word acknowledged after its deadline is shifted out as 0, and the
burst goes on with the next address. A write word that completes while the
previous write is still in the handshake is dropped. Neither happens unless
the core waits for a pending test dump or test symbol (see Test access).

``spi_cs_n`` must stay low for at least 30 ns after the rising edge that
samples the last bit of a write, which a mode 0 host does by raising it after
the falling edge. The core needs the request high for two core cycles to see
it, and it then completes the write even though the end of the frame resets
the target. ``spi_cs_n`` must stay high for at least one ``spi_sck`` period
(100 ns) between frames.

Registers
=========

A register access is refused when the address is unmapped, when it writes a
read-only register or window, when the unit that owns the address is held in
reset (column "refused while") or, for the memory windows, in BIST mode. A
refused write is dropped and sets ``STATUS.spi_error``. A refused read returns
0 and leaves ``spi_error`` alone, because every read frame also fetches the
word after its last one. Words inside a block that hold no register are
unmapped.

Reserved bits read as 0 and ignore writes. "W1C" bits are cleared by writing
1 and left alone by writing 0. "pulse" bits act on a write of 1 and read as 0.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - refused while
   * - 0x0000
     - ``ID``
     - RO
     - 0x5057_0001
     - never
   * - 0x0001
     - ``STATUS``
     - RO, bit 0 W1C
     - 0
     - never
   * - 0x0002
     - ``RESET``
     - RW
     - 0
     - never
   * - 0x0004
     - ``IRQ_STATUS``
     - W1C
     - 0
     - never
   * - 0x0005
     - ``IRQ_MASK``
     - RW
     - 0
     - never
   * - 0x0006
     - ``ACK_STATUS``
     - RO, bit 0 W1C
     - 0
     - never
   * - 0x0008
     - ``BEACON_ID_LO``
     - RW
     - 0
     - never
   * - 0x0009
     - ``BEACON_ID_HI``
     - RW
     - 0
     - never
   * - 0x000A
     - ``ACK_CODE``
     - RW
     - 1
     - never
   * - 0x0010
     - ``ACQ_CTRL``
     - RW, bits 1:0 pulse
     - 0
     - ``RESET[1]``
   * - 0x0011
     - ``ACQ_STATUS``
     - RO
     - 0
     - ``RESET[1]``
   * - 0x0012
     - ``ACQ_SAT``
     - RW
     - 0
     - never
   * - 0x0013
     - ``ACQ_CARRIER``
     - RW
     - 0
     - never
   * - 0x0014
     - ``ACQ_CODE_START``
     - RW
     - 0
     - never
   * - 0x0015
     - ``ACQ_FIRST_PASS``
     - RW
     - 0
     - never
   * - 0x0016
     - ``ACQ_PASS_COUNT``
     - RW
     - 0
     - never
   * - 0x0017
     - ``ACQ_SHIFT``
     - RW
     - 0
     - never
   * - 0x0018
     - ``FILL_INTERVAL``
     - RW
     - 0
     - never
   * - 0x0019
     - ``FILL_DRIFT``
     - RW
     - 0
     - never
   * - 0x001A
     - ``ACQ_PEAK``
     - RO
     - 0
     - ``RESET[1]``
   * - 0x001B
     - ``ACQ_COLUMNS``
     - RO
     - ``COLUMNS``
     - never
   * - 0x001C
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - never
   * - 0x0020
     - ``LOOP_GAINS``
     - RW
     - 0
     - never
   * - 0x0030
     - ``BIST_STATUS``
     - RO
     - 0
     - never
   * - 0x0031
     - ``MODE``
     - RO
     - pins
     - never
   * - 0x0100 + 16n
     - ``CH_CTRL`` of channel n (0 to 5)
     - RW
     - 0
     - ``RESET[2+n]``
   * - 0x0101 + 16n
     - ``CH_CARRIER_INIT``
     - RW
     - 0
     - never
   * - 0x0102 + 16n
     - ``CH_CODE_STEP_INIT``
     - RW
     - 0
     - never
   * - 0x0103 + 16n
     - ``CH_CODE_PHASE_INIT``
     - RW
     - 0
     - never
   * - 0x0104 + 16n
     - ``CH_TRACK_STATUS``
     - RO
     - 0
     - ``RESET[2+n]``
   * - 0x0105 + 16n
     - ``CH_LOOP_STATUS``
     - RO
     - 0
     - ``RESET[8]`` or ``RESET[2+n]``
   * - 0x0200 + 16n + i, i = 0 to 11
     - ``DUMP_VALUE`` i of channel n
     - RW
     - none (kept over ``rst_n``)
     - never
   * - 0x020C + 16n
     - ``DUMP_COMMIT`` of channel n
     - RW
     - 0
     - ``RESET[8]`` or ``RESET[2+n]``
   * - 0x0300 + n
     - ``TEST_SYMBOL`` of channel n
     - RW
     - 0
     - ``RESET[9]`` or ``RESET[2+n]``
   * - 0x0310 + n
     - ``MESSAGE_STATUS`` of channel n
     - RO
     - 0
     - ``RESET[9]`` or ``RESET[2+n]``
   * - 0x1000 to 0x17FF
     - code window
     - RW
     - none
     - BIST mode
   * - 0x2000 to 0x27FF
     - grid window
     - RO
     - none
     - ``RESET[1]``, BIST mode
   * - 0x4000 to 0x43FF
     - subframe window
     - RO
     - none
     - ``RESET[9]``, BIST mode
   * - 0x6000 to 0x67FD
     - sample window
     - RO
     - none
     - BIST mode

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
   * - ``STATUS``
     - 0
     - ``spi_error``, set by a refused write, W1C
   * -
     - 1
     - live sample stream valid
   * -
     - 2
     - acquisition busy
   * -
     - 3
     - loop unit busy
   * -
     - 4
     - message unit busy
   * -
     - 5
     - a test dump is pending (any channel)
   * -
     - 6
     - a test symbol is pending
   * - ``RESET``
     - 0
     - sample domain
   * -
     - 1
     - acquisition with the grid
   * -
     - 7:2
     - channel 5 to 0 (bit 2 + n is channel n), with its loop and message state
   * -
     - 8
     - loop unit
   * -
     - 9
     - message unit
   * - ``IRQ_STATUS``, ``IRQ_MASK``
     - 0
     - ``acq_done``, a search finished
   * -
     - 1
     - ``ack_match``, an acknowledgment for this beacon arrived
   * -
     - 2
     - ``page_ok``, a page passed its CRC
   * -
     - 3
     - ``page_crc_fail``, a page failed its CRC
   * -
     - 4
     - ``sync_gained``, a channel gained CS25 or page sync
   * -
     - 5
     - ``sync_lost``, a channel lost CS25 or page sync
   * -
     - 6
     - ``fill_overrun``, the sample buffer lost samples
   * -
     - 7
     - ``bist_done``, a BIST run finished
   * - ``ACK_STATUS``
     - 0
     - ``ack``, sticky, W1C, drives ``host_ack``
   * -
     - 6:4
     - channel of the first match since ``ack`` was last clear
   * - ``BEACON_ID_LO``
     - 31:0
     - beacon identifier bits 31:0
   * - ``BEACON_ID_HI``
     - 27:0
     - beacon identifier bits 59:32
   * - ``ACK_CODE``
     - 3:0
     - acknowledgment message code
   * - ``MODE``
     - 1:0
     - ``test_mode`` pins
   * - ``BIST_STATUS``
     - 0
     - running
   * -
     - 1
     - done, high from the end of a run to the next start
   * -
     - 2
     - fail
   * -
     - 16:8
     - fail map: SB0, SB1, SG0, SG1, CM0, CM1, SF, DI, VS from bit 8 up

``RESET`` bits hold their unit in reset for as long as they are 1. Bits 1 to
9 are synchronous clears, and bit 0 resets the sample domain through its
reset synchroniser. Setting bit 2 + n also clears the loop unit's state and the
message unit's state of channel n.

An ``IRQ_STATUS`` bit is set by each rising edge of its event. ``host_irq`` is
the OR of ``IRQ_STATUS`` AND ``IRQ_MASK``, registered, so it follows a change
of either register one core cycle later. ``host_ack`` is ``ACK_STATUS.ack``,
registered.

Acquisition registers
---------------------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
   * - ``ACQ_CTRL``
     - 0
     - start (pulse), ignored while the engine is busy
   * -
     - 1
     - abort (pulse)
   * -
     - 11:8
     - fills of a search minus 1
   * - ``ACQ_STATUS``
     - 0
     - busy
   * -
     - 31:16
     - passes done in this search
   * - ``ACQ_SAT``
     - 2:0
     - satellite
   * - ``ACQ_CARRIER``
     - 31:0
     - carrier NCO step
   * - ``ACQ_CODE_START``
     - 13:0
     - code start in samples
   * - ``ACQ_FIRST_PASS``
     - 7:0
     - first pass
   * - ``ACQ_PASS_COUNT``
     - 7:0
     - passes, 0 for the whole half bin
   * - ``ACQ_SHIFT``
     - 3:0
     - right shift of grid sums
   * - ``FILL_INTERVAL``
     - 7:0
     - fill interval of the sample buffer
   * - ``FILL_DRIFT``
     - 15:0
     - code drift per fill of the sample buffer
   * - ``ACQ_PEAK``
     - 15:0
     - peak value of the last fill
   * -
     - 27:16
     - phase of the peak
   * - ``ACQ_COLUMNS``
     - 7:0
     - ``COLUMNS``
   * - ``SAMPLE_COUNT``
     - 31:0
     - live samples counted since reset
   * - ``LOOP_GAINS``
     - 31:0
     - loop filter shifts, as given in the loop unit's section

The meaning of the search fields is given in the acquisition section of the
specification, and of the fill fields in the sample path section. The search
fields must not change while ``ACQ_STATUS.busy`` is high.

The engine and the sample buffer sit far from the register unit, and their
values pass a register at each end. ``ACQ_STATUS``, ``ACQ_PEAK``,
``SAMPLE_COUNT`` and ``STATUS`` bit 2 therefore show the engine's and the
buffer's state one core cycle late, and ``busy`` is set three core cycles
after the write of a start. The next SPI word comes at least 32 ``spi_sck``
periods later, so a read that follows a start always sees ``busy``.

Channel registers
-----------------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
   * - ``CH_CTRL``
     - 0
     - enable
   * -
     - 6:4
     - satellite
   * -
     - 8
     - loop closed
   * - ``CH_CARRIER_INIT``
     - 31:0
     - initial carrier step
   * - ``CH_CODE_STEP_INIT``
     - 31:0
     - initial code step
   * - ``CH_CODE_PHASE_INIT``
     - 15:0
     - initial code phase in samples, 0 to 16,367
   * - ``CH_TRACK_STATUS``
     - 31:0
     - channel status, as given in the tracking section
   * - ``CH_LOOP_STATUS``
     - 31:0
     - loop state of the channel, as given in the loop unit's section
   * - ``MESSAGE_STATUS``
     - 31:0
     - message state of the channel, as given in the message unit's section

Every write of ``CH_CTRL`` with bit 0 set pulses the channel's load, so the
channel starts from the initial values that the three init registers hold at
that moment. A write with bit 0 clear stops the channel.

From release 1.1, a loss of CS25 or page sync on a channel clears its
``MESSAGE_STATUS`` fields (counters, slot pointer, ``complete``, RLM
``parts`` and ``matched``, pending even part, block in progress, buffers) in
the cycle after the loop update that lost it, as a channel reset of one cycle
would. An RLM part counted before the loss is thus never joined to parts that
arrive after sync returns. A page of that channel that is checked in the same
cycle counts no part and raises no acknowledgment. ``host_ack``,
``ACK_STATUS``, ``IRQ_STATUS`` and the loop and tracking state are not
touched, a pending test symbol of the channel is cancelled, and ``IRQ_STATUS.sync_lost`` is set as before. Release 1.0 keeps the
message state until a channel reset.

Memory windows
--------------

Each window maps 64-bit memory words as pairs of 32-bit words. Window offset
``k`` selects memory word ``k[10:1]`` (``k[9:1]`` for the subframe window),
and ``k[0]`` = 0 gives bits 31:0 and 1 gives bits 63:32.

.. list-table::
   :header-rows: 1

   * - window
     - memory
     - layout of memory word w
   * - code, 2,048 words
     - CM0 (satellites 0 to 3), CM1 (4 to 7)
     - w = {satellite, code, word} with code 0 for E1-B and 1 for E1-C. Chip n of a code is bit (n mod 64) of word n/64, and bits 63:60 of word 63 are unused, so chip n sits at window offset 256 satellite + 128 code + n/32, bit (n mod 32).
   * - grid, 2,048 words
     - SG0 (words 0 to 511), SG1 (512 to 1,023)
     - phase p is at bits [16(p mod 4)+15 : 16(p mod 4)] of word p/4, so at window offset p/2, bits [16(p mod 2)+15 : 16(p mod 2)]. Phases 4,092 to 4,095 are never written.
   * - subframe, 1,024 words
     - SF
     - page slot p (0 to 14) of buffer b of channel n is words 64n + 32b + 2p and 64n + 32b + 2p + 1. Data bit x (0 to 127) of the page is at window offset 128n + 64b + 4p + x/32, bit 31 - (x mod 32).
   * - sample, 2,046 words
     - SB0 (words 0 to 511), SB1 (512 to 1,022)
     - sample n of the last fill is at bits [4(n mod 16)+3 : 4(n mod 16)] of word n/16, so at window offset n/8, bits [4(n mod 8)+3 : 4(n mod 8)]

A code word written over SPI takes effect in the code memory in the order of
the writes. The other windows are read only.

Test access
===========

Correlator dumps and soft symbols can be written straight into the loop unit
and the message unit, so that sync, decoding and the acknowledgment can be
tested in milliseconds.

Test dumps
----------

The 12 ``DUMP_VALUE`` registers are shared by the six test dump blocks: value
i is the same register at 0x0200 + i and at 0x0200 + 16n + i. A write takes
bits 18:0, and a read returns them sign-extended to 32 bits. Value i is sum k
= i of a channel's dump, in the order given in the tracking section (code
times 6 + iq times 3 + tap).

Any write of ``DUMP_COMMIT`` of channel n hands the 12 values to the loop unit
as a dump of channel n. The dump stays pending until the loop unit takes it,
which its section bounds at 200 core cycles plus any wait for the message
unit. A read of ``DUMP_COMMIT`` returns bit 0 = pending for channel n.

Only one test dump can be pending, because the values are shared. A write to
any ``DUMP_VALUE`` or ``DUMP_COMMIT`` while a test dump is pending waits in
the core until the loop unit takes it, and is then carried out. A host writes
a dump as one burst of 13 words from 0x0200 + 16n and waits for
``STATUS`` bit 5 to clear before the next one. Setting ``RESET[8]`` or the
channel's bit cancels a pending test dump.

Test symbols
------------

A write of ``TEST_SYMBOL`` of channel n hands bits 3:0 (a soft symbol, signed
-7 to +7) and bit 8 (the first symbol of a half page) to the message unit as
a symbol of channel n. A read returns the last symbol written to any channel
in bits 3:0 and 8, and bit 16 = a test symbol is pending.

The symbol stays pending until the message unit takes it. A write to any
``TEST_SYMBOL`` while one is pending waits in the core until it is taken.
Setting ``RESET[9]`` or the channel's bit cancels a pending test symbol.
From release 1.1 a loss of CS25 or page sync on the symbol's channel cancels
it too.

BIST
====

In BIST mode a rising edge of ``test_bist_start``, held high for at least
three core cycles, starts a March C- run on all nine macros. The engine sees
the start within three rising edges of ``core_clk`` after ``test_bist_start``
rises, its result is final 5,126 cycles after that edge, and
``test_bist_done`` follows one cycle later. A run therefore takes at most
5,130 core cycles (43.7 us at 117.5 MHz).

``test_bist_done`` rises at the end of the run and stays high until the next
start. ``test_bist_fail`` is valid while ``test_bist_done`` is high and is 1
when any macro failed. ``BIST_STATUS`` gives the same result with a map of the
failing macros. A 512x64 macro is in the map when it differs from both of its
neighbours in one read. A failure with none of them in the map comes from a
fault that neighbouring macros share, or one in all seven. Leaving BIST mode
during a run abandons it without ``done``.

The run writes every word of every macro, so the memory contents are lost.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` low
     - 200 ns
     - every register except those of the SPI target and ``DUMP_VALUE`` takes its reset value, every engine stops, memory contents are kept. The core domain leaves reset two ``core_clk`` edges after ``rst_n`` rises, the sample domain two ``sample_clk`` edges after.
   * - ``RESET`` bit 0
     - 200 ns
     - the sample port and both sides of its FIFO, the live stream is invalid (``STATUS`` bit 1 low) until the domain is out of reset
   * - ``RESET`` bit 1
     - 8 core cycles
     - the search in progress and the peak, the grid refuses host reads
   * - ``RESET`` bit 2 + n
     - 8 core cycles
     - channel n, its loop state and its message state, a pending test dump or test symbol
   * - ``RESET`` bit 8
     - 8 core cycles
     - the loop state of every channel, a pending test dump; the message state stays, since no ``sync_lost`` is raised, so the host sets bit 9 with it to drop RLM parts counted before
   * - ``RESET`` bit 9
     - 8 core cycles
     - the message state of every channel, a pending test symbol
   * - ``spi_cs_n`` high
     - 100 ns
     - the SPI target, dropping an incomplete word

Two SPI writes are at least 32 ``spi_sck`` periods apart, so a ``RESET`` bit
that is set by one write and cleared by another always meets its minimum.
After ``rst_n`` the first SPI frame may start at once, since its first
request comes at least 24 ``spi_sck`` edges later.

The core side of the SPI bridge ignores a request that is already high when
its reset ends. If a word's request is still high when the core's reset ends,
the target never sees its acknowledge, and the rest of the frame is lost. The
word itself takes effect only if the core carried it out before ``rst_n``
fell. Otherwise the frame goes on, and the next frame works normally.

Concurrent requests
===================

Requests that meet on one address or resource resolve as follows.

- **Code load during a search.** The code memory serves acquisition first,
  then the channels in turn, then SPI. A search or channel that reads a word
  in the same period as it is rewritten may get the old or the new word. The
  host must not reload a satellite that a search or an enabled channel uses.
- **Grid read during a search.** A host read is served between the grid's
  read, add and write sequences and never splits one. It may return the value
  before or after the update of the pass in progress.
- **Access to a unit in reset.** Refused as described under Registers.
- **Unmapped address, or a write to a read-only register or window.**
  Refused as described under Registers.
- **Memory windows in BIST mode.** Refused, because the BIST engine owns the
  macros. Registers stay accessible.
- **Loss of sync during a read of ``MESSAGE_STATUS``.** The register unit
  captures the word in one core cycle, so a read returns the whole word from
  before or after the clear of release 1.1, never a mix.
- **Event and clearing write in the same cycle.** An ``IRQ_STATUS`` event, or
  an acknowledgment for ``ACK_STATUS``, that arrives in the cycle of a write
  of 1 to its bit leaves the bit set.
- **Start while busy.** ``ACQ_CTRL`` start is ignored while the engine is
  busy, and abort acts at once.
- **Test dump or symbol while one is pending.** The write waits in the core
  (see Test access).
- **A new SPI request while one is pending.** This cannot happen. Within a
  frame the target raises a request only after the previous one has been
  acknowledged and the acknowledge has fallen. Across frames, the core
  finishes a cut access from its own copy within 10 core cycles (plus the
  unit's wait), while the next frame's first request comes at least
  24 ``spi_sck`` edges (2.4 us) after it starts. Should the core still be
  busy, it serves the new request afterwards, because it takes a request only
  after it has seen the previous one fall.
