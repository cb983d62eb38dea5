=======================================
Whole sign-off run on the fifth route
=======================================

What was run
============

``signoff run signoff/pipewort.toml -j 10 --record``, in full, on the committed configuration: every group, the modes ``func``, ``shift`` and ``bist`` at the slow, typical and fast corners. The layout is the fifth route (flow of commit baa88f1, ``runs/routing.rst``), from the database that the route stage wrote before antenna repair, with no router marker, finished by ``make gds`` with the fill of commit 631028e. The run took 6,996 s, most of it in one DRC deck. The verdict::

  SIGNOFF FAIL pipewort (not signed off): 22 passed; failed: lvs, record; open: routing, antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Results by group
================

"Open" marks a group whose failures all fall under rows of ``signoff/pending``; ``lvs`` and ``record`` failed only because their pending rows were stale (LVS passes on this layout, and ``--record`` wrote ``runs/signoff.csv``), and both rows are now removed.

.. list-table::
   :header-rows: 1

   * - group
     - result
     - figure or first failure
   * - lock, design, size, structure, placement, bench, crossings, equiv, coverage, parasitics, corners, grid, exceptions, constrained, sdc, gatesim, macros, rtl, mutants, goals
     - pass
     - ``bench_acq_pass_cycles`` 16,368
   * - power
     - pass, 5 of 5
     - 119.4 mW in the workload's full-load window
   * - ir
     - pass, 2 of 2
     - static drop 10.1 mV (0.84%) on VDD and 8.6 mV (0.71%) on VSS
   * - lvs
     - 27 of 28; the 28th is the stale pending row
     - no short, open or device mismatch (8 shorts on the third route)
   * - routing
     - open, 5 of 6
     - no router marker (1,075 on the third route); 28 port nets reach their bond pads' pins on TopMetal2, above the signal layers
   * - antenna
     - open, 0 of 1
     - 54 nets, on the database taken before antenna repair
   * - drc
     - open, 3 of 14
     - 222,715 MnFil.c (fill within 0.42 um of drawn metal) and 216,326 MnFil.a2 (fill longer than 5 um) from the fill of commit 631028e; Metal2 density under 25% in 2 windows; none of the third route's spacing faults over the search grid macros
   * - slack
     - open, 41 of 63
     - setup -7.19 ns at the slow corner in ``func`` and ``bist`` (2,155 endpoints), -1.20 ns at typical; hold -2.06 ns at the slow corner and -1.38 ns at the fast corner, worst at the BIST inputs of the search grid macros (738 and 1,203 endpoints miss); removal -0.28 ns slow and -0.59 ns fast from the core reset synchroniser into ``u_acq``; in ``shift``, hold -4.62 ns from ``spi_mosi`` (no input delay, by its functional budget) and removal -0.60 ns from ``rst_n``
   * - clocks
     - open, 18 of 27
     - clock-pin slew 738 ps at typical against 150 ps (15 pins, search grid capture registers); ``core_clk`` port skew 0.77 ns against 0.5 ns at ``host_ack_reg``; ``test_clk`` port skew 2.05 ns against 1.2 ns in ``shift`` (3.09 ns on the third route)
   * - electrical
     - open, 1 of 28
     - 1,322 slew violators at the slow corner (worst 9.7 ns), 305 capacitance violators (capture registers of the search grid at 587 fF against 300 fF, SRAM data outputs up to 304 fF against 64 fF, ``u_pad_spi_miso/pad`` at 10,250 fF), fanout 9 on one buffer
   * - frozen, rebuilt, levels, faults
     - not applicable
     -

Own checks on the same layout
=============================

- Utilisation (``make check-utilisation``): 54.28% against 53% +/- 2, pass.
- Clock skew (``make check-skew``, extracted wires): 1.410 ns at the slow corner and 0.606 ns at the fast corner against 0.6 ns, fail. At the slow corner the acquisition branch's registers arrive from 2.07 ns and the ungated root's up to 3.48 ns, where the clock tree stage's placement estimates had put every register leaf within 4.25 to 4.62 ns.
- Spare cells (``make check-spares``): 146 groups, 1,752 cells, 2.01% of 86,953 standard cells; the farthest logic cell stands 130.2 um from a group against 150 um; pass.
- BIST-mode IR (``make check-bist-ir``): 14.9 mV on VDD and 12.7 mV on VSS against 24 mV, for 211.4 mW of BIST power, pass.
- Scan shift (``make check-scan-shift`` on ``build/flow/final.v``): all four chains (2,715, 2,710, 2,710 and 2,713 flops) shift the pattern out unchanged, ``SCAN PASS``.
- Four-state reset (``make check-reset-x``): ``XCHECK PASS`` in functional, BIST and scan mode on the synthesised and the final netlist.
- Idle standard-cell power (``make check-idle-power``): 21.6 mW against 108.3 mW at full load, 19.95% against 15%, fail. The clock network draws 13.1 mW of the idle figure, against 19.3 mW on the third route.

Against the third route
=======================

- Routing markers went from 1,075 to none, LVS from 8 shorts to none, and the DRC spacing faults over the search grid macros are gone: Metal4 blocked over the macros and TopMetal1 on its real pitch.
- Shift-mode removal from ``rst_n`` went from -4.34 to -0.60 ns and ``test_clk`` port skew from 3.09 to 2.05 ns: the scan-mode delays.
- Clock-pin slew behind delay cells (641 pins at 498 ps) is gone; 15 capture registers of the search grid remain at 738 ps, behind long leaf wires.
- Idle power went from 21.4% to 19.95%, BIST-mode IR on VSS from 26.4 to 12.7 mV, utilisation from 59.3% to 54.3%: 633 delay cells in place of 7,197.
- Setup at the slow corner did not improve (-7.26 to -7.19 ns), and slew grew (599 to 1,322 pins). The extracted nets that limit it run between cells on both sides of the search grid row (``runs/routing.rst``, fifth route).
- The fill's first correction for density broke two fill rules, and has been corrected again (commit 220d4e8). The kit's density deck, run on the fifth route's stream refilled that way, finds 10 windows under 25% (Metal2 20.9 to 24.9%, Metal3 22.4 to 24.4%, Metal4 24.3%), against 23 with squares alone on the third route. A sign-off DRC run of the corrected fill was started and had not ended when this record was written.
