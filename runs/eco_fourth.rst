==================================
Run flow_i: the fourth ECO round
==================================

What was run
============

``make eco4`` (``flow/eco_round.tcl`` with the settings ``ECO4_SETTINGS`` in ``flow/flow.mk``, commit 0c7d951) on the third round's database of run flow_f, then ``make gds`` with the finishing stage reading ``eco4``. The round ran in ``build/flow_s`` beside a second copy without the clock step (``ECO_SKEW_SPAN`` unset), both on eight threads from the same input. The copy with the clock step became run flow_i.

Cause
=====

On run flow_f the third round had sized the worst path, ``u_loop.carrier_output[1]_reg`` to ``g_track[0].u_track.carrier_step[31]_reg``, to +0.146 ns, and after its full reroute sign-off read -0.019 ns there. Six inputs of the search grid's first SRAM (``A_BIST_DIN[26]`` to ``[31]``) read 0.629 ns against 0.5952 ns. They share one net with ``A_BIST_DIN[32]``, driven by a ``sg13g2_buf_1``. The third round gave ``A_BIST_DIN[32]`` a buffer of its own, which hung 135 um more wire on that ``sg13g2_buf_1``, and the other six inputs went from under 0.506 ns to 0.629 ns.

Fix
===

- Every input of a macro on a net that reaches within 25% of the slew limit moves to one buffer in front of their centre (``sg13g2_buf_8`` for more than four pins): 27 buffers for 61 pins.
- Sizing and pin swaps aim at 0.3 ns of setup margin: 32 cells sized up and 74 pin swaps, estimated WNS +0.235 ns before the reroute.
- The clock step (``ECO_SKEW_SPAN`` = 0.55 ns, ``runs/clock_tree.rst``) slowed 16 early subtrees by 30 master swaps along their single-load chains, for example the sample buffer's BIST branch from 4.671 to 5.270 ns at slow. A swap changes no net, so the extracted wires still time the tree. The loads of the 24 detoured tree nets were joined again, with TopMetal1 opened to the clock, but the incremental global route kept their guides, and the detours are unchanged.
- Hold repair added 15 buffers; every wire was routed again (89,667 nets), with two antenna rounds (10 nets, then 1). Detailed routing ended with no marker.

Results
=======

The round's own extraction (sign-off's capacitance scaling), slow corner for setup:

.. list-table::
   :header-rows: 1

   * - item
     - flow_f (third round)
     - fourth round without the clock step
     - flow_i (fourth round)
   * - setup WNS
     - -0.019 ns
     - -0.076 ns, TNS -0.096 ns
     - -0.000 ns, one endpoint (``g_track[5].u_track.carrier_phase[31]_reg``)
   * - hold WNS
     - +0.064 ns
     - +0.079 ns
     - +0.056 ns
   * - SRAM inputs over 0.5952 ns
     - 6
     - 1 (``u_grid.u_sram[0]`` ``A_DIN[48]``, 0.65 ns)
     - none
   * - skew (``make check-skew``), slow and fast
     - 1.639 and 1.167 ns
     - not measured
     - 1.643 and 1.027 ns

Both copies sized the same path, to +0.214 and +0.235 ns, and both lost it in the reroute, which moves the clock nets as well: 0.29 ns on the worst path without the clock step. In flow_i the track subtrees that capture the carrier paths were slowed by the clock step, and the worst path moved into ``g_track[5]``.

What failed
===========

A reroute of only the changed nets was tried twice first, keeping every other wire:

- The router stopped with ``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2270.4, 319.855) end=(2318.88, 320.46), layer Metal3 on net net13854``. That kept wire holds an extended point, a short Metal3 step at the south pad row, which the router reads as one slanted segment. 2,086 nets of the third round's database hold such points.
- With those nets routed again too, the router's first pass reached 497,825 markers at 60% (the full reroute: 20,737), and its second pass began at 970,030. The run was stopped. A likely cause, not tested: the round takes every filler and decap out and places them again before routing, so decaps land under kept Metal1 wires.

Not run: a fifth round. Sign-off of flow_i is recorded in ``runs/signoff_flow_i.rst``: setup -0.000399 ns on one endpoint, no slew miss, and one Metal4 density window under 25%.
