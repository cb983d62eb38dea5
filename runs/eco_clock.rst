=======================================================================
The sixth and seventh ECO rounds: clock detours and skew (run flow_k)
=======================================================================

Starting point
==============

Run flow_j (the fifth ECO round, ``runs/eco_fifth.rst``) met setup and hold at sign-off, but the project's skew check read 1.591 ns at the slow corner (4.675 to 6.266 ns) and 1.001 ns at the fast one, against the specification's 0.6 ns (``runs/clock_tree.rst``). Run flow_k takes flow_j's ``eco5.odb`` through two more rounds of ``flow/eco_round.tcl`` (``make eco6``, ``make eco7``, eight threads, settings ``ECO6_SETTINGS`` and ``ECO7_SETTINGS`` in ``flow/flow.mk``), then finishing, GDS and hand-off with the scripts of this commit.

Why the detours stayed
======================

The fourth round marked each detour net of the tree for the incremental global route by taking each load off the net and joining it again, and opened TopMetal1 to the clock before the route ended. A probe on flow_j's ``eco5.odb`` (``clknet_7_120__leaf_clock_gate_drive_7_2_net_regs``, the worst detour) showed why nothing changed:

- Taking the loads off and joining them again, with TopMetal1 opened before ``global_route -start_incremental``: ``[INFO GRT-0009] rerouting 0 nets``; the net kept its 92 guide boxes, from (878.4, 1944.0) to (1972.8, 2671.2) um. The incremental router routes a changed net again only where its pins changed, and here they had not.
- Taking the loads off in one incremental pass and joining them again in a second: the first pass routes the net with its driver alone (its guides go), and the second, ``rerouting 1 nets``, gives it 29 boxes from (1634.4, 2001.6) to (1785.6, 2412.0) um, 640 um of route, with one TopMetal1 box across the SF row. With the other nets' guides loaded as usage the route came out the same.

``ECO_DETOUR_ROUTE=1`` makes the round do the two passes for every detour net (a tree net whose wire delays a load by more than 0.1 ns at the slow corner, the feed from the pad not counted), with TopMetal1 open to the clock.

Sixth round (``make eco6``)
===========================

Settings: detour nets routed again (``ECO_DETOUR_ROUTE=1``), the fourth round's skew step at 0.55 ns, and the fifth round's sizing (macro margin 0.25, grouped, setup margin 0.3 ns, size-up moves only).

- 24 detour nets found behind 976 sinks, as on run flow_f; the latest of the other sinks read 5.493 ns. The skew step swapped 2 masters (the track channel 3 gate's subtree and the register window's).
- The repair sized 15 cells on 29 endpoints under 0.3 ns; 4 macro input buffers, 2 fanout buffers, 9 hold buffers.
- The second incremental pass routed the 24 nets again; their guides hold 10 TopMetal1 boxes. Every wire was routed again (90,780 nets); no router marker; one antenna round (10 nets, 16 diodes), then none. Total wire 6.250 m (run flow_j 6.270 m).
- The round's extraction: setup +0.094 ns, hold +0.069 ns.
- Skew (``make check-skew`` on ``eco6.odb``, extracted wires): 0.910 ns at slow (4.621 ns at ``u_code_memory.g_sram[0]`` ``A_BIST_CLK`` to 5.531 ns at ``u_code_memory.acq_rdata[15]_reg``), 0.504 ns at fast. The worst detour net's wire now takes 0.271 ns at slow (0.790 ns on flow_j).

The run's log ends with ``Error: eco_round.tcl, 607 invalid command name "g13g2_antennanp"``, after the script's last command: the script was edited while the run read it, and OpenROAD reads its main script as it goes, so it went on into the edited file's tail. Every output of the round (database, extraction, reports) was written before that line. Later runs read a copy of the script that no edit touches; ``make eco6`` runs the committed script, whose behaviour at these settings is the same.

Seventh round (``make eco7``)
=============================

After the sixth round the early end was the subtree of ``clkbuf_leaf_0_u_core.core_clk_root``: the code memory's first SRAM (``A_BIST_CLK`` 4.621 ns, ``A_CLK`` 4.738 ns) and the clock gates of register banks 6 and 8 (4.73 to 4.83 ns). The skew step could not move it: its parent net (``net20438``, 0.128 ns of wire) counted as a detour, so no sink behind it was delayed, and the subtree's root is a ``sg13g2_buf_16`` whose loads are not all tree cells, so no master swap applied.

Settings: the sixth round's sizing, skew step at 0.55 ns over every sink (``ECO_DETOUR_LIMIT=10``, no detours), and ``ECO_SKEW_INSERT=1``: a subtree that swaps leave short of the window gets a delay cell in front of its root cell's clock input, beside it (the fastest of ``sg13g2_buf_8`` to ``sg13g2_dlygate4sd3_1`` that brings its earliest sink into the window without taking its latest past it, removed again if none fits), and failing that its child subtrees are tried. A dry run of the step on ``eco6.odb`` read 4.971 to 5.531 ns before any reroute.

- The skew step: window from 4.981 ns, latest 5.531 ns; 13 master swaps on 10 subtrees and one delay cell, a ``sg13g2_dlygate4sd3_1`` in front of ``clkbuf_leaf_0_u_core.core_clk_root`` (117 sinks from 4.621 to 5.139-5.347 ns).
- The repair sized 7 cells on 40 endpoints under 0.3 ns (worst +0.168 ns before, +0.172 ns after); 3 macro input buffers, 2 fanout buffers, 106 hold buffers (hold under the 0.08 ns margin, least +0.040 ns).
- Every wire was routed again (90,755 nets); no router marker; one antenna round (7 nets, 11 diodes), then none.
- The round's extraction: setup +0.181 ns (``u_loop.carrier_output[1]_reg`` to ``g_track[4].u_track.carrier_step[31]_reg``), hold +0.047 ns.
- Skew (``make check-skew`` on ``eco7.odb``): 0.581 ns at slow (4.966 ns at ``u_regs.g_channel[2].code_step_init[16]_reg`` to 5.547 ns at ``u_code_memory.acq_rdata[15]_reg``), 0.451 ns at fast (2.128 to 2.579 ns). Both pass.

.. list-table:: Skew and timing by round, extracted wires
   :header-rows: 1

   * - item
     - flow_j (fifth round)
     - sixth round
     - seventh round (flow_k)
   * - skew, slow (ns)
     - 1.591 (4.675 to 6.266)
     - 0.910 (4.621 to 5.531)
     - 0.581 (4.966 to 5.547)
   * - skew, fast (ns)
     - 1.001
     - 0.504
     - 0.451
   * - setup WNS, slow (round's extraction)
     - +0.080 ns
     - +0.094 ns
     - +0.181 ns
   * - hold WNS (round's extraction)
     - +0.066 ns
     - +0.069 ns
     - +0.047 ns

The slow-corner figure leaves 0.019 ns to the limit, and its latest sink (the code memory's ``acq_rdata`` registers on the ungated root) was not moved by either round.

Run flow_k was finished, filled and streamed (``make gds``), and the whole sign-off ran on it (``runs/signoff_flow_k.rst``): SIGNOFF OPEN with no failing group, setup +0.181 ns, hold least 7.1 ps (shift, fast); ``make check-skew`` on the finished database reads the same 0.581 and 0.451 ns.

The sign-off command's ``clock_skew_ns`` figure (1.214 ns)
==========================================================

The whole sign-off of run flow_k reports ``clock_skew_ns`` as 1.214 ns, a figure with no limit in the locked configuration (``runs/signoff_flow_k.rst``). Its source was read from the command's own timing output of that run (the ``sink`` rows of its func and shift timing tables at both corners), and the two ends were timed again in OpenSTA on flow_k's finished database with the skew check's extracted wires.

- The figure is the spread of the shift-mode ``test_clk`` sinks at the slow corner: 4.450 ns at ``u_regs.g_channel[2].code_step_init[16]_reg`` to 5.663 ns at ``scan_lockup_1_1/GATE_N``. The next-latest sink is ``scan_lockup_0_0/GATE_N`` at 5.481 ns; without the two scan lockup latches the spread is 0.553 ns. In func mode the command's rows give the same picture: ``sample_clk`` 0.685 ns and ``spi_sck`` 0.701 ns with the lockup latches, 0.009 and 0.028 ns without them; ``core_clk`` 0.553 ns.
- The lockup latches are ``sg13g2_dllrq_1`` with an active-low enable, and each hangs on the same leaf net as the flops beside it (``scan_lockup_0_0/GATE_N`` on ``clknet_4_15__leaf_u_core.sample_clk_root`` with ``u_sample_port.phase[0]_reg``). Their rising edge arrives with those flops' (1.121 ns at ``scan_lockup_0_0/GATE_N`` and at ``phase[0]_reg/CLK``, func, slow). The command counts a latch at its opening edge, here the falling one, and the falling edge leaves the clock input pad later than the rising one (``u_pad_sample_clk/p2c`` 0.74 ns falling against 0.15 ns rising at slow): 32.390 ns less the 30.545 ns edge gives 1.845 ns. The probe's latencies stand about 7% above the command's rows on both edges (1.121 against 1.042 ns at the flops, 1.845 against 1.727 ns at the latch); the cause of that offset was not looked into. In both, the 0.6 to 0.7 ns between the latches and the flops is the pad's falling delay, common to the whole clock, and no spread of the tree.
- The timing of the lockup latches is in sign-off's slack group, which passes: ``scan_lockup_0_0`` holds with +0.46 ns at slow against its closing (rising) edge, and a set-up path into it borrows nothing.

The project's skew check (``make check-skew``) measured only the core clock in func mode until this record. It now measures every clock of the func and shift modes, each sink at its active edge: the capturing edge of a flip-flop or macro pin and the closing edge of a latch (the rising edge at ``GATE_N``), as a latency, so that a falling edge counts from its place in the waveform. Each mode and corner runs in a session of its own. On run flow_k's finished database:

.. list-table:: make check-skew on run flow_k, extracted wires
   :header-rows: 1

   * - clock (mode)
     - sinks
     - slow (ns)
     - fast (ns)
   * - ``core_clk`` (func)
     - 11,466 flip-flops, 18 macro pins
     - 0.581 (4.966 to 5.547)
     - 0.451 (2.128 to 2.579)
   * - ``sample_clk`` (func)
     - 67, one lockup latch
     - 0.009
     - 0.008
   * - ``spi_sck`` (func)
     - 112, one lockup latch
     - 0.030
     - 0.039
   * - ``test_clk`` (shift)
     - 11,643 flip-flops, two lockup latches, 18 macro pins
     - 0.581 (4.700 to 5.280)
     - 0.451 (1.910 to 2.361)

Every clock passes the specification's 0.6 ns. The check was seen to fail on two broken copies (``make check-skew-bad``): six delay cells behind a core-clock leaf buffer (skew 4.133 ns) and behind the sample clock's leaf buffer (``sample_clk`` 3.579 ns).

The falling edge of the core clock spreads wider than the rising edge at slow (0.682 ns against 0.581 ns; 0.473 against 0.451 ns at fast), as timed in the same OpenSTA probe on flow_k's finished database, which is not a committed check: the seventh round's balancing cells and swaps were chosen on rising-edge arrivals. No sink of the core clock captures on its falling edge; the falling edge reaches the root clock gates' latches, whose gating checks are in sign-off's slack group, and the flops' minimum pulse width, which sign-off's pulse-width items check.
