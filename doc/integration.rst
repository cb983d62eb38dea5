=================
Integration notes
=================

Pipewort-RLR is delivered as one flat chip with its own pad ring. These notes tell chip integration what is handed over, how the views are built and what the board and the host must provide.

Hand-off views
==============

``make handoff`` builds the views below from a clean checkout. Nothing of them is committed, since netlists, databases and layouts are build products.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - GDS with pad ring, seal ring and fill
     - ``build/flow/final.gds``
     - finishing stage
   * - LEF abstract
     - ``build/flow/pipewort_chip.lef``
     - finishing stage
   * - Liberty timing view, one per corner
     - ``build/flow/pipewort_chip_<corner>.lib``
     - finishing stage, one OpenROAD session a corner
   * - final netlist
     - ``build/flow/final.v``
     - finishing stage
   * - SPEF, one per corner
     - ``build/flow/final_<corner>.spef``
     - extraction
   * - constraints by mode
     - ``constraints/func.sdc``, ``shift.sdc``, ``bist.sdc``
     - committed

The routed stages are not built yet, so only the synthesised netlist, the placed database and the constraints can be taken today (see the README for the state of the flow).

Board and host
==============

* ``core_clk`` (117.5 MHz), ``sample_clk`` (16.368 MHz, forwarded with the samples) and ``spi_sck`` (at most 10 MHz) are independent. ``spi_sck`` may stop outside frames.
* ``rst_n`` must be held low for at least 200 ns with ``core_clk`` and ``sample_clk`` running. The first SPI frame may start as soon as ``rst_n`` is high.
* ``test_mode`` must be tied to 00 on a flight board. It is static and is never changed while the chip runs.
* Outputs drive a board load of up to 10 pF. ``host_irq`` and ``host_ack`` come straight from registers and may be sampled asynchronously.
* ``spi_miso`` is high impedance while ``spi_cs_n`` is high, so it can share a bus with other targets.

Bring-up sequence
=================

#. Release ``rst_n``, then read ``ID`` (0x5057_0001) to check the SPI link.
#. Write ``BEACON_ID_LO``, ``BEACON_ID_HI`` and ``ACK_CODE``, and set ``IRQ_MASK``.
#. Load the E1-B and E1-C primary codes of up to eight satellites into the code memory window.
#. Run searches (one satellite, one Doppler bin, half the code span each) and read the peak or the grid.
#. Start a channel near each peak through its channel block, with the loop closed.
#. Wait for ``host_irq``. ``host_ack`` rises when an acknowledgment for this beacon has been decoded.

Power
=====

The core supply is 1.2 V on six VDD and six VSS pads, one or two on each side, and the pad ring takes 3.3 V on IOVDD and IOVSS. The static IR-drop budget of this level is the whole 1.6% at full load, since the chip is one flat block. Full-load, idle and BIST power figures come from the sign-off run and are reported in ``runs/`` once it has been made.
