=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second round of cases was worked through the plan afterwards. Each finding below has its failing case, its severity, the fix and the test or run that covers it. Where a cover has not run, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A real acknowledgment needs about 9 s of signal (1.06e9 core cycles), far beyond the bench's 40 s, so sync, decoding and ``host_ack`` would go untested.
     - high
     - SPI test access writes correlator dumps into the loop unit and soft symbols into the message unit, per channel.
     - bench run ``test=message`` (CS25 and page sync from test dumps, short RLMs through test symbols with a CRC failure, matching and non-matching identifiers); ``make regress`` (11.1 s of generated signal from four satellites at 45 dB-Hz through acquisition, tracking, page sync, RLM decoding and ``host_ack``, ``runs/regress.rst``)
   * - R2
     - An SPI read with no turnaround returns stale data, since the fetch takes about 350 ns.
     - high
     - 8 dummy clocks after the address on reads, and burst reads prefetch the next word.
     - bench run ``test=spi`` (single and burst reads and writes of registers and code memory)
   * - R3
     - A synchronised release of the SPI reset eats the first two command bits.
     - high
     - ``u_spi`` is reset by ``spi_cs_n`` alone, timed as recovery, and placed at the east pads.
     - bench runs ``test=spi`` (first frame after ``rst_n``) and ``test=resets``; sign-off recovery slack on ``u_spi`` (sign-off timing not run yet; the placed database of commit 625a2ed reads -0.14 ns with ideal clocks, before the capture clock's tree latency)
   * - R4
     - Resetting only the FIFO's write side makes the reader pop stale samples and shifts the stream by 2.75 chips.
     - medium
     - The sample-domain reset also resets the FIFO's read side and synchronisers, and the live stream is invalid until reset-done returns.
     - bench run ``test=resets`` (sample-domain reset, then a fill whose contents are read back)
   * - R5
     - A MISO enable taken straight from ``spi_cs_n`` misses its output budget by about 53 ns.
     - medium
     - The enable comes from a register set on the first rising edge and cleared asynchronously by ``spi_cs_n``.
     - sign-off timing on ``spi_miso`` (not run yet); bench run ``test=spi`` checks that ``spi_miso`` is not driven high outside frames, which is as far as a two-state simulator sees
   * - R6
     - In BIST mode five macros sit behind closed engine gates, so March C- writes nothing and good macros fail.
     - medium
     - Every root gate is forced on in BIST mode, ``A_BIST_CLK`` is tied to ``A_CLK`` and ``A_BIST_EN`` changes only with both enables low.
     - bench run ``test=bist`` on RTL; the final netlist does not exist yet
   * - R7
     - The estimate was low, and at 24 columns 171 passes give 4,104 results, 8 past the grid.
     - medium
     - Estimates rebased, only phases 0 to 4,091 are written, ``COLUMNS`` is a multiple of 4.
     - first-synthesis count in the trial-netlist run record; bench run ``test=search`` runs the last two passes and checks the grid's last entries
   * - R8
     - Fills 24 ms apart drift 0.7 to 1 chip over 16 fills at 3 to 4 kHz, costing about 6 dB.
     - medium
     - A fill starts on the free-running sample count at a multiple of 16,368 samples plus the bin's code drift.
     - bench run ``test=track`` (a four-fill search with code drift compensation, peak checked against the model)
   * - R9
     - Half-chip taps lose up to 12 dB for a BOC(1,1) peak midway between taps.
     - medium
     - The code start has one-sample resolution, so a second search can be shifted by a quarter chip.
     - bench run ``test=search`` (signal epoch midway between two columns, then ``code_start`` one sample later)
   * - S1
     - The host raises ``spi_cs_n`` right after the last bit of a code write while acquisition and channels hold the code memory, and the reset of ``u_spi`` clears the request before the core has done the write.
     - high
     - The core side copies command, address and data into core registers as soon as it sees the synchronised request and finishes the access from that copy.
     - bench run ``test=search`` (code writes that end on the falling edge after the last bit, during passes with channels on the same code memory)
   * - S2
     - A channel reset in mid half-page leaves the deinterleaver block misaligned and old RLM parts stored, so that channel never decodes again.
     - medium
     - Symbols carry a half-page start flag that restarts the block, and a channel reset clears that channel's partial block, pending half-page and RLM parts in the message unit. In release 1.0 a loss of page sync without a channel reset is not signalled to the message unit, so RLM parts counted before it survive until the next start page, bad page or broken page sequence. Release 1.1 clears the channel on a loss of CS25 or page sync, as a metal-only ECO (rows S2a to S2i below).
     - bench run ``test=message`` (reset of a stopped channel in mid half-page, and a loss of page sync after an RLM start page without a channel reset, with the message status unchanged in release 1.0 and cleared in release 1.1); release 1.1's bench run ``test=sync_loss``, which fails on release 1.0's RTL and passes on release 1.1's RTL (``runs/eco_s2.rst``); its gate-level run on the ECO's netlist has not run, and the ECO misses setup
   * - S3
     - Two neighbouring macros in the BIST ring with the same stuck bit leave each macro with one failing comparator, and ``test_bist_fail`` stays low.
     - high
     - ``test_bist_fail`` is a sticky OR of every comparator, and the pair pattern only locates the macro.
     - directed BIST fault bench ``make test-mbist-faults`` (one faulty macro, two neighbours with the same stuck bit, a fault common to all seven)
   * - S4
     - A stopped channel's reset never reaches the loop unit because its gate is closed, so the channel restarts with old loop state.
     - medium
     - A unit's gate is held open while its own reset, or the reset of a channel whose state it keeps, is set.
     - bench run ``test=message`` (the same stopped-channel reset, whose loop state must be clear afterwards)

Review of the split south rows
==============================

The floor plan was changed after the fifth route, so that the search grid row stands round a channel at the middle (SG0 flush west, SG1 flush east), the sample buffers are centred under it, the clock mux and root gates stand at a trunk in the core centre, and SRAM capture registers stand at their pins. A review that had only the requirements and the changed floor plan worked the cases below through it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With a south band of 560 um the centre must hold tracking, loop, register unit, BIST engine and sample port (595k to 610k um2 of cells, 1,602k to 1,640k um2 at the 0.55 placement density) in 1,632k um2, while the band is two thirds full.
     - high
     - The band is 430 um, which puts the band near 90% and the centre near 85% of their capacity.
     - placement of the 560 um trial (WNS -1.68 ns against -1.14 ns at 400 um, ``runs/floorplan_south.rst``); the 430 um layout of that record
   * - F2
     - With a band of 400 um the acquisition band's cells (279k to 296k um2, 750k to 796k um2 at 0.55) fill it to 91 to 97% and spill beside the sample buffers, the farthest sites from the trunk.
     - low
     - As F1.
     - the 430 um layout (``runs/floorplan_south.rst``)
   * - F3
     - Each root gate at the trunk, an ``sg13g2_slgcp_1``, drives the wire to its unit alone (731 um to the band's centroid gives 0.69 ns and 0.77 ns of slew), and the pad's wire to the trunk is 1.36 mm.
     - medium
     - The pad's wire and each gate's wire are driven by ``sg13g2_buf_16`` every 350 um (clock tree stage).
     - clock tree stage of the 430 um layout: the message gate's output went from 1.47 ns with 1.86 ns of slew to about 0.2 ns a stage; register leaves 4.84 to 5.17 ns (``runs/floorplan_south.rst``)
   * - F4
     - The BIST ring's longest hop, CM0 to SB0, grows to 2,179 um, and the ring to 8,224 um a bit.
     - low
     - No reorder. The ring is registered where it enters and leaves the band, so the longest unregistered hop ends at the channel.
     - sign-off timing of run flow_k, which has this floor plan (``runs/signoff_flow_k.rst``): in BIST mode setup passes at the slow corner with a worst slack of +0.181 ns, on a path outside the ring, and hold passes at every corner
   * - F5
     - The capture register of the last data bit of SG1 and VS would stand 4.8 um past the core's east edge.
     - low
     - The register's x is clamped to the core edge less its width.
     - placement of the 430 um layout (``check_placement`` passes)
   * - F6
     - At a 560 um band the SPI region overlaps SG1's halo by 56 um, and 80k um2 of it stays empty next to a full centre.
     - low
     - None at 430 um, where the region clears the halo. Its empty area remains.
     - not covered

Review of the sync-loss clear (release 1.1)
===========================================

Release 1.1 clears a channel's message state when the loop unit loses its CS25 or page sync. A review that had only the requirements, the changed text of the message unit's specification and the planned RTL patch worked the cases below through them. Rows S2i and S2j come from the bench run written for the change and from the ECO's own run, and row S2k from sign-off's equivalence check of the ECO's netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S2a
     - A loss on channel n in the cycle in which the fourth part of a matching message on channel n is checked. The text says the clear wins, but release 1.0's rule for a channel reset did not say that it suppresses an ``ack_match`` of the same cycle.
     - medium
     - None in logic. The RLM unit's acknowledgment term already masks a clear of the event's channel in that cycle (``ack_match <= complete_match & ~clear & ~channel_clear[event_channel]``), so the pin does not rise, and the specification now says so for a loss as for a reset.
     - not covered by a run: the bench cannot time a loss to the core cycle (open item in the verification section)
   * - S2b
     - A loss on channel n while ``host_ack`` is raised for channel n.
     - none
     - None. ``host_ack``, ``ACK_STATUS`` and ``IRQ_STATUS`` are registers of the register unit and keep their values.
     - bench run ``test=sync_loss`` (the acknowledgment stays after the loss of CS25 sync on channel 4)
   * - S2c
     - A loss on channel n in the cycle in which channel m completes a matching message.
     - none
     - None. Only bit n of the clear is set, and the acknowledgment term masks the event's own channel alone.
     - bench run ``test=sync_loss`` for a loss on one channel with another channel's state kept; the same cycle is not covered
   * - S2d
     - A loss on channel n during an SPI read of channel n's ``MESSAGE_STATUS``.
     - low
     - The interface specification states that the read returns the whole word from before or after the clear, because the register unit captures it in one core cycle.
     - not covered by a run
   * - S2e
     - A symbol of channel n waits on the port in the pulse cycle and is taken into the emptied channel in the next cycle, so a block after the loss would start with a stale symbol.
     - high (as reported)
     - No fault. A loss of page sync sends no symbol. After a loss of CS25 sync alone the update's own symbol is the next in sequence, and it is taken under the cleared state: a start symbol begins a new block at index 0, any other is discarded, because the block index restarts at every start symbol. The specification states this.
     - not covered by a run
   * - S2f
     - A decode, a pending page check or an event of channel n that crosses the pulse edge is counted after the one-cycle clear, where a held channel reset would clear it again.
     - medium (as reported)
     - No fault. The decoder tests the clear in every cycle (a start is refused and a decode in progress stops), the page check drops its state while the clear of its channel is high and raises no event, and the RLM unit's clear wins over an event in the same cycle. The specification states this.
     - not covered by a run
   * - S2g
     - A loss on channel n while a symbol of channel m waits on a stalled port, so that ``symbol_channel`` names m and channel m is cleared.
     - medium (as reported)
     - No fault. The loop unit serves one channel at a time and stays in its symbol state until the symbol is taken, so no symbol of another channel waits when the pulse comes. The specification states this.
     - bench run ``test=sync_loss`` (the loss of CS25 sync on channel 4 clears channel 4, not the channel of the last symbol)
   * - S2h
     - The text named the loop's signals where the ports table named the unit's ports, and did not say what a channel of 6 or 7 does.
     - low
     - The text names ``sync_lost`` and ``symbol_channel`` and the ports they reach, and states that channels 6 and 7 clear nothing.
     - specification text
   * - S2i
     - A loop-unit reset (``RESET`` bit 8) drops the sync of every channel without a ``sync_lost`` pulse, so RLM parts counted before it survive, the S2 hazard by another route.
     - medium
     - No logic change in the metal-only ECO. The interface specification asks the host to set ``RESET`` bit 9 with bit 8 when the message state must go too.
     - not covered by a run
   * - S2j
     - The bench's eight runs took about 40.4 s together, over the 40 s budget, once ``test=sync_loss`` (3.1 s) was added.
     - low
     - None yet. The message and track runs take most of the time.
     - sign-off ``bench`` of the ECO configuration (``runs/eco_s2.rst``)
   * - S2k
     - The ECO's netlist cancelled a pending test symbol of channel n on a loss of channel n's sync, where the patch let the symbol wait one cycle and then be taken into the cleared channel. Synthesis merges the register unit's cancel (the channel resets selected by the symbol's channel) with the message unit's hold of the same symbol, and the plan moved that shared logic onto the new clear. Sign-off's equivalence of the fourth plan's netlist against the resynthesised patch found it (``test_symbol_valid_reg``), and also found that the patch left the cancel of a symbol for channel 6 or 7 undefined.
     - low
     - The patch now cancels a pending test symbol on a loss of its channel's sync, as a channel reset does, and a symbol of channel 6 or 7 only on ``message_clear``; the control and message sections and the interface specification say so. The gate-level change is unchanged.
     - sign-off ``equiv`` of the ECO configuration on the fourth plan's database (passes, ``runs/eco_s2.rst``); no bench run has a test symbol pending at a loss


Faults found after release 1.1 (release 1.2)
============================================

Two faults were found in use of release 1.1's RTL, and a review of every root clock gate for the second one's pattern found two more. Release 1.2 mends the first three in the patch ``eco/restart_and_stop.patch``, which applies after release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A short-RLM start page that arrives while the channel's ``parts`` is 1 or 2 is compared with ``beacon_id[39:20]`` or ``beacon_id[19:0]``, because the compared slice follows ``parts`` whatever the start bit. ``matched`` stays clear, and the whole message that follows is not acknowledged.
     - high
     - A start page is always compared with ``beacon_id[59:40]``.
     - bench run ``test=rlm_restart`` (restarts from one and from two parts; fails on release 1.1's RTL with 14 checks, passes on release 1.2's)
   * - B2
     - A channel stopped while its code fetch is in flight freezes, because its clock gate closes in the cycle that ``enable`` falls. Frozen with its request raised, the round robin grants it every cycle and the host's code window access waits for ever, so the register unit hangs. Frozen waiting for the word, the word is lost and the channel never runs again without ``rst_n``.
     - high
     - The channel's gate also stays open while ``track_busy[n]``: the channel saw ``enable`` high at its last edge, or its fetch is not idle.
     - bench run ``test=channel_stop`` (stops in each cycle of the E1-B and E1-C fetches, then the code window, ``ID``, a clear and a restart; fails on release 1.1's RTL with 15 checks, passes on release 1.2's)
   * - B3
     - After an abort the acquisition gate closes one cycle after ``busy`` falls, which freezes a dump word that the grid has taken in the middle of its read, add and write, and a peak scan in progress, against the acquisition section's abort rule.
     - medium
     - ``grid_pending`` ends only on a clear, and it and the peak unit's scan flag keep enable 0 open through input registers in the register unit (two flops).
     - bench run ``test=acq_abort`` (a stop on the edge where the grid takes the last dump word, and one during the peak scan; fails on release 1.1's RTL with 6 checks, passes on release 1.2's). Only a stop on the take edge itself shows the lost write, so the run depends on its exact placement
   * - B4
     - An abort that reaches the dump unit while it shifts. The shift in flight at the stop is counted afterwards, so the next readout's first word reaches its count of four entries one cycle early. No dump word is wrong: the word is offered at the next edge, where its fourth entry shifts in, and the grid's take resets the count, so every later word is in step.
     - none
     - None needed. The host needs no acquisition reset after an abort.
     - not covered by a run of the bench
   * - B5
     - The bench's eleven runs take 50 s together on a loaded machine, over the 40 s budget.
     - low
     - None yet.
     - sign-off ``bench`` of release 1.2's configuration
