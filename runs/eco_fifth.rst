==============================================
The fifth ECO round: three tries on run flow_i
==============================================

Starting point
==============

Run flow_i (the fourth ECO round, ``runs/eco_fourth.rst``) missed setup by 0.000399 ns at sign-off, on one endpoint: ``g_track[5].u_track.carrier_step[0]_reg`` to ``carrier_phase[31]_reg``, func and bist modes at the slow corner (``runs/signoff_flow_i.rst``). Each try below read ``eco4.odb`` of run flow_i and extracted it with sign-off's capacitance scaling first; that extraction read setup -0.000 ns and hold +0.056 ns.

Try 1: keep every wire that need not change
============================================

A round that sizes cells in place with no new buffer (``repair_timing -setup`` with buffering, cloning, pin swaps and buffer removal skipped, setup margin 0.1 ns), makes room from the fillers beside a larger cell, and routes again only the nets of changed cells. Four threads, in a scratch folder; the script was not committed.

- Three endpoints were under 0.1 ns. The repair sized two cells, ``_77785_`` (``sg13g2_a21oi_1`` to ``sg13g2_a21oi_2``, on the worst path) and ``fanout17447`` (``sg13g2_buf_2`` to ``sg13g2_buf_4``), and read WNS +0.053 ns (``g_track[4].u_track.carrier_step[31]_reg``). Nine fillers beside them were taken out and 23 fill cells placed in the gaps; no filler or decap elsewhere moved.
- Nets without a wire: the six nets of the two cells and the 2,086 nets whose kept wire holds an extended point (they stopped the router with DRT-1010 in the fourth round's try), 2,092 in all.
- The detailed router's first pass ended at 978,010 markers, with about the full route's total wire length (6,274,198 um against 6,272,227 um): shorts on Metal3 (329,681), Metal4 (144,120) and Metal5 (140,820), and 218,314 Metal2 minimum-area markers. It ran track assignment for every net (635,001 wires), not for the 2,092 without a wire. The run was stopped.
- A second run of the router alone, on the same database with the global-route guides of the 88,761 nets that keep a wire removed, assigned tracks to 12,570 wires, and its first pass still reached 502,617 markers at 60% of the die. It was stopped too.
- So keeping the fillers in place does not help: the fourth round's likely cause (``runs/eco_fourth.rst``) is ruled out. The router, started on a routed database in a new session, does not keep the kept wires as they are; why was not found. This way is closed for now.

Try 2: a full round as the fourth
=================================

``flow/eco_round.tcl`` with the fourth round's settings (macro margin 0.25, grouped, setup margin 0.3 ns, clock step at 0.55 ns), seven threads.

- The repair resized 17 cells and made 61 pin swaps on 109 endpoints under 0.3 ns, and read WNS +0.178 ns. The clock step made 7 swaps; 3 macro input buffers, 3 fanout buffers, hold repair on 56 endpoints.
- Every wire was routed again (90,590 nets), with one antenna round (9 nets, then none); no router marker.
- Its extraction read setup -0.024 ns, on the same endpoint (``g_track[5]`` ``carrier_phase[31]_reg``), hold +0.080 ns. The path's arrival moved from 13.10 to 13.14 ns: ``_77789_`` (``sg13g2_o21ai_1``) took 0.68 ns for 0.59.

The repair read the worst path 0.2 ns better than the routed result, as in the fourth round (+0.214 and +0.235 ns before the reroute, -0.076 and -0.000 after). A likely cause, from how the repair reads the extraction: after a pin swap the extracted network of each of the two nets still ends on the pin that it had, so the repair times a swapped pin without its wire. The try without pin swaps reached +0.053 ns on a different worst path, where the try with them read +0.178 ns.

Try 3: a full round without pin swaps
======================================

``flow/eco_round.tcl`` with ``ECO_SIZING_MOVES=sizeup`` and no clock step (``ECO5_SETTINGS`` in ``flow/flow.mk``), eight threads, as ``make eco5`` runs it.

- The repair resized 46 cells on 81 endpoints under 0.3 ns and read WNS +0.053 ns (``g_track[4].u_track.carrier_step[31]_reg``); 9 endpoints stayed under 0.3 ns. 3 macro input buffers, 3 fanout buffers, hold repair on 27 endpoints. Every wire was routed again (90,678 nets).
- Detailed routing ended with no marker; one antenna round (7 nets, then none).
- Its extraction read setup +0.080 ns (``u_loop.carrier_output[1]_reg`` to ``g_track[4].u_track.carrier_step[31]_reg``), TNS 0, and hold +0.066 ns. The routed result came out 0.027 ns better than the repair's reading, where the two tries with pin swaps came out 0.2 to 0.3 ns worse.

This try became run flow_j: ``make eco5`` then ``make gds``, commit 8422df2, with the fill of commit 216efe3.

.. list-table:: The round's own extraction, slow corner for setup
   :header-rows: 1

   * - item
     - flow_i (fourth round)
     - try 2 (with pin swaps)
     - flow_j (try 3, no pin swaps)
   * - setup WNS before the reroute, as the repair read it
     - +0.214 to +0.235 ns
     - +0.178 ns
     - +0.053 ns
   * - setup WNS after the reroute
     - -0.000 ns
     - -0.024 ns
     - +0.080 ns
   * - hold WNS
     - +0.056 ns
     - +0.080 ns
     - +0.066 ns

Not done: a comparison of the repair's reading and the extraction pin by pin, which would show the pin swaps' error directly. The cause above rests on the two rounds' results and on how the extraction names its nodes.
