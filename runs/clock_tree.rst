==========
Clock tree
==========

First tree
==========

The first run of ``flow/cts.tcl`` (commit 625a2ed's stage, root gates where placement left them, buffers 100 um apart) built every branch but did not balance them. The tree builder's own balancing counts buffer levels only::

  [INFO CTS-0033] Balancing latency for clock core_clk
  [INFO CTS-0036]  inserted 0 delay buffers
  [INFO CTS-0098] Clock net "u_core.clk_acq_regs"
  [INFO CTS-0099]  Sinks 3119
  [INFO CTS-0101]  Average sink wire length 1832.62 um
  [INFO CTS-0102]  Path depth 14 - 15

The acquisition gate stood beside its enable logic, 1.8 mm on average from the columns it clocks, so its branch was 15 buffers deep. Mean arrivals at the slow corner ran from 2.39 ns (code memory and sample buffer macros, on the free root) and 3.25 ns (register unit) to 5.05 ns (acquisition), a skew of 3.0 ns against the specification's 0.6 ns. Timing repair then met hold with 93 buffers at -0.26 ns and left setup at -0.52 ns.

Balanced tree
=============

Three changes went into the next run:

- Each root gate is moved to the centre of the registers and macros that it clocks before the tree is built.
- Buffers stand 250 um apart, which shortens the long branches (the same run at 150 um gave a later latest leaf, 5.30 against 4.44 ns).
- After the tree is built, every leaf net of the core clock gets delay cells (``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2``) ahead of its driver until its mean arrival at the slow corner meets the latest leaf's. Macro pins are aimed 0.3 ns early for read margin and input hold. Three rounds take up what the estimated cell delays leave short. A delay goes ahead of a root gate only where nothing but sinks hangs on its net, because an earlier version also delayed gates that drive both macros and a branch, and its target grew every round (4.6, 7.3, 10.6 ns).

The project's skew check on the clock tree database (``make check-skew LAYOUT_DATABASE=build/flow/cts.odb``, estimated wires)::

  core_clk at the slow corner, estimated wires, 2686 tree buffers
  earliest 4.294 ns at u_core.u_code_memory.g_sram[1].u_sram.u_macro/A_BIST_CLK
  latest 4.954 ns at u_core.u_mbist.short_aligned_reg/CLK
  skew 0.660 ns, limit 0.6 ns
  core_clk at the fast corner, estimated wires, 2686 tree buffers
  skew 0.449 ns, limit 0.6 ns

.. list-table::
   :header-rows: 1

   * - run
     - skew slow (ns)
     - skew fast (ns)
     - latest leaf slow (ns)
     - delay cells
     - setup WNS (ns)
     - hold WNS (ns)
   * - first tree
     - 3.15
     - 1.51
     - 5.39
     - 0
     - -0.52
     - -0.26
   * - balanced tree
     - 0.66
     - 0.45
     - 4.95
     - 7,199
     - -1.39
     - 0.06

The slow-corner skew still misses 0.6 ns by 0.06 ns, and 0.3 ns of it is the macros' deliberate lead, so a smaller lead is the next step. Setup got worse after hold repair (2,499 hold buffers at both corners, 1.5% of area), with the code NCO's ``fraction`` registers at -1.39 ns and many paths near -0.35 ns. The delay cells and hold buffers bring utilisation to 59%, above the 53% target.

Balancing by branch
===================

The third route showed what the balancing cost: 7,197 delay cells on every leaf of the early branches, clocked in idle too (the clock network drew 19.3 of the 27.7 mW idle figure), 498 ps of clock-pin slew where a delay cell drove the sinks, and utilisation at 59.3% (``runs/signoff_full.rst``). The stage now walks each leaf net's branch up to the clock mux, through the root gates, and puts the delay that every leaf below a buffer needs once in front of that buffer, as high as it goes; a leaf takes only the rest. A delay chain in front of sinks ends in a ``sg13g2_buf_4``, and clock nets with more than eight loads are split under copies of their driver. The first version stopped its walk at the root gates, so delays above a gate also moved the gated branches late, and the target rose each round (5.04, 6.76 and 8.51 ns); the walk now passes through the gates.

The same stage adds the scan-mode delays: chains in front of the sample and SPI clock muxes' test clock inputs (six cells each, for 3.4 ns), and ten delay cells after each of the ``rst_n``, ``test_bist_start``, scan and sample input pads.

Figures from ``build/flow/reports/cts_balance.txt`` and ``cts_timing.txt`` (placement estimates, slow corner for setup, both corners for hold):

.. list-table::
   :header-rows: 1

   * - run
     - core side (um)
     - register leaves (ns)
     - macro leaves (ns)
     - delay cells
     - hold buffers
     - setup WNS (ns)
     - hold WNS (ns)
   * - leaf by leaf (commit 8648dac)
     - 2,177.28
     - latest 4.95
     - aimed 0.15 ns early
     - 7,199
     - 2,499
     - -1.39
     - 0.06
   * - by branch, cell growth 1.63
     - 2,298.24
     - 4.46 to 4.82
     - 4.47 to 4.60
     - 685
     - 1,426
     - -1.43
     - 0.07
   * - by branch, cell growth 1.48 (commit baa88f1)
     - 2,237.76
     - 4.25 to 4.62
     - 4.24 to 4.34
     - 633
     - 1,463
     - -1.15
     - 0.08

Skew on the routed layout
=========================

Until commit 4496348 the project's skew check (``scripts/check_skew.tcl``) timed a routed database without its wires. It ran ``extract_parasitics``, which keeps the result in the database, and the timer never read it, so every routed net counted as its pin loads alone. A debug session on run flow_f showed 0.000 pF of wire on ``clknet_7_120__leaf_clock_gate_drive_7_2_net_regs``, where the ECO stage's extraction gives 0.645 pF. The check now writes the extraction to SPEF, scales the capacitance as sign-off does (1.12 at slow, 0.88 at fast), reads it back and stops if the file holds fewer nets than the routed design. The BIST-mode IR check had the same fault and the same fix.

Run flow_f, ``make check-skew`` on ``build/flow/eco3.odb``:

.. list-table::
   :header-rows: 1

   * - corner
     - before the fix
     - extracted wires
   * - slow
     - 1.491 ns (2.697 to 4.188 ns)
     - 1.639 ns (4.671 to 6.310 ns)
   * - fast
     - 0.649 ns
     - 1.167 ns (1.939 to 3.106 ns)

The late end comes from tree nets that detour. Of the 11,484 sinks, 976 hang on 24 tree nets whose wire alone delays a load by more than 0.1 ns at slow (the feed from the pad, which reaches every sink, not counted). The other 10,508 span 4.671 to 5.496 ns, most of them between 4.89 and 5.36 ns. The worst, ``clknet_7_120__leaf_clock_gate_drive_7_2_net_regs``, runs from (1640, 2005) um to four leaf buffers near (1700, 2350) um, a 540 um span, by way of x = 885 um and y = 2664 um on Metal3 and Metal4, since the clock may use Metal3 to Metal5 only and the channel below the north row is full. Its wire takes 0.85 ns at fast and 1.26 ns at slow to the last leaf. The early end is the sample buffer's BIST branch behind ``u_gate_bist`` (4.671 to 4.694 ns at slow) and the register banks 8 and 9.

Run flow_i (the fourth round's clock step) read 1.643 ns at slow (4.652 to 6.296 ns) and 1.027 ns at fast (``runs/eco_fourth.rst``). Run flow_j (the fifth round, which has no clock step and sizes data cells only) reads 1.591 ns at slow, from 4.675 ns at ``u_code_memory.g_sram[0].u_sram.u_macro/A_BIST_CLK`` to 6.266 ns at ``u_acq.code_rdata_q[7]_reg/CLK``, and 1.001 ns at fast. The round routed every net again from the kept global-route guides, and the tree nets kept theirs; the detours were not counted again on this run.

Detours routed again and the early subtrees delayed
===================================================

The fourth round's way of marking the detour nets left the incremental global route with nothing to do (``rerouting 0 nets``). The sixth ECO round takes each detour net's loads off in one incremental pass and joins them in a second, with TopMetal1 open to the clock, which routes the 24 nets anew; the seventh counts every sink in its skew step and puts one delay cell in front of the early subtree that master swaps could not reach (``runs/eco_clock.rst``). Run flow_k, ``make check-skew`` on ``eco7.odb`` and on the finished database: 0.581 ns at slow (4.966 to 5.547 ns) and 0.451 ns at fast, within 0.6 ns; whole sign-off in ``runs/signoff_flow_k.rst``.
