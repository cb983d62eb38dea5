=========================================
Whole sign-off run on the third route
=========================================

What was run
============

``signoff run`` in full (every group, the three modes ``func``, ``shift`` and ``bist``, the slow, typical and fast corners, 7 cores) on the finished GDS of the third route: the flow of commit 4c961df, its route database taken before antenna repair, finished with commit e83b1b5's finishing stage (pad ring check, fill cells, GDS stream with the seal ring, tiled fill). The configuration was ``signoff/pipewort.toml`` with only the paths of ``[files]`` changed to that copy, so the run is named after the copy's file (``r8f``) and is not a sign-off of the committed flow. It took 5,744 s. The verdict::

  SIGNOFF FAIL r8f (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Results by group
================

.. list-table::
   :header-rows: 1

   * - group
     - result
     - figure or first failure
   * - lock, design, size, structure, placement, equiv, crossings, bench, parasitics, corners, constrained, sdc, exceptions, coverage, grid, macros, gatesim, rtl, mutants, goals
     - pass
     - 1, 14, 2, 7, 3, 6, 12, 13, 3, 15, 26, 35, 3, 3, 11, 15, 14, 6, 2 and 1 items; ``bench_acq_pass_cycles`` 16,368
   * - power
     - pass, 5 of 5
     - 142.4 mW in the workload's full-load window (9.21 to 9.91 ms of the bench run)
   * - ir
     - pass, 2 of 2
     - static drop 11.7 mV (0.98%) on VDD and 9.9 mV (0.82%) on VSS, fed at the six pads of each rail
   * - antenna
     - fail, 0 of 1
     - 72 nets, worst ratio 543 on Metal3 at ``u_core.u_code_memory.wen_reg/D`` (the database predates antenna repair)
   * - electrical
     - fail, 1 of 28
     - 599 slew violators at the slow corner (worst 5.8 ns); 137 capacitance violators (SRAM data outputs at 206 to 234 fF against 64 fF, a capture register's output at 505 fF, ``u_pad_spi_miso/pad`` at 10,250 fF against its tables' 10,000); fanout 16 on the ``sample_clk`` and ``spi_sck`` root buffers and up to 14 on data nets
   * - slack
     - fail, 47 of 63
     - setup -7.26 ns at the slow corner in ``func`` and ``bist`` (2,153 endpoints); hold -0.33 ns at the fast corner (68 endpoints at ``u_core.u_grid.u_sram[1].u_macro/A_MEN``); in ``shift``: removal -4.34 ns from ``rst_n`` (716 registers through the reset bypass) and hold -4.58 ns from ``test_bist_start``, with hold misses on ``u_spi`` to core paths (54), ``spi_mosi`` (5), ``test_scan_in`` (4) and ``sample_i`` (2)
   * - clocks
     - fail, 21 of 27
     - clock-pin slew 498 ps at typical against 150 ps (641 pins, driven by delay cells); ``test_clk`` port skew 3.09 ns at the slow corner against 1.2 ns (the sample domain's registers at 1.81 ns against a mean of 4.90 ns)
   * - routing
     - fail, 3 of 15
     - 1,075 router markers over the search grid macros (Metal4 624, TopMetal1 259, Metal5 143, Via4 36, TopVia1 5, Metal2 8)
   * - drc
     - fail, 3 of 15
     - the same spacing faults over the search grid macros (M4.b 37, M4.e 13, M5.b 44, TM1.b 73, V4.b 22, TV1.a 5, M2.b 4); Metal2 density 34.7% against 35% over the chip (M2.j) and 18.6 to 25.0% against 25% in eight 800 um windows (M2Fil.h), Metal3 to Metal5 just below 25% in 11 windows
   * - lvs
     - fail, 26 of 27
     - 8 shorts, one of them VDD to VSS at ``_48413_`` (2,074 um, 1,208 um); ports, opens and devices pass
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the copy's name; a run of the committed configuration with ``--record`` writes it
   * - frozen, rebuilt, levels, faults
     - not applicable
     - no frozen design, no rebuilt view, no hardened block, no listed fault

Own checks on the same layout
=============================

- Idle standard-cell power (``make check-idle-power SIM_NETLIST=build/flow_r8/final.v POWER_DB=build/flow_r8/final.odb``): 27.7 mW against 129.5 mW at full load, 21.4% against 15%, fail. The clock network draws 19.3 mW of the idle figure: the ungated trunk, the register unit's branch and the leaf-balancing delay cells, which ran on every leaf.
- BIST-mode IR (``make check-bist-ir``): 19.9 mV on VDD and 26.4 mV on VSS against 24 mV, fail on VSS, for 235.6 mW of BIST power, 83.4 mW of it in the macros.
- Spare cells (``make check-spares``): 132 groups, 1,584 cells, 1.69% of the 93,680 standard cells with fill left out; the farthest logic cell stands 132.9 um from a group against 150 um; pass.
- Utilisation and skew: 59.3%, and 1.25 ns slow and 0.53 ns fast, fail (``runs/signoff_first.rst``).
- Scan shift through all four chains and the four-state reset check: pass (``runs/signoff_first.rst``).

Causes found, and what the flow does now
========================================

- Routing and most DRC faults: signal wires in the narrow Metal4 gaps between the macros' supply bars, and TopMetal1 wires on the technology LEF's 2.28 um pitch, below TopMetal1's 1.64 um width plus 1.64 um spacing. Metal4 is now blocked over every macro and TopMetal1 tracks stand 3.28 um apart (commit baa88f1).
- Clock-pin slew, idle power and utilisation: 7,197 delay cells balanced each leaf on its own, and a delay cell drove the clock pins. Balancing now puts a shared delay once in front of the highest buffer whose leaves all need it, and a buffer ends every chain in front of sinks (commit baa88f1).
- Shift-mode removal, hold and port skew: the tester's inputs are timed from the ``test_clk`` pin, and the core tree's insertion is about 4.7 ns at the slow corner, against about 1.3 ns for the sample and SPI trees. Delay cells now stand in front of the sample and SPI clock muxes' test inputs and after the pads of ``rst_n``, ``test_bist_start``, the scan inputs and the sample inputs (commit baa88f1). ``spi_mosi`` gets none, because its functional budget leaves 2 ns after the falling-edge launch.
- Root fan-out of 16: clock nets with more than eight loads are now split (commit baa88f1).
- Metal density: the fill placed squares only; bars along each layer's routing direction now go first.
- Setup at the slow corner: paths between registers of the acquisition band ran through cells that the placer had put north of the search grid macros, and their wires crossed the macros in the congested Metal4 gaps. With Metal4 blocked, crossings take TopMetal1. An exclusive region for the band was tried and left out: legalisation then moved cells by 29 um on average and placed WNS fell to -6.0 ns.
- ``u_pad_spi_miso/pad``: the board's 10 pF plus the tri-state pad's own pin capacitance exceed its tables' 10 pF; the locked board load is not changed, and the item stays open.
