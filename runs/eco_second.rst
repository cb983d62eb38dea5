=====================================================
Runs flow_e and flow_f: second and third ECO rounds
=====================================================

What was run
============

``make eco2`` (``flow/eco_second.tcl``, commit 2ad42ef) on the ECO database of run flow_d, then ``make gds`` with the finishing stage reading the second stage's checkpoint (commit b19be9f), in the folder ``build/flow_e``. Sign-off's timing groups ran first (``signoff run signoff/pipewort.toml -D flow=build/flow_e --only slack,clocks,electrical,antenna,placement,goals``), then the whole sign-off, recorded below.

Cause
=====

On flow_d, sign-off's worst setup path (-0.753 ns) ran from ``u_sample_buffer.live_ok_reg`` through a chain of fanout buffers, one of which, ``fanout24492`` (``sg13g2_buf_1``), drove 0.241 pF in 1.15 ns. The first ECO stage had inserted it. Its log shows why it stayed weak::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [WARNING RSZ-0075] makeBufferedNet failed for driver _49741_/X

Once a repair changes a net, the stage has no extracted parasitics for it and the timer falls back to the wire load model, so every buffer that the first stage added was sized against almost no wire. The same holds for its hold buffers: ``hold20937`` (``sg13g2_dlygate4sd3_1``) stands 273 um from the search grid's ``A_DIN[56]`` and gave it 0.711 ns of slew against the SRAM's 0.595 ns. The subframe memory's ``A_ADDR[2]`` hung on a 0.37 pF net from a ``sg13g2_buf_4`` 400 um away.

The 13 clock pins over 150 ps sat on tree nets that reach a few far registers: ``clock_delay_454`` (``sg13g2_buf_4``) drove ``acq_rdata[51]_reg`` 3 um away and ``acq_rdata[28]_reg`` 290 um away, 0.46 pF of wire in all.

Fix
===

The second stage extracts the first stage's routed layout with sign-off's scaling and then:

- repairs setup by sizing and pin swaps only (``repair_timing -sequence "sizeup,swap"``), which add no net without parasitics: 32 cells sized up, 34 pin swaps, estimated WNS from -0.753 ns to the 0.2 ns margin;
- moves the registers of a slow clock net that lie beyond 60 um of its driver to a ``sg13g2_buf_8`` at their centre, and sizes a weaker delay-buffer driver of such a net to ``sg13g2_buf_16``: 11 buffers, 4 drivers;
- drives every SRAM input within 10% of its slew limit through a ``sg13g2_buf_4`` just outside the macro's halo: 20 pins;
- splits nets over the fanout limit of 8: 3 nets;
- repairs hold (27 buffers), tops up the spare groups (3 added), legalises only the new and changed cells, and routes every wire again from updated guides, with antenna rounds (13 nets in the first round, none after it).

Detailed routing took 14 minutes on eight threads and ended with no marker.

Results
=======

.. list-table::
   :header-rows: 1

   * - item
     - flow_d (first ECO stage)
     - flow_e (second ECO stage)
   * - setup, slow (sign-off)
     - -0.753 ns, 64 endpoints, 13.97 ns
     - -0.065 ns, 4 endpoints, 0.167 ns
   * - hold (sign-off)
     - every item passes
     - -0.043 ns at fast, 8 endpoints (``SCD`` pins of the acquisition's code registers)
   * - clock-pin slew, typical
     - 727 ps on 13 pins
     - every pin within 150 ps
   * - slew, slow
     - 11 SRAM inputs, worst 1.027 ns
     - 1 SRAM input, 0.5997 ns against 0.5952 ns
   * - fanout
     - 16 at ``wire11091/X``
     - 9 at ``eco2_fanout_025010/X``
   * - antenna
     - clean
     - clean

The stage's own extraction read -0.065 ns and -0.043 ns, the same as sign-off. The pin at 0.5997 ns read under 90% of its limit before the reroute, and the fanout split gave 9 of 16 loads to one buffer. Both are mended in the third round's script (``flow/eco_round.tcl``): SRAM inputs within 15% are buffered, and a net is split over as many buffers as keep every driver within 8.

Third round (run flow_f)
========================

``make eco3`` (``flow/eco_round.tcl``, commit b19be9f) on run flow_e's checkpoint, finished with ``FINISH_INPUT=eco3`` in ``build/flow_f``. It read -0.065 ns setup and -0.043 ns hold on its input, as sign-off did, and then sized 12 cells up, swapped the pins of 37, buffered 22 SRAM inputs, split the 9-load buffer's net, added 27 hold buffers and one spare group. No clock pin was over 0.19 ns. Detailed routing took 49 minutes on eight threads with other runs on the machine, and 9 nets took one antenna round.

.. list-table::
   :header-rows: 1

   * - item (sign-off's timing groups)
     - flow_e (second round)
     - flow_f (third round)
   * - setup, slow
     - -0.065 ns, 4 endpoints
     - -0.019 ns, 2 endpoints, 0.036 ns in all
   * - hold, fast
     - -0.043 ns, 8 endpoints
     - every item passes
   * - clock-pin slew, typical
     - every pin within 150 ps
     - every pin within 150 ps
   * - slew, slow
     - 1 SRAM input at 0.5997 ns
     - 6 SRAM inputs at 0.629 ns (the search grid's ``A_BIST_DIN[26]`` to ``[31]``)
   * - fanout
     - 9 at one buffer
     - none over 8
   * - antenna
     - clean
     - clean

The worst setup path, from ``u_loop.carrier_output[1]_reg`` to ``g_track[0].u_track.carrier_step[31]_reg``, was the one whose sizing ended at +0.146 ns against the 0.2 ns margin. The six BIST data inputs read under 85% of their limit before the reroute. Each round leaves fewer and smaller items, but the reroute moves a few nets that the round did not touch, so a round's own figures are not final until the layout after it is extracted. The flow's own report after the round also lists three antenna diodes on the SPI clock's leaf net ``clknet_4_7__leaf_u_core.spi_clk_root`` as loads (fanout 10), which sign-off's fanout check does not count.

The second round's script (``flow/eco_second.tcl``) and the third's (``flow/eco_round.tcl``) hold the same steps. The third's takes its checkpoints from the stage and mends the fanout split and the slew margin. The second stage should move onto the generic script, which reruns it.
