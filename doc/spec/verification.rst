Verification
============

The top-level testbench (``tb/pipewort_tb.sv``, module ``pipewort_tb``) drives
the chip only through its pins. It holds the design once as ``dut``, reaches
nothing inside it, overrides no parameter and reads its vectors from
``tests/cases/``. Each run is selected by a plusarg (``+test=NAME``), and
``+period_ns`` sets the core clock. A run ends with ``BENCH PASS`` when every
check held, and otherwise with ``BENCH FAIL`` after a line for each failed
check. Every run has a watchdog.

Testbench
---------

The bench contains:

- clock generators for ``core_clk``, ``sample_clk`` and ``test_clk``, and a
  mode 0 SPI host that follows the frame of the interface specification
  (read data sampled from edge 33, bursts, frames cut inside a word, and
  frames that end on the falling edge after the last bit),
- a synthetic front end that adds up to six E1 signals (E1-B data, E1-C with
  CS25, BOC(1,1), code and carrier Doppler) to noise and quantises the sum to
  the 2-bit pins, with exactly the integer rules of the reference model,
- a noise-free replica stream, in which every raw sample of a decimation
  group carries the chosen value, so that the bench knows each stream sample
  and computes the grid from the acquisition section's formulas,
- a record of every raw sample driven, from which the bench forms the
  decimated stream itself and checks the sample window against it,
- the board's pull-up on ``spi_miso``, so that a released pad reads 1 and
  every read goes through the pad's output enable,
- tasks for registers, code loads, test dumps and test symbols.

The host starts with ``spi_cs_n`` low and raises it 100 ns later, before the
first frame. The SPI target's reset is asynchronous, and RTL simulation acts
on it only at an edge, so a random start state would otherwise last into the
first frame.

The sample domain leaves reset on the second ``sample_clk`` edge after
``rst_n`` rises, so input sample 0 is the raw sample that the bench drove
after the edge that follows. Each run that checks samples measures the edges
before the release and compares the count with the one its vectors were made
for.

Reference model
---------------

``model/pipewort_model.py`` is written from the specification sections. It is
bit-exact for the decimation, the fill schedule with drift, the carrier
wipe-off, the BOC(1,1) replica, the correlation of every phase, the grid sums
with shift and saturation over fills, the peak and the pass count, and for the
symbol path: interleaving, the convolutional code, the Viterbi decoder with
8-bit modular metrics, CRC-24Q, the page layout, the subframe slots and the
short-RLM match. The primary codes are seeded pseudo-random sequences of
4,092 chips, not satellite codes.

``python3 model/generate_cases.py`` writes every file in ``tests/cases/``, and
the first line of each says so. ``python3 model/selftest.py`` checks the model
against independent results (the CRC-24Q check value, direct correlation
sums, a clean replica's peak, the pass count at 24 columns, Viterbi
correction, interleaver inversion, page CRC), and with ``--wrong`` it feeds
each check a wrong input and must fail.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``code_memory.hex``
     - the 1,024 code-memory words of eight satellites
   * - ``raw_carrier.hex``
     - the synthetic front end's 64-entry carrier table
   * - ``search.hex``
     - signal parameters, the grids of two searches and their peaks for every ``COLUMNS`` from 24 to 48
   * - ``message.hex``
     - symbol bursts of three channels, expected message status and subframe words, and the symbols of one good page that channel 4 receives 15 times, with its status and data
   * - ``track.hex``
     - six signals with their channel start values, the multi-fill grid and peaks

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 18 52 20

   * - run
     - clocks (sample, SCK)
     - checks
     - covers
   * - ``spi``
     - 61.09 ns, 100 ns
     - ID in the first frame after ``rst_n``, reset values, single and burst writes and reads of the writable registers and of the code window at 10 MHz, shared and sign-extended dump values, back-to-back frames, code writes ending on the falling edge, grid, sample and subframe reads cut by the frame end 0 to 12 core cycles after their request, each followed at once by a code read that returns its own word, refused accesses (unmapped, read-only, unit in reset) with ``spi_error``, an unknown command, a word cut by the frame end, the address wrap, ``spi_miso`` released before the first rising edge and after every frame and driven low outside read data, test outputs at 0 in functional mode
     - R2, R3, R5, S1
   * - ``search``
     - 10 ns, 40 and 100 ns
     - two searches of the last two passes of the half bin, one with the signal's epoch midway between two columns and one with ``code_start`` one sample later, each checked against the model for every written grid entry, the peak, the pass count and the fill contents; grid word 1,023 unchanged; 16 code writes ending on the falling edge during the passes, with six channels fetching codes; a 256-word code burst written while the channels fetch, so that some words wait at the arbiter, and read back; a start while busy ignored and an abort during the passes, with no ``acq_done`` and the pass count kept; after an ``rst_n``, a search of two fills at fill interval 1, drift 1.5 samples and shift 1 on the replica stream, whose second start has passed when the first pass ends: ``fill_overrun`` low while the first fill runs and set with ``acq_done``, the second fill's contents from stream sample 49,107 (one interval and the drift past the skipped start), two passes, the grid of the pass against the formulas with the peak saturated in the dump and its neighbours saturated only in the sum of the two fills, ``ACQ_PEAK`` at the lowest of the tied phases
     - R2, R7, R9, S1, fill overrun, grid saturation
   * - ``bist``
     - 61.09 ns, 100 ns, ``test_clk`` 40 ns
     - ``MODE``, memory windows refused in BIST mode, a March C- run on all nine macros passing within 5,126 to 5,140 cycles, ``BIST_STATUS``, a run abandoned by leaving BIST mode, a second run, test pins at 0 in modes 00 and 11, the code window usable again
     - R6
   * - ``message``
     - 61.09 ns, 20 and 10 ns writes
     - lock on the eighth agreeing test dump, CS25 sync on the 25th, page sync on the 260th, ``sync_gained``, inverted CS25 sync and its loss on the fourth mismatch with ``sync_lost``, the first loop symbol reaching the message unit; an RLM start page carried by loop symbols (message status with one RLM part and the match, subframe words), ``page_miss`` on the first missed pattern and loss of page sync on the second, with the loop state clear except the epochs, ``sync_lost`` alone and the message status unchanged (in release 1.1's bench, cleared to 0); a stopped channel's reset in mid half-page clearing its loop and message state and a clean restart; short RLMs on three channels: a CRC failure followed by the matching message, a message for another beacon, a channel reset in mid half-page followed by a good page; ``host_ack`` low after the other beacon's message and high after the match; message status, events and subframe words against the model; every channel's loop status after each dump sequence, with only the dumped channel changed; 15 good pages on channel 4 filling subframe buffer 0, with the slot pointer on buffer 1 and ``complete`` set; a read frame behind a test symbol that waits for a full buffer, whose late words read 0 while the burst goes on with the next addresses
     - R1, S2, S4
   * - ``track``
     - 19.6 and 17.5 ns, 20 ns writes
     - six channels on six satellites locked after eight dumps with no code-late, overrun or dropped epochs; a four-fill search, two epochs apart, of a satellite whose code runs 0.75 samples an epoch slow, with ``FILL_DRIFT`` of 1.5 samples, grid and peak against the model, and the last fill's contents; CS25 fields at 0 after nine epochs; the wipe-off table, with six open-loop channels on a constant stream at 17.5 ns whose (I, Q) value changes at each of ten epochs of 4,092 samples, and the lock count, page state and page polarity after the tenth dump against the rules of the loop unit; with the loop unit held in reset, two more dumps on every channel, the second replacing the first with ``dump_valid`` and the overrun bit set and the dump count up by two, then after the release the loop state from the replacing dump, the overrun bit kept until a restart clears it
     - R8, channel overrun
   * - ``resets``
     - 18 ns, 100 and 20 ns
     - ``rst_n`` of 200 ns swept in core-cycle steps over the handshake of a burst's first word, frame ends 30 to 50 ns after the last edge and one bit short, an acquisition reset in mid-fill, the sample-domain reset swept in quarter periods over four sample clocks, the sample-domain reset in mid-fill with channels running followed by a fill matched to the restarted stream, channel, loop and message resets alone, all register resets together, ``rst_n`` in mid-traffic; an access in the first frame after every reset
     - R3, R4
   * - ``workload``
     - 61.09 ns, 100 ns
     - six channels with closed loops running while searches of one and five passes run; ``FIGURE acq_pass_cycles``, the power window and the idle window
     - pass length, power
   * - ``sync_loss`` (release 1.1)
     - 61.09 ns, 20 and 10 ns writes
     - on channel 3, page sync from test dumps and an RLM start page of this beacon from loop symbols; partial blocks on channels 3 and 5; loss of page sync without a channel reset, after which channel 3's message status reads 0, channel 5 keeps its block, ``sync_lost`` alone is raised and ``host_ack`` stays low; page sync regained and pages 2 to 4 of that message as test symbols, which raise no acknowledgment (``host_ack`` low, ``ACK_STATUS`` 0, no ``ack_match`` event); a whole message after them, with no acknowledgment after its third page and exactly one after its fourth (``ACK_STATUS`` channel 3, only ``ack_match`` and ``page_ok`` raised), and subframe slots 0 to 6 holding pages 2, 3, 4, 1, 2, 3, 4; a loss of CS25 sync on channel 4, which sent no symbol, clearing channel 4 alone while the acknowledgment stays
     - S2, S2a to S2h

The core clock is 8.51 ns in every run. Together the runs took 34 s of
simulation on one core in one bench check and 43 s in another, on a shared
machine under different load, against the 40 s budget. Without the
loss of page sync, the overrun tests and the second search, the same machine
gave 29 s. The message run (12 ms simulated), the track run
(18 ms) and the search run (8 ms) take most of it.

Clock rates
-----------

Every read frame runs at the specification's 10 MHz. The spi, bist, message
and workload runs keep ``sample_clk`` at its nominal 61.09 ns. The others run
a faster clock to fit the budget:

.. list-table::
   :header-rows: 1

   * - run
     - clock
     - reason
   * - ``search``
     - ``sample_clk`` 10 ns
     - fills of 16,368 samples take 0.65 ms instead of 4 ms, and the second search's two fills with a skipped start take 2.6 ms. The six channels there only load the code memory arbiter at 4.7 core cycles a sample, below the 8 cycles that the tracking section asks, and their dumps are not checked.
   * - ``search``
     - ``spi_sck`` 40 ns for code loads
     - writes only. A write must complete within 25 periods, 1 us at 40 ns, far above the core's register and code window latency.
   * - ``track``
     - ``sample_clk`` 19.6 and 17.5 ns
     - 3.1 and 3.5 times the nominal rate, within the tracking section's allowance for tests (8 core cycles a sample), so that the nine epochs to lock and the twelve short epochs of the wipe-off table fit 18 ms
   * - ``track``, ``resets``
     - ``spi_sck`` 20 ns for writes
     - code loads of twelve codes, and the frame-end tests, which hold ``spi_cs_n`` 30 to 50 ns after the last edge
   * - ``resets``
     - ``sample_clk`` 18 ns
     - the fills after the acquisition and sample-domain resets. Channels run at 8.5 core cycles a sample.
   * - ``message``
     - ``spi_sck`` 20 and 10 ns for writes
     - about 800 test dumps and 8,000 test symbols, whose frames would take over 50 ms at 10 MHz. A test dump or symbol that waits in the core could miss the 25-period write deadline (250 ns at 10 ns), and a dropped word would fail the page and status checks.

Unreached paths and open items
------------------------------

- The late code fetch of a channel (the code-late status bit). A quarter word
  lasts at least 16 samples, since a code step is below one chip a sample,
  and so at least 128 core cycles at the tracking section's minimum spacing of
  8 cycles. A channel fetches its two words within about 22 cycles: the
  acquisition request takes one cycle and at most five other channels go
  first in the round robin, and each word returns a few cycles after its
  grant. The host is served last. The bit can only be set below about 1.4
  core cycles a sample, which needs a ``sample_clk`` near 340 MHz, twenty
  times the specified rate. The late SPI read word, in contrast, is reached by
  the message run.
- Two window requests of the register unit at once. The unit raises one
  request at the start of a window access, from the decode of one address
  whose window ranges do not overlap, only while no access waits, and drops it
  on that window's acknowledge. ``tb/regs_window_proof.sby`` proves with
  SymbiYosys (``sby -f --prefix build/proof tb/regs_window_proof.sby``) that at
  most one request is high in every cycle after ``rst_n`` has been low, for
  any inputs of the unit, and it fails without the reset or with a code
  request raised on a grid access. The ``unique case`` that selects the window
  read data in ``regs.sv`` is judged in every evaluation, including those
  before reset has acted, so a simulation with ``--assert`` from a random
  start state fails at time 0. The select is to become an AND-OR of the four
  requests, and the one-hot rule a concurrent assertion that is disabled
  while ``rst_n`` is low. With that change the spi run passes from random
  start states and from all ones, and the bist run from a random start state,
  with assertions on.
- Loss of page sync and the message unit in release 1.0. Its message unit
  has no rule for a loss of sync, so the release bench's message run expects
  the RLM part counted before the loss to stay, and it then counts with the
  next good page of start 0 (finding S2). Release 1.1 clears the channel on
  the loss, and its bench (the patch in ``eco/``) expects the cleared status
  and adds the ``sync_loss`` run. That run fails on release 1.0's RTL with 40
  checks and passes on release 1.1's RTL.
- Cycle order of the release 1.1 clear. A page of the same channel checked in
  the cycle of the loss, a page of another channel completing in that cycle,
  and the symbol of the update that loses CS25 sync are not reached by any
  run, because the bench cannot time an SPI access or a test dump to the core
  cycle. Their outcome rests on the RTL's per-cycle tests of the clear, as the
  message unit's section states.
- A test symbol pending at a loss of its channel's sync is cancelled in
  release 1.1 (design review row S2k). No run holds a test symbol pending at
  a loss; equivalence of the ECO's netlist against the resynthesised patch
  covers the logic, not the intent.
- A loop-unit reset (``RESET`` bit 8) drops the sync of every channel without
  a ``sync_lost`` pulse, so it leaves the message state as it is. The
  interface specification asks the host to set bit 9 with it when the message
  state must go too. No run checks that combination.

Figures
-------

The workload run restarts the sample stream under a waiting search, so each
fill begins with sample 0 of the new stream, and it starts the release write
at the same ``sample_clk`` phase both times. The pass length is the
difference of the two search times divided by four. The power window runs
from 2 us after the second fill is complete to the end of that search, with
six channels tracking. The idle window follows with every channel stopped and
the acquisition idle, while the core clock and the sample stream keep running.

Limits
------

- The simulator has two states. With the pull-up, a released ``spi_miso``
  reads 1 and a driven one reads its value, so the bench sees the release
  but no contention or weak drive. The timing of the release rests on the
  sign-off timing of the enable register.
- A register reset lasts at least one SPI frame, so the bench cannot apply one
  at the specification's minimum length. ``rst_n`` is applied at exactly
  200 ns.
- Where a reset falls after the handshake of a word has completed, the later
  words of that frame may be written or lost, and the bench accepts both.
- The message run writes test symbols in frames at a 10 ns ``spi_sck``, with
  ``spi_cs_n`` held 30 ns after the last edge, so that 15 pages on one
  channel fit the run. The core side of the handshake is the same at any SCK
  rate.
- The bench judges no output before reset, relies on no memory content that
  it did not write, and reads the grid and buffer only where a fill or search
  has written them.
- The real-signal regression from samples to ``host_ack`` (11.4 s of
  signal, ``make regress``) and the directed BIST fault tests are not part of
  this bench.

Real-signal regression
----------------------

A second bench (``tb/regress_tb.sv``, module ``regress_tb``) runs the whole
receive chain from the sample pins to ``host_ack``. ``model/regress_signal.py``
writes 11.4 s of 2-bit samples into ``build/regress``: four satellites with
code delay, Doppler and Doppler rate, E1-B pages and E1-C with CS25, in white
noise at 45 dB-Hz, on the model's seeded primary codes. From the third page
on, the SAR fields carry a short RLM in four parts. Two satellites send this
beacon's identifier with the acknowledgment code, one sends another beacon's
identifier and one sends this identifier with another message code.

The bench acts as the host over SPI. It searches each satellite at a Doppler
estimate within 45 Hz, starts a channel at the peak and then serves
interrupts and polls status until every message is complete. It checks the
search epoch and the prompt against the true delay, the lock, CS25 and page
sync times, every page and subframe word, the match of each message,
``ACK_STATUS`` and ``host_ack``. It ends with ``REGRESS PASS``, or with
``REGRESS FAIL`` and exit status 1.

.. list-table::
   :header-rows: 1

   * - target
     - run
     - passes when
   * - ``make regress``
     - 1.31e9 core cycles, about 40 minutes on one core
     - ``REGRESS PASS`` and exit status 0
   * - ``make regress-bad``
     - the same stream with the other beacon's identifier programmed
     - the bench fails on the identifier checks with exit status 1

The regression runs outside CI. Its run record, "Real-signal regression",
lists the signal, the results and what the run leaves out: the Galileo codes,
a search over several Doppler bins, page CRC failures and long RLMs (covered
by the message run above), and netlist simulation.
