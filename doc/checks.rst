==========
Own checks
==========

The specification's targets that sign-off does not measure are held by short scripts of the project's own, run by ``make signoff`` beside the sign-off command, on release 1.2's database and netlist (``make signoff-eco`` runs them on release 1.1's, ``make signoff-release`` on release 1.0's). Each is shown to fail on a bad input.

Layout checks
=============

Four targets of the specification are not measured by sign-off on the layout, and a fifth stands in for a sign-off item that cannot serve this design, so we check them with scripts of our own. Each script reads one database in a fresh OpenROAD session, prints its figures, and exits non-zero on a miss or when it cannot run (a missing database, file, library or report line). ``make layout-checks`` runs them on the finished layout. ``LAYOUT_DATABASE`` points them at another database, and no check rebuilds its database.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - measure
     - limit
   * - ``check-spares``
     - ``scripts/check_spares.tcl``
     - distance from each logic cell's centre to the centre of the nearest spare group
     - 150 um
   * - ``check-utilisation``
     - ``scripts/check_utilisation.tcl``
     - standard cells (fill and decap aside) and macros over the core area
     - 53% +/- 2 points
   * - ``check-skew``
     - ``scripts/check_skew.tcl``
     - latest minus earliest propagated arrival of the core clock at its registers and macro clock pins, slow and fast corner
     - 0.6 ns
   * - ``check-bist-ir``
     - ``scripts/bist_ir.tcl``
     - static drop on VDD and on VSS in BIST mode, fed at the core supply pads only
     - 24 mV (2% of 1.2 V)
   * - ``check-pad-load``
     - ``scripts/check_pad_load.py``
     - board load of each output port (``set_load`` in every mode's SDC) against its pad's delay tables at slow, typical and fast, without the pad pin's own capacitance
     - the largest load index of the tables
   * - ``check-wire-layers``
     - ``scripts/check_wire_layers.tcl``
     - layer of every wire segment and via of every signal net in the routed database
     - Metal1 to TopMetal1

Spare cells
-----------

``flow/spares.tcl`` runs in the placement stage after global placement and scan stitching, ahead of repair and legalisation. A group holds an inverter, a buffer, a NAND2, a NOR2, an A21OI, an O21AI, a MUX2, a scan flop and four tie cells (12 cells). Every input is tied low except the flop's reset, which is tied high, and each tie cell drives at most eight inputs. Outputs are left open. The supplies are joined before the combinational cells and ties are set dont_touch, since ``global_connect`` skips dont_touch cells. The flop is not dont_touch, because a dont_touch flop stops the clock tree builder.

A spare whose output drives a net has been taken into use by a metal-only fix. The check then counts it as a logic cell, which must itself lie within reach of a group, and no longer as a spare, and it reports the spares in use and the groups whose every cell is still free.

Groups stand on a square grid over the rows. The pitch is 184 um, which puts every point of a full row within 130 um of a grid point, so 20 um are left for the moves of repair, legalisation and the clock tree. A grid point on a macro or its halo moves to the nearest row within half a pitch, or is dropped. A second pass then adds groups, each where it brings the most uncovered row points within reach, until no point of the rows is out of reach. Rows rather than cells are covered, because repair and clock buffers later land where no logic stood at placement. A group inside the SPI target's exclusive region joins that region's group. The stage writes the group count and share to ``reports/spares.txt``. The check also fails on a spare whose supply or input pin is unconnected.

Clock skew
----------

The check measures every clock of the func mode (``core_clk``, ``sample_clk``, ``spi_sck``) and of the shift mode (``test_clk``), each mode and corner in a session of its own. A clock's skew is the spread of its sinks' latencies: register clock pins and macro clock pins, each at its active edge (the capturing edge of a flip-flop or macro, the closing edge of a latch, which is the rising edge at the scan lockup latches' active-low enable), with a falling edge counted from its place in the waveform. Arrivals are late arrivals with the SDC's derates, on estimated wires before routing and extracted wires after it. Extraction goes through SPEF, with sign-off's capacitance scaling at each corner, because the timer does not read ``extract_parasitics``'s result from the database (``scripts/extracted_wires.tcl``). The check stops if the SPEF holds fewer nets than the routed design. Each corner runs in a session of its own. The report gives each root clock gate's output arrival and the spread of arrivals behind it, which shows the branch to rebalance when the check fails.

BIST-mode IR drop
-----------------

At-speed BIST draws more than the functional full load, so it gets its own analysis at the typical corner with ``constraints/bist.sdc``. Every root gate is open and the core clock runs at 117.5 MHz. Each macro is written through its BIST port in every cycle, the costlier of the two accesses in the macros' Liberty, with address and data bits changing every other cycle. The BIST engine's outputs toggle at the same rate, and the engines and ports are idle. The timer caps a pin's activity at one transition per slew time, so the check refuses a database whose macro clock pins toggle slower than the clock. It also refuses a cell with an unconnected supply pin, which would draw no current.

Each rail is fed only at its six core supply pads. A feed point covers the pad's rail on the core side, an 80 um square, and where no grid wire meets it the solver takes the nearest grid node. The pad ring's own rail between pads is not modelled, which is pessimistic. The limit is 2% of 1.2 V on each rail. It is looser than the 19.2 mV full-load budget, because the BIST activity above is already a bound on the access rate.

Output pad load
---------------

Sign-off holds the board-facing pad pins to their delay tables' range, and counts the tri-state ``spi_miso`` pad's own pin capacitance (0.249 pF at slow) into the load, so the 10 pF board load reads 10.25 pF against tables that end at 10 pF. The tables are characterised with the load outside the pad, so this check stands in for that item. It reads the board load of every output from the three modes' SDC, maps each output to its pad in ``rtl/pipewort_chip.sv`` and compares the load with the smallest of the largest load indices of the pad pin's delay and transition tables at each corner. It reads no database and runs in CI.

Signal wire layers
------------------

Sign-off's routing item counts the kit's bond pads on TopMetal2 as routing of the 28 port nets, so it cannot pass on this design (a ``tool:`` row). This check stands in for it. It reads every signal net's wire in the routed database, segment by segment and via by via, and fails on any shape above TopMetal1, and it fails when the database holds no routed signal net. The floor plan check reads the placed database, where no signal wire exists yet, so it holds only the supply grid's layers.

Bad inputs
----------

Each check is seen to fail on a broken copy of a real database, made by a script in ``tests/cases/`` (``make layout-checks-bad``).

.. list-table::
   :header-rows: 1

   * - target
     - broken copy
     - expected failure
   * - ``check-spares-bad``
     - spare groups in the west half of the core deleted
     - logic cells beyond 150 um
   * - ``check-utilisation-bad``
     - every third logic cell deleted
     - utilisation below 51%
   * - ``check-skew-bad``
     - six delay cells put behind one leaf buffer of the core clock, and in a second copy behind one of the sample clock
     - skew above 0.6 ns at the slow corner, on ``core_clk`` and on ``sample_clk``
   * - ``check-bist-ir-bad``
     - each rail fed at one pad (``bist_ir_one_pad``)
     - VDD drop above 24 mV
   * - ``check-pad-load-bad``
     - ``tests/cases/pad_load_bad.sdc``, 12 pF on ``spi_miso``
     - ``spi_miso`` over its pad's 10 pF tables
   * - ``check-wire-layers-bad``
     - one TopMetal2 segment added to the signal net ``host_ack`` (``tests/cases/wire_layers_bad.tcl``)
     - ``host_ack`` has wire on TopMetal2

Gate-level checks
=================

Three checks of our own run on the netlists where the sign-off command does not look (``make sim-checks``). Each has a ``-bad`` target that feeds a faulty copy of its input, and that target passes only when the check fails.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - passes when
   * - ``check-scan-shift``
     - final (Verilator)
     - each chain shows its own stream at ``test_scan_out`` exactly its length later
   * - ``check-reset-x``
     - synthesised and final (Icarus, four-state)
     - no control output is unknown from the fall of ``rst_n``
   * - ``check-idle-power``
     - final netlist and database (Verilator, OpenSTA)
     - idle standard-cell power is at most 15% of full load

Scan shift runs in scan mode with ``test_scan_en`` high and ``test_clk`` at 40 ns. Each chain gets 16 zeros, an 8-bit marker with its own number, and then 0011 at its own phase for its length plus four bits. Every position so holds both values, and a chain that is a flop too long or too short, or fed from another input, shows a mismatch. The lengths come from the stitching report. The bad copy swaps the first flops of chains 0 and 3.

The reset check starts with every register unknown and the clocks running. ``rst_n`` falls just after a core clock edge and stays low for the specification's minimum of 200 ns. Before every core clock edge from then until 2 us after the release, ``host_irq`` and ``host_ack`` must be known (0 in scan mode), ``test_bist_done`` and ``test_bist_fail`` known in BIST mode and 0 otherwise, ``test_scan_out`` 0 outside scan mode, and ``spi_miso`` at high impedance while ``spi_cs_n`` is high. An 8-clock frame then checks that ``spi_miso`` is 0 from the first rising edge and released again. We run it in functional, BIST and scan mode. In scan mode the ``spi_cs_n`` reset is bypassed, so ``spi_miso`` is not checked there. The outputs are checked from the fall of ``rst_n``, because a register without its own reset can load a known value from reset logic one cycle later. The bad copy ties the reset of the ``host_irq`` register inactive.

For idle power we run the bench's workload run on the netlist. A first run finds the windows that it prints, and one run for each window records its activity in SAIF. The simulator counts SAIF from time 0, so the script cuts the duration to the window. OpenSTA reads the activity on the database at the typical corner, with extracted wires on a routed database and parasitics estimated from placement before routing. Standard-cell power is the sequential, combinational and clock groups, with macros and pads left out. The bad case takes the full-load window for the idle one.

.. list-table:: Idle power at the typical corner (estimates, placement parasitics, netlists written from the databases of the first clock tree run)
   :header-rows: 1

   * - database
     - full load (mW)
     - idle (mW)
     - ratio
   * - placed, no clock tree
     - 31.9
     - 5.0
     - 15.6%
   * - first clock tree
     - 113.7
     - 21.6
     - 19.0%

The idle power is the ungated clock trunk (13.1 mW) and the logic on the ungated root: the register unit (5.6 mW), the sample buffer (1.7 mW) and the code memory (0.9 mW). The engines behind their gates draw almost nothing. Both runs miss the 15% limit.

Loads of an earlier change
==========================

A metal-only change must not slow the change before it on the same database. ``flow/eco_guard_loads.py`` reads the extracted wire capacitance (the total of each ``*D_NET`` record, scaled by the file's unit) of every guarded net, the nets of release 1.1's change and of the paths through it with less than 0.5 ns of setup slack (``make release12-guard``), on release 1.1's database and on release 1.2's, both extracted at the slow corner by ``make release12-timing``. It fails when any net gains more than 0.05 fF, and also when a net is missing from either file or a file has no unit line or an unread net record.

It fails on release 1.2's layout, with 11 nets risen, the most ``eco_sync_channel_n[0]`` by 0.792 fF, although no endpoint of release 1.1's listed miss is slower there than on release 1.1 (``runs/release_1_2.rst``). The tolerance is not widened to make it pass; it stays a listed miss.
