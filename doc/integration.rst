=================
Integration notes
=================

Pipewort-RLR is delivered as one flat chip with its own pad ring: a square die of 3,024 um with 56 pads, a 1.2 V core and a 3.3 V pad ring. These notes give chip integration and the test floor what they need beyond the interface specification and the pinout.

Release 1.1 is a metal-only ECO of release 1.0: it clears a channel's message state when the channel loses its CS25 or page sync (the interface specification's channel registers). Release 1.2, the current release, is a metal-only ECO of release 1.1: a short-RLM start page is always compared with ``beacon_id[59:40]``, and the channel and acquisition clock gates stay open until their units have no work in flight, so that a stopped channel goes idle and a code window access is served (design review rows B1 to B3). The base layers, cells, pins, pad ring and outline of both are release 1.0's, so the pinout, the LEF outline and every pad stay as they were, and only metal, via and metal fill differ. The views below are built for each release.

**The design is not signed off.** The open items are listed under Known limitations.

Hand-off views
==============

``make release12-handoff`` builds the views below from release 1.2's database (``build/release12/flow``) into ``build/release12/handoff/`` and runs the hand-off check on them; these are the views of the current release. ``make eco-handoff`` builds release 1.1's from its database (``build/eco/flow``) into ``build/eco/handoff/``, and ``make handoff`` builds release 1.0's from the flow's finished database into ``HANDOFF_DIR`` (``build/handoff/`` by default). ``HANDOFF_SOURCE`` names another finished run to read instead of the flow's own, which is then never rebuilt. The views are build products and are never committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - GDS with pad ring, seal ring and fill
     - ``pipewort_chip.gds``
     - the ``gds`` target (``flow/stream.py``, the kit's seal ring script, ``flow/fill.py``)
   * - LEF abstract
     - ``pipewort_chip.lef``
     - ``write_abstract_lef`` in ``flow/handoff.tcl``
   * - Liberty timing view at slow, typical and fast
     - ``pipewort_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model`` in ``flow/timing_model.tcl``, one OpenROAD session a corner
   * - netlist without physical cells
     - ``pipewort_chip.v``
     - the finishing stage
   * - netlist with supply pins and every physical cell
     - ``pipewort_chip_pg.v``
     - the finishing stage
   * - parasitics of each corner
     - ``pipewort_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``extract_parasitics`` in ``flow/handoff.tcl``
   * - constraints of each mode
     - ``func.sdc``, ``shift.sdc``, ``bist.sdc``
     - ``write_sdc`` in ``flow/timing_model.tcl`` at the slow corner
   * - pinout
     - ``pinout.rst``
     - ``scripts/pinout.tcl``, the same as the committed pinout document

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), with the kit's pad views at 3.0, 3.3 and 3.6 V. Each Liberty view is written in a session with only its own corner's libraries loaded, because with several corners loaded the fast view got the slow corner's clock-to-output delay.

* The kit's extraction rules hold one model. As sign-off does, the slow corner's SPEF scales its capacitance by 1.12 and the fast corner's by 0.88 (the kit's max and min RC), and resistance is the same in all three. Cut resistances are set to the kit's values before extraction, as sign-off sets them.
* The SDC files are the project's constraints as read by the timer, with the host pins' reference register resolved at the slow corner (the register named in the SDC itself), so they need no helper script. The reason for each exception is written beside it in the project's constraints.
* The Liberty views carry no derate, because ``write_timing_model`` sets the SDC's derates aside. They already hold the board driver of the SDC (``sg13g2_buf_4``) at each input, so that driving cell is not applied to them again.
* The Liberty views give the late clock-to-output delay only. Output hold must be timed on the flat netlist with its SPEF.
* ``write_timing_model`` keeps only the data arc of the tri-state ``spi_miso`` pad, and from about 3 pF the path through the pad's enable pin is later. Each ``spi_miso`` delay entry of the views is raised to the flat layout's worst arrival at its load, so the fall tables can be pessimistic at high load.
* ``rst_n``, ``test_bist_start`` and ``test_scan_in[3:0]`` are bound in the SDC by ``set_max_delay -ignore_clock_latency`` alone. Their arcs in the Liberty views count from the clock pin, so the bound is timed on the flat netlist.
* ``host_irq`` and ``host_ack`` count from a register's clock arrival inside the chip. With a Liberty view, their output delay becomes 0.26 ns minus that arrival, which is 4.90 ns at slow, 3.26 ns at typical and 2.32 ns at fast without derates (fifth route).

Hand-off check
--------------

``make handoff-check`` checks the views against each other and against the layout, and ``make handoff-check-bad`` shows that each check fails on a bad input. A check that cannot run (a missing file, a crash, a line it cannot read) fails.

* LEF against GDS. The die box and every label of the GDS top cell are read with KLayout. The LEF outline must equal the die box to the database unit, every label must lie on a LEF shape of its pin on the label's layer (from the stream map), and every square shape of a pin (its bond pad) must carry a label of that pin at its centre.
* Liberty against the layout. Each corner's view is timed as a black box in a wrapper with the port constraints of its func SDC, and each port's worst setup slack (and hold slack at inputs) is compared with OpenSTA's on the flat layout with the same SPEF and SDC, both without derates. The operating point of the view must also match its corner's cell library. The tolerance is 5 ps, a tenth of the specification's 50 ps hold uncertainty, which is the smallest figure that a port budget is set with. A difference within it changes no budget, while the files are rounded to 0.01 ps.

Results on run flow_k (run flow_d's route after seven ECO rounds, commit 6be4e86):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make handoff``
     - every view written
   * - ``make handoff-check``, LEF
     - die 3,024 um square, 58 labels on 32 pins and 56 bond pads, no miss
   * - ``make handoff-check``, Liberty
     - 15 slacks a corner compared, every port within the tolerance; largest difference 0.015 ps (slow and fast)
   * - ``make handoff-check-bad``, LEF with the ``spi_miso`` bond pad moved 10 um
     - fails: the moved pad has no label at its centre
   * - ``make handoff-check-bad``, fast view checked as the slow one
     - fails on the operating point and on 17 slacks

Six ports are not compared for the reason above (``rst_n``, ``test_bist_start``, ``test_scan_in[3:0]``), and output hold is not compared.

Clocks and resets
=================

The functional clocks are asynchronous to each other. Each clock pad stands between a VDD and a VSS pad.

.. list-table::
   :header-rows: 1

   * - clock
     - pad side, position
     - period
     - clocks
   * - ``core_clk``
     - north, 7th of 11
     - 8.51 ns (117.5 MHz)
     - everything but the sample port's write side and the SPI shift logic
   * - ``sample_clk``
     - west, 7th of 12
     - 61.09 ns (16.368 MHz), forwarded with the samples
     - sample port and the FIFO's write side
   * - ``spi_sck``
     - east, 6th of 13
     - at least 100 ns (10 MHz at most), runs only while ``spi_cs_n`` is low
     - SPI target
   * - ``test_clk``
     - south, 7th of 20
     - 40 ns (25 MHz)
     - every register in scan mode

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n`` low
     - 200 ns, with ``core_clk`` and ``sample_clk`` running
     - every register except the SPI target's; memory contents are kept
   * - ``RESET`` bit 0
     - 200 ns
     - sample port and both sides of its FIFO
   * - ``RESET`` bits 1 to 9
     - 8 core cycles
     - acquisition, channel n (bit 2 + n), loop unit, message unit
   * - ``spi_cs_n`` high
     - 100 ns
     - the SPI target

The first SPI frame may start as soon as ``rst_n`` is high. The effects of each reset are given in the interface specification (Resets).

Modes and tester sequences
==========================

``test_mode[1:0]`` is static while the chip runs and is tied to 00 on a flight board. ``test_bist_start`` is held low whenever ``test_mode`` changes.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - mode
     - SDC
   * - 00, 11
     - functional
     - ``func.sdc``
   * - 01
     - scan, shifting while ``test_scan_en`` is high
     - ``shift.sdc``
   * - 10
     - memory BIST
     - ``bist.sdc``

Scan shift:

#. Hold ``rst_n`` high, because scan mode bypasses the reset synchronisers. Keep every functional input static.
#. Set ``test_mode`` to 01 and ``test_scan_en`` high, then run ``test_clk`` at 40 ns.
#. Drive ``test_scan_in[3:0]`` at most 12 ns after each rising edge, and strobe ``test_scan_out[3:0]`` in the last 12 ns before the next one.
#. Chain n shows at ``test_scan_out[n]`` the bit shifted in as many cycles earlier as it is long: 2,911, 2,906, 2,912 and 2,905 cycles for chains 0 to 3 (runs flow_j and flow_k).

Memory BIST:

#. Run ``core_clk`` at 117.5 MHz, release ``rst_n`` and set ``test_mode`` to 10.
#. Raise ``test_bist_start`` for at least three core cycles.
#. ``test_bist_done`` rises at most 5,130 core cycles (43.7 us) later. ``test_bist_fail`` is valid while it is high, and 1 when any macro failed. ``BIST_STATUS`` gives the map of failing macros over SPI.
#. The run overwrites every macro.

Port timing
===========

Budgets are from the constraints of each mode. The board drives every input through ``sg13g2_buf_4`` and loads every output with 10 pF. The SDC derates cells and nets by 5% early and late.

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - clock and edge
     - budget
   * - func, bist
     - ``sample_i[1:0]``, ``sample_q[1:0]``
     - ``sample_clk`` rising
     - input delay 0 to 24 ns
   * - func, bist
     - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck`` falling
     - input delay 0 to 45 ns, sampled on the next rising edge
   * - func, bist
     - ``spi_miso``
     - ``spi_sck`` rising
     - output delay 0 to 50 ns
   * - func, bist
     - ``host_irq``, ``host_ack``
     - ``core_clk`` at the reference register
     - output delay 0 to 0.26 ns, which leaves 8 ns from flop to pad
   * - bist
     - ``test_bist_done``, ``test_bist_fail``
     - as the host pins
     - output delay 0 to 0.26 ns
   * - func, bist
     - ``rst_n``, ``test_bist_start``, ``test_scan_in[3:0]``
     - none
     - at most 8.5 ns from the pad, no hold relation
   * - shift
     - every input but ``test_clk``, every output
     - ``test_clk`` rising
     - input and output delay 0 to 12 ns

Setup uncertainty is 0.255 ns on ``core_clk``, 1.833 ns on ``sample_clk``, 3.0 ns on ``spi_sck`` and 1.2 ns on ``test_clk``, and hold uncertainty 0.05 ns on every clock.

Board and host
==============

* Outputs drive up to 10 pF. ``host_irq``, ``host_ack``, ``test_bist_done`` and ``test_bist_fail`` come straight from registers and may be sampled asynchronously.
* ``spi_miso`` is high impedance while ``spi_cs_n`` is high, so it can share a bus with other targets.
* After reset the host reads ``ID`` (0x5057_0001), writes ``BEACON_ID_LO``, ``BEACON_ID_HI``, ``ACK_CODE`` and ``IRQ_MASK``, loads the primary codes, runs searches, starts a channel near each peak and waits for ``host_irq``.

Supplies and IR drop
====================

.. list-table::
   :header-rows: 1

   * - side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - north
     - 2
     - 1
     - 3
     - 3
   * - east
     - 1
     - 2
     - 2
     - 2
   * - south
     - 1
     - 2
     - 1
     - 1
   * - west
     - 2
     - 1
     - 2
     - 2

VDD and VSS (1.2 V) feed the core grid and the macros, and IOVDD and IOVSS (3.3 V) the pad ring. The specification shares the 2% static drop between the levels, since their drops add, and gives this flat level the whole of it: 2% at 1.25 times full-load power, which is 1.6% (19.2 mV) at full load. On run flow_k sign-off measured 8.65 mV (0.72%) at full load on the worse rail (VSS), which scales to 0.90% at 1.25 times full load, and our BIST-mode check 20.24 mV on VDD and 15.09 mV on VSS.

Spare cells
===========

167 spare groups (2.15% of the standard cells) stand on run flow_k, and the farthest logic cell is 129.8 um from the centre of one, against 150 um. Most groups were placed on a grid of about 184 um at placement, and the ECO rounds added eight where repair and legalisation had left logic cells beyond 130 um of every group. A group holds an inverter, a buffer, a NAND2, a NOR2, an A21OI, an O21AI, a MUX2, a scan flop with reset and four tie cells. Its cells are named ``spare_G_K_CELL`` (group G, place K), every input is tied low through the group's ``spare_G_low_N`` nets, the flop's reset is tied high (``spare_G_high``) and its clock low, and every output is open.

Release 1.1's ECO (the fourth plan) takes 25 spares in nine groups around the message unit, and its release run's database has 158 groups with every cell free (``runs/eco_s2.rst``); the five plans took 23 to 31. Release 1.2's ECO takes 25 more, among them two spare flops on a leaf of the ungated core clock, and 3 spare inputs as antenna gate area. Its database has 53 spare cells in use in 21 groups and 146 groups whole, out of 1,951 spare cells (2.10% of the standard cells, ``runs/release_1_2.rst``). ``make check-spares`` counts a spare whose output drives a net, or whose input has left its group's tie nets, as a logic cell.

A metal-only fix picks a group within 150 um of the logic it changes, cuts the chosen cells' inputs from the tie nets and wires them and the outputs into the design on the metal and via layers alone, so that every base layer stays as it is. A flop taken into use needs its clock from a nearby leaf buffer of its domain's tree, and the fix is timed again with extracted wires. The combinational spare cells and ties are dont_touch in the database, so the fix's script releases the cells that it uses.

Known limitations
=================

The design is not signed off. Release 1.2's release run (``runs/release_1_2.rst``) ends in SIGNOFF OPEN on the two ``tool:`` rows below and on release 1.1's setup miss, which release 1.2 keeps: the clear of a channel's message state on a loss of sync misses setup by 0.431 ns at the slow corner (``pipewort_release12:slack:setup/func/slow_1p08V_125C`` and the same item in BIST mode, 83 endpoints, all on that clear, each failing on release 1.1 too and faster on release 1.2). Every path through release 1.2's own change meets setup, the least by 0.307 ns. Release 1.2's new wires keep out of a band beside release 1.1's nets, yet 11 of those nets gain more than 0.05 fF of extracted capacitance (the most 0.792 fF), so the project's load check on them fails (``make release12-timing``). Release 1.1's views carry the same miss, at -0.446 ns on 84 endpoints (release run at commit 6bf887c). Their views and release 1.2's carry the same risk: at the slow corner a loss of sync on a channel can leave the clear late at the message unit's registers. Release 1.0's views have no such path. The two ``tool:`` items of the pending list are open on run flow_k too (``runs/signoff_flow_k.rst``). Each row names only what fails: on the rebuilt databases of releases 1.0 and 1.1 and on release 1.2's, sign-off's routing, slack and electrical groups fail on these items and the listed setup items alone, and any other routing fault, slack miss or pin over its capacitance limit would fail sign-off (``runs/pending_rows.rst``, ``runs/release_1_2.rst``):

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - ``pipewort:electrical:capacitance/*``
     - ``spi_miso``'s pad at 10.25 pF against its tables' 10 pF, the board's 10 pF and the tri-state pad's own pin (a fault of the sign-off command). The row waives every pin of each item, so ``make check-capacitance`` stands in for the rest (every other pin within its limit in every mode and corner; it passes on both rebuilt databases, worst 0.5337 of 0.6 pF), with ``make check-pad-load``
   * - ``pipewort:routing:top_layer``
     - 28 port nets counted on TopMetal2, where only the kit's bond pads stand (a fault of the sign-off command)

* Memory BIST passes sign-off's gate-level run of the bench's ``test=bist`` on release 1.2's final netlist. ``make test-mbist-faults-gl``, which forces stuck-at bits on the macros' read data, passes on release 1.0's final netlist and on that of release 1.2's first layout (commit 8557676), and has not yet run to the end on release 1.2's delivered netlist. Neither simulation has the layout's delays.
* Release 1.1's views carry the faults of design review rows B1 to B3: a short RLM restarted after one or two parts is not acknowledged, a channel stopped during its code fetch can hang the register unit or stay unable to run, and an abort can freeze a grid word or a peak scan. Release 1.2's views do not; use them.
* Only scan shift is constrained. No mode times a capture cycle (``test_scan_en`` low in scan mode).
* Release 1.0's hand-off views come from run flow_k, which meets setup and hold at sign-off. The clock skew of every release is within the specification's 0.6 ns: 0.581 ns at slow and 0.451 ns at fast on releases 1.0 and 1.1, 0.568 and 0.447 ns on release 1.2. The slow-corner skew leaves 0.019 ns to the limit on release 1.0.
