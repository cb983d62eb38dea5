==========================
Pipewort-RLR specification
==========================

Pipewort-RLR is the Galileo E1 receiver of a 406 MHz distress beacon. It acquires and tracks up to six satellites, decodes the I/NAV pages of E1-B, rebuilds the short return-link message (RLM) from the SAR field of each page and raises ``host_ack`` when an acknowledgment for the beacon's 60-bit identifier arrives. The chip is one flat block in IHP SG13G2 with a pad ring, nine SRAM macros and 56 pads, clocked at 117.5 MHz (8.51 ns).

The pins, registers and SPI frame are given in the interface specification (``interface.rst``). The sections below give the data flow, clocking, resets, modes, memories and floorplan, and the units follow in their own sections.

Data flow
=========

Samples of the external front end (2-bit I and Q at 16.368 Msps) enter the sample port, which decimates them by four and hands 4-bit samples at 4.092 Msps to the core clock through an asynchronous FIFO. The sample buffer counts every live sample, forwards it to the six tracking channels and, for a search, writes 4 ms of samples (16,368 samples in 1,023 words) into SB0 and SB1.

A search replays the buffer through a row of ``COLUMNS`` correlator columns. Each column correlates the E1-C pilot code at one half-chip code phase, one pass of 16,368 cycles at a time, and the dump of each pass is added into the search grid (SG0, SG1). The host reads the grid and the peak over SPI and starts the channels near the peak.

Each tracking channel correlates the live samples with E1-B and E1-C codes from the code memory (CM0, CM1) and dumps twelve sums every 4 ms. The loop unit closes the carrier and code loops for all six channels, finds the CS25 secondary code and the page sync, and sends E1-B soft symbols to the message unit. That unit deinterleaves (DI), Viterbi-decodes (VS), checks CRC-24Q, stores the page data (SF) and rebuilds the short RLM from four SAR fields. A message with this beacon's identifier and the acknowledgment code sets ``host_ack``.

Configuration, code loads and read-back go through an SPI target on its own clock. A March C- BIST engine tests all nine macros at speed through their BIST ports.

.. include:: spec/sample_path.rst
.. include:: spec/acquisition.rst
.. include:: spec/tracking.rst
.. include:: spec/message.rst
.. include:: spec/control.rst

Size
====

The plan put the core at about 32,000 logic cells. The first synthesis counted 62,022 at 32 columns, and a column costs about 490 cells, so ``COLUMNS`` is set to 24, the allowed value nearest the plan. At 24 columns the synthesised netlist has 57,754 logic cells (buffers and ties aside) and 10,713 flops, and this measured count replaces the planned size. Nothing was added or removed to meet the old figure. The trial-netlist run record gives the breakdown and the commit.

Main sizes and margins
======================

The figures below are derived from the architecture and the kit's data sheets. Figures that come from a run name that run in ``runs/``.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - pass length
     - 1,023 words of 16 samples, one sample a cycle
     - 16,368 cycles (139.3 us)
   * - passes in half a Doppler bin
     - ceiling of 4,092 / ``COLUMNS``
     - 171 at 24 columns (23.8 ms), 128 at 32 (17.8 ms)
   * - grid
     - 4,096 entries of 16 bits, four to a 64-bit word, 1,024 words in SG0 and SG1
     - phases 0 to 4,091 written
   * - column accumulator
     - wiped sample at most 12 in magnitude, times 16,368 samples, is 196,416
     - 19 bits signed
   * - grid entry
     - \|I\| + \|Q\| at most 392,832, shifted right by ``ACQ_SHIFT``, saturated
     - 16 bits unsigned, saturating over up to 16 fills
   * - SRAM read margin, slow corner
     - 8.51 ns less 0.26 ns setup uncertainty, 6.6 ns read access with 5% derate (6.93 ns) and about 0.15 ns capture setup
     - about 1.1 ns (estimate from the macro's Liberty)
   * - static IR-drop budget
     - 2% at 1.25 times full-load power is 1.6% at full load, the whole budget of this flat level
     - 19.2 mV on 1.2 V
   * - idle power bound
     - standard-cell power with every engine gate off
     - at most 15% of full load

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pad side
     - period
     - drives
   * - ``core_clk``
     - north
     - 8.51 ns
     - everything except the sample port's write side and the SPI shift logic
   * - ``sample_clk``
     - west
     - 61.09 ns
     - sample port registers, decimator and FIFO write side
   * - ``spi_sck``
     - east
     - 100 ns (10 MHz at most)
     - ``u_spi``, only while ``spi_cs_n`` is low
   * - ``test_clk``
     - south
     - 40 ns
     - every register in scan mode

The functional clocks are asynchronous to each other. Each passes a clock multiplexer (``u_core_clk_mux``, ``u_sample_clk_mux``, ``u_spi_clk_mux``) that selects ``test_clk`` in scan mode. The core clock then feeds ten root clock gates: ``u_gate_acq`` (acquisition with the grid), ``g_track_gate[0..5].u_gate_track``, ``u_gate_loop``, ``u_gate_message`` and ``u_gate_mbist``. The register unit opens a gate while its engine runs or has work in flight, while a register access to it is pending and while its reset bit is set, and every gate is open in BIST and scan mode. The sample buffer, code memory, register unit and FIFO read side run on the ungated root, except the register unit's configuration banks and the sample buffer's BIST read data registers, which sit behind gates of their own (see the control section).

The clock tree schedules the macro clock pins early within the 0.6 ns skew window. The macros' input hold at the slow corner is about 1 ns against 0.3 ns of clock-to-output, and the early clock spares hold buffers on about 2,000 macro inputs and adds read margin.

Resets
======

``rst_n`` asserts asynchronously everywhere and is released through a synchroniser in the core domain (``u_core_reset``) and in the sample domain (``u_sample_reset``, ``u_sample_read_reset`` for the FIFO's read side). The SPI shift logic is reset by ``spi_cs_n`` alone, asserted and released directly, because ``spi_sck`` runs only inside a frame and a synchronised release would lose the first two command bits. In scan mode every synchroniser and the ``spi_cs_n`` reset are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - minimum length
   * - ``rst_n`` low
     - the whole chip except ``u_spi``
     - 200 ns (three ``sample_clk`` periods)
   * - ``RESET`` bit 0 (sample domain)
     - sample port, FIFO both sides and its synchronisers, the live stream (invalid until the domain's reset-done returns), a running fill
     - 200 ns
   * - ``RESET`` bit 1 (acquisition)
     - ``u_acq`` and ``u_grid`` control, the search in progress
     - 8 core cycles
   * - ``RESET`` bits 2 to 7 (channel n)
     - channel n, its loop-unit state and its message-unit state
     - 8 core cycles
   * - ``RESET`` bit 8 (loop unit)
     - the loop state of every channel
     - 8 core cycles
   * - ``RESET`` bit 9 (message unit)
     - every channel's deinterleaver, decoder, store and RLM parts
     - 8 core cycles
   * - ``spi_cs_n`` high
     - ``u_spi``, dropping a word that is not complete
     - one ``spi_sck`` period (100 ns)

The register-controlled resets are synchronous clears, held for as long as the bit is set. They open the unit's clock gate, which takes two cycles, and clear in the next cycle, so 8 cycles leave margin. The acquisition band registers its clear on arrival and clears one cycle later still. Any write that sets a bit followed by a write that clears it lasts at least one SPI frame (5.6 us), well above every minimum. A register access to a unit in reset is refused with an error status, so no port accepts a transfer while the logic behind it is in reset.

Modes
=====

``test_mode[1:0]`` is static during operation.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - mode
     - behaviour
   * - 00, 11
     - functional (``func``)
     - test outputs held at 0
   * - 01
     - scan (``shift`` when ``test_scan_en`` is high)
     - ``test_clk`` clocks every register, reset synchronisers bypassed, every gate open, ``host_irq`` and ``host_ack`` held at 0
   * - 10
     - memory BIST (``bist``)
     - ``test_bist_start`` starts a March C- run, ``test_bist_done`` and ``test_bist_fail`` show its result, every gate open, engines idle

Scan uses four chains from ``test_scan_in[3:0]`` to ``test_scan_out[3:0]``, stitched by location after placement, with lockup latches where a chain crosses clock domains.

Memories
========

.. list-table::
   :header-rows: 1

   * - macro
     - kit cell
     - instance
     - use
   * - SB0, SB1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_sample_buffer.u_sram[0..1]``
     - 4 ms sample buffer
   * - SG0, SG1
     - same
     - ``u_grid.u_sram[0..1]``
     - search grid
   * - CM0, CM1
     - same
     - ``u_code_memory.u_sram[0..1]``
     - primary codes of eight satellites
   * - SF
     - same
     - ``u_message.u_subframe.u_sram``
     - page data
   * - DI
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``u_message.u_deinterleave.u_sram``
     - soft symbols
   * - VS
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_message.u_viterbi.u_sram``
     - Viterbi survivors

Every macro sits in a wrapper (``sram_512x64``, ``sram_512x32``, ``sram_256x64``) that ties ``A_DLY`` to 1, ties ``A_BIST_CLK`` to ``A_CLK`` because the kit's Liberty times read data from ``A_CLK`` only, and captures the read data in a register at the pin edge before any logic. A read issued in cycle t is therefore usable in cycle t+2. ``A_BIST_EN`` changes only while both memory enables are low.

Floorplan
=========

The die is square and core-limited, with the core at 53% utilisation. The macros stand in four rows along the north and south core edges, each pair of rows facing a logic band that holds the logic using them. Orientation is R0 or MX only, with the pin edge towards the band.

::

  north pads: core_clk, rst_n
  +------------------------------------------------------------------+
  | CM0 (R0, pins down)     | CM1 (R0, pins down)     | DI (R0)      |
  |  north band: code memory arbiter, message unit                   |
  |  west gap   | SF (MX, pins up)        | VS (MX, pins up)          |
  |                                                                  |
  | sample port  |  u_track[0..5], u_loop   |  u_spi, u_regs          |
  | FIFO         |  u_mbist, clock trunk    |                         |
  |                                                                  |
  | SG0 (R0, pins down)    |   channel   |    SG1 (R0, pins down)    |
  |  south band: replay, broadcast, columns, dump, peak              |
  |           | SB0 (MX, pins up) | SB1 (MX, pins up) |              |
  +------------------------------------------------------------------+
  south pads: test

* The south band runs from the sample buffer's pin edge to the search grid's. SB0 and SB1 are centred, so the replay register and wipe-off at the middle of their pin edge lie under the channel between SG0 (flush west) and SG1 (flush east). The broadcast fans out left and right, and the columns stand in a row, so the code delay line and the dump chain only join neighbours.
* Every signal between the south band and the central logic passes the channel, which is 668 um wide. Register fields, the code fetch, the grid's read-out and the BIST ring are registered where they enter and leave the band (see the acquisition and control sections).
* The capture register of every SRAM read data bit stands at its pin, just outside the macro's halo, so no read data net crosses a band.
* The gap at the west end of the north rows carries the central logic's wires to the north band without crossing macros.
* The core clock pad's net ends at the clock trunk in the core centre, where the clock mux and every root clock gate stand. Each unit's branch starts behind its gate.
* ``u_spi`` is placed at the east pads, because the release of its ``spi_cs_n`` reset is timed as recovery against the first rising edge with about 2 ns of budget.
* The power grid uses Metal1 rails, Metal5 straps that also cross the macros' Metal4 supply pins within 39 um of their pin edge, and TopMetal1 and TopMetal2 straps and core ring, fed by six VDD and six VSS pads. Signals use Metal1 to TopMetal1.
