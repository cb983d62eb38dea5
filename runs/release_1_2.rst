==============================================
Release 1.2: short-RLM restart and clock gates
==============================================

Release 1.2 mends two faults of release 1.1's RTL, and a third of the same kind as the second (design review rows B1 to B3). The RTL and bench change is ``eco/restart_and_stop.patch``, which make applies after release 1.1's patch to a copy under ``build/release12`` (``flow/release12.mk``). Release 1.2's layout is a metal-only change of release 1.1's finished database (below). The first layout slowed release 1.1's listed setup miss; the layout of release 1.2 now keeps its new wires out of a band beside release 1.1's change, and every endpoint of that miss is faster on it than on release 1.1 (section "Release 1.1's clear kept as fast"). Its release run is in the last section.

The change
==========

- ``message_rlm.sv``: the 20 bits compared with a page's RLM data follow the start bit first. A start page is compared with ``beacon_id[59:40]``, and only a following page with the slice of the parts counted.
- ``track_code.sv``, ``track.sv``: a new output ``busy``, high while the channel saw ``enable`` high at its last edge (``enable_seen``) or its fetch state is not idle. ``regs.sv`` ORs it into the channel's gate enable, so the gate stays open until the channel has gone idle with no fetch open.
- ``acq.sv``: ``grid_pending`` is ended only by a clear, no longer by the abort's stop, so that it is high while the grid writes a word it has taken. It and the peak unit's scan flag leave the engine as outputs and keep the acquisition gate open through two new input registers in ``regs.sv``.
- ``tb/pipewort_tb.sv``, ``design.json``: the runs ``test=rlm_restart``, ``test=channel_stop`` and ``test=acq_abort``.

The gate review found the loop unit's, the message unit's and the BIST engine's gates safe: each of their units raises no request and waits for no response once its busy term has fallen. Row B4, the acquisition dump unit's count after an abort, leaves no dump word wrong.

Bench runs
==========

The runs were written from the specification, the first two before the RTL was mended. On release 1.1's RTL, with release 1.2's bench (sign-off's ``bench`` group on a scratch configuration that pairs them), all three fail and the other eight pass::

    fail run/test=rlm_restart: BENCH FAIL 1321704.0 ns: channel 1 message status after a start page that follows one part: read 0000000000420002, expected 0000000001420002
    fail run/test=channel_stop: BENCH FAIL 345478.3 ns: channel 0 stopped 2 cycles after the start of quarter 34, with its code fetch in flight: track status 00008220, expected idle
    fail run/test=acq_abort: BENCH FAIL 2942330.4 ns: grid phase 20 after an abort that stops at the edge where the grid takes the last dump word: read 00000000000002e8, expected 0000000000000174

``rlm_restart`` ends with 14 failed checks: neither restarted message is acknowledged. ``channel_stop`` ends with 15: every stop in a fetch leaves the channel frozen, a clear and a load then leave all six armed (``00004000``), and the stop one cycle into a quarter hangs the register unit::

    BENCH FAIL 946786.4 ns: code window word 8, channel 4 stopped 1 cycles after the start of quarter 66: read 0000000000000000, expected 000000000b4e9c16
    BENCH FAIL 953475.3 ns: ID, channel 4 stopped 1 cycles after the start of quarter 66: read 0000000000000000, expected 0000000050570001

``acq_abort`` ends with 6 failed checks: the grid word taken on the stop edge is never added (phases 20 to 23 read the first fill's values, not the halved sum), and a peak scan frozen by the stop reads 0x1505d0 and then 0x17bfd0 once a grid read has opened the gate again. It places each stop in a chosen core cycle from the time ``host_irq`` rises in a complete search of the same stream, and only a stop on the take edge itself shows the lost write.

On the patched copy, the two first runs passed with ``make eco2-ci`` (sign-off's ``design`` and ``bench`` of release 1.2's configuration, named ``eco2`` at commit faa54bd and ``release12`` since, ``make release12-ci``) passes::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 91 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow

and with the third, ``make release12-ci`` passes 17 of 17 items (eleven runs, 50 s with the machine loaded by layout runs, over the 40 s budget, row B5). ``channel_stop`` places each stop in a chosen core cycle after a quarter boundary from port timing alone; on the patched RTL a stop reads idle whatever its cycle, so the landing cycles were confirmed only on release 1.1's RTL, where the frozen positions match the prediction.

Coverage and mutants
====================

``signoff run signoff/pipewort_release12.toml --only coverage,mutants`` on the patched copy of commit b1dbadb (eleven runs) passes:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - lines
     - 99.038% (2,369 of 2,392)
   * - branches
     - 98.217% (1,157 of 1,178)
   * - mutants, all
     - 86.667% (26 of 30 caught, one more proved equivalent)
   * - mutants, control
     - 80% (16 of 20 caught)

Eight mutants of the draw survive, none of them in the changed logic: a constant bit of the page check's bad count, the Viterbi scan and write-low conditions, a FIFO pointer synchroniser's reset, the ``test_bist_fail`` gate, a loop channel select, the loop gate's enable stuck at 1 and the BIST short alignment. They have no better test yet.

Real-signal regression
======================

``make regress RTL="<the copy's files>" REGRESS_DIR=build/regress12`` ran the 11.1 s of signal on the patched copy (then under ``build/eco2``), built from the patch as commit faa54bd holds it, and passes with release 1.0's figures (``REGRESS PASS``, ``regress_signal_seconds 11.143``, ``regress_core_cycles 1309434155``) in 2,221 s. It ran again on the copy of the patch as commit b1dbadb holds it (``fetching`` as the request or wait state) with the same figures, in 2,157 s. The signal stops no channel and aborts no search, so it does not reach the mended gates; the bench runs do.

A new layout or a metal-only change
===================================

The patched RTL went through the release's own flow in a folder of its own, ``make groute FLOW_BUILD=build/flow12 DESIGN_JSON=build/eco2/design.json`` (the copy's folder at the time), to judge a new layout at global route against release 1.0's rebuild of the same stages (same scripts, same settings):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 (rebuild of run flow_k)
     - release 1.2's RTL, new layout
   * - synthesis, logic cells and flops
     - 60,397 and 11,634
     - 60,790 and 11,630
   * - placement, WNS and TNS (ns)
     - -0.550, -9.714
     - -1.050, -16.830
   * - clock tree, WNS and TNS (ns)
     - -0.408, -1.940
     - -0.324, -0.742
   * - global route, WNS and TNS (ns)
     - -1.759, -13.018
     - -6.594, -44.922
   * - global route, hold WNS (ns)
     - -0.946
     - -2.194

At global route the new layout misses by 6.6 ns on the acquisition code generator's ``code_bit_reg``, 4.6 ns in the BIST engine's comparators and 3.0 ns on the SPI bridge's read data, paths that the release's placement meets. A few hundred new cells move every placement decision, and release 1.0's closure took seven repair rounds tuned to its own database, so a new layout is a new closure. Synthesis of that patch encoded each channel's fetch state in two flops where release 1.1's netlist has three one-hot flops (``fetch_state[2]_reg`` was gone), and 522 register inputs changed their fan-in registers, nearly all of them in the channels. A metal-only change needs the patched RTL to synthesise to release 1.1's registers, since equivalence pairs them by name. With ``fetching`` written as the request or wait state (commit below) instead of "not idle", the same in every reachable state, synthesis keeps the three one-hot flops, and its flops differ from release 1.0's synthesis, whose names release 1.1's layout carries, only by the two new input registers and the two numbered bridge copies that ``flow/eco_synth_names.py`` names. ``make release12-synth`` runs that naming step after the resynthesis, and its netlist then holds release 1.0's flop names exactly, with ``u_core.u_regs.acq_grid_q_reg`` and ``acq_peak_q_reg`` added. The bench passes 16 of 16 items on that patch. A metal-only change on release 1.1's database is the first course (below).

Metal-only change on release 1.1's database
===========================================

``flow/eco_release12_plan.py`` maps the change onto spare cells of release 1.1's finished database, and release 1.1's ECO stage (``flow/eco_sync_loss.tcl``) applies it: spares joined, the changed nets routed again and every other wire kept (``make release12-plan release12-eco``, ``flow/release12.mk``). The plan:

- Message unit: every use of the count ``received`` other than the compared slice already lies under a clear start bit, so the change forces the three slice selects behind it (received 1, received 2, and the default for 0 and 3) to those of a count of 0 while the start bit is set. The first two take an AND with the start bit at the roots of their buffer trees; the default select, a NOR2 of the other two, gains the start bit through the nearer of an OAI21 in its place or a multiplexer after it. The planner finds the selects by their truth tables (Liberty functions of the kit's cells) and checks the three new selects by truth table over every channel, parts value and start bit; it fails when the change is left out.
- Each channel gate: a NAND2 of the fetch states' existing inverters beside the fetch-state flops, a NOR2 with ``enable_seen`` beside that flop, and a multiplexer that ORs the result into the old enable on its way to the gate (18 cells).
- Acquisition: ``grid_pending``'s stop term moves to the clear, two spare flops on a leaf of the ungated core clock register ``grid_pending`` and the peak scan's busy, and a NOR2 and a multiplexer OR them into the gate's enable.

The planner was first run on a stand-in database, the rebuild's fourth repair round of release 1.0 (``eco4.odb``), whose netlist carries the same names. A first plan forced the count itself to 0 by a multiplexer on each count bit. The ECO stage (3 threads, 1 h 45 min) joined 24 spares and 3 spare inputs for antennas and routed 94 nets with no router marker and no antenna net left. Its extracted timing at the slow corner (``flow/eco_timing.tcl``) read -0.384 ns at the slice selects, where the same paths had 0.292 ns before the change: the message unit's slowest path runs from ``event_channel`` through the channel multiplexer and the selects to the compare, and a cell 60 to 120 um away adds about 0.7 ns to it. The channel and acquisition gates read 1.5 to 3.9 ns. The select roots (1.5 and 2.0 ns of slack at the buffer trees) and a default select rebuilt one buffer stage earlier (the buffer of the tree's second level that stands nearer the new gate than its own driver takes its input from the new gate) lost 0.07 ns with placement-estimated wires on the stand-in, against 0.6 ns for the multiplexers on the count. On release 1.1's database the nearest group's OAI21 serves release 1.1's clear; with estimated wires the default select read 0.774 ns (OAI21 202 um away) or 1.031 ns (the nearest group's multiplexer after the NOR2) at the path's slowest pin, against 1.230 ns before, so the planner takes the nearer of the two.

The first ECO run on release 1.1's database (12 threads, 55 min) routed cleanly, but its antenna step gave a spare inverter that release 1.1 uses (``spare_102_0_inv_1``, the inverted ``symbol_channel[0]``) to a new net as gate area: sign-off's ``equiv`` found 205 registers whose next state differs and ``slack`` read -2.03 ns through that inverter, while ``frozen`` passed 7 of 7. The antenna step now takes only a spare whose output drives nothing and whose inputs stay on its group's ties (commit ca1196e); on release 1.0's database, where no spare was in use, it chooses as before.

The second ECO run (commit ca1196e's stage, 14 threads, 37 min; ``make -o build/eco/flow/final.odb release12-eco``, since release 1.1's database was built by the stage before that commit, which on release 1.0's database takes the same spares) joined 25 spare cells of the plan and 5 spare inputs for antennas, routed 97 nets again and kept every other wire; the router moved 19 kept nets, and no router marker or antenna net is left (``build/release12/flow/reports/eco_change.txt``). The rebuilt default select took the nearest group's multiplexer, and one buffer of its tree now takes its input from it.

Sign-off on that database, ``signoff run signoff/pipewort_release12.toml --only equiv,frozen,slack,electrical --out build/signoff/r12_a`` (4 min 20 s)::

  PASS  equiv        6 of 6 items passed, 79 s
  PASS  frozen       7 of 7 items passed, 141 s
  OPEN  electrical   19 of 28 items passed, 252 s
          (nine capacitance items, each with 1 pin over: u_pad_spi_miso/pad, 1.024e+04 or 1.025e+04 fF) [open: tool: ...]
  FAIL  slack        55 of 57 items passed, 253 s
          fail setup/func/slow_1p08V_125C: -0.46505 ns (at least 0), u_core.u_loop.sync_lost_reg/Q to u_core.u_message.u_deinterleave.column[27]_reg/D; 89 of 25027 endpoints miss, by 19.1 ns in all
          fail setup/bist/slow_1p08V_125C: -0.46505 ns (at least 0), ... 89 of 25032 endpoints miss, by 19.1 ns in all
  figures: period_ns=8.51 setup_slack_ns=-0.46505 hold_slack_ns=0.007231

(the slack items failed before release 1.2's setup rows were listed). ``signoff run signoff/pipewort_release12.toml --only routing,antenna --out build/signoff/r12_b`` (31 min): antenna passes 1 of 1, and routing 5 of 6, open on ``top_layer`` alone (the same 28 port nets on the kit's bond pads, its ``tool:`` row). ``--only gatesim --out build/signoff/r12_c`` passes 22 of 22 items in 2,574 s: the bench's runs, the three new ones among them, on release 1.2's final netlist. Equivalence with ``make release12-synth`` passes: the ECO's netlist is release 1.2's RTL, register by register, the two new input registers on spare flops included. No cell was added, removed or moved, and the base layers, pins, outline and ports are release 1.1's. Every path through release 1.2's spare cells and moved pins meets setup at the slow corner, the least by 0.178 ns at the default select's tree (``flow/eco_timing.tcl``, after the change, extracted; the channel gates 0.865 ns and more, the acquisition gate 1.295 ns). The setup miss is release 1.1's: timed with the same extraction, the 89 failing endpoints start at ``u_core.u_loop.sync_lost_reg`` (63), ``u_core.u_loop.symbol_channel[1]_reg`` (19) and ``u_core.u_regs.reset_bits[5]_reg`` (7), every one on release 1.1's clear, and on the worst path the net of release 1.1's OAI21 ``spare_103_5_o21ai_1`` carries 152.05 fF against 150.50 fF on release 1.1 (0.017 ns), from the new wires beside it. Release 1.1 reads -0.446 ns on 84 endpoints. Both items are listed for release 1.2 as they are for release 1.1. Hold passes in every mode at every corner (least 7.2 ps).

Own checks on the first layout
------------------------------

``make -k -o build/eco/flow/final.odb release12-checks`` (the release's own checks and bad inputs on release 1.2's database and final netlist) was started once the ECO had finished. Its layout checks ended:

- spares: passed; 55 spare cells in use in 21 groups, 146 groups whole, 2.09% of the standard cells free;
- utilisation: 54.30%, passed;
- clock skew: 0.577 ns at slow and 0.451 ns at fast, in func and shift mode, passed;
- wire layers: passed, no signal wire above TopMetal1;
- pin capacitance: passed in all nine modes and corners (75,129 pins in func mode; worst other pin ``u_core.u_mbist.ring_mismatch[6]_reg/Q``, 0.5338 of 0.6 pF; ``spi_miso``'s pad 10.2505 pF, the listed miss);
- pad load: passed;
- BIST-mode IR drop: failed, ``FAIL u_core.u_grid.u_sram\[0\].u_macro/A_BIST_CLK toggles at 1.84e+08 per second, the core clock at 2.35e+08``. The check sets BIST-mode activity and lets the timer carry it through the logic, and the timer gave every tie cell's output half duty. The acquisition gate's new enable is a multiplexer whose other input is a spare group's tie-high, so in the check's model the gate stood open three cycles in four (duty 0.781 at its enable), although the enable is 1 in BIST mode. The check now holds tie outputs at their levels (``scripts/bist_ir.tcl``). Run again, it passes on release 1.2's database, 20.28 mV on VDD and 15.12 mV on VSS against 24 mV; on release 1.0's rebuilt database it reads the same, where the release run read 20.24 and 15.09 mV with the old model, and its bad input (one feed pad) still fails at 70.10 mV.

Release run on the first layout
===============================

``make -o build/eco/flow/final.odb release12-signoff`` was started at 03:14 UTC on 2026-12-28 on commit 484ed32, with ``release12-signoff`` passing ``SIGNOFF_ARGS`` (``--record`` by default) as commit 4461ce2 has it. Every stage up to release 1.2's GDS was up to date by its content stamps, so make ran ``signoff run signoff/pipewort_release12.toml --record`` on the database and GDS above, with the default job count. It ended at 05:37 (2 h 23 min; DRC alone 8,502 s)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    7 of 7 items passed, 59 s
  PASS  bench        17 of 17 items passed, 176 s
  PASS  frozen       7 of 7 items passed, 478 s
  PASS  equiv        6 of 6 items passed, 482 s
  PASS  coverage     3 of 3 items passed, 497 s
  PASS  crossings    13 of 13 items passed, 598 s
  PASS  antenna      1 of 1 items passed, 601 s
  PASS  placement    3 of 3 items passed, 707 s
  PASS  parasitics   3 of 3 items passed, 875 s
  OPEN  electrical   19 of 28 items passed, 975 s
  OPEN  slack        55 of 57 items passed, 1129 s
  PASS  corners      15 of 15 items passed, 1132 s
  PASS  grid         11 of 11 items passed, 2057 s
  PASS  constrained  26 of 26 items passed, 2214 s
  PASS  clocks       27 of 27 items passed, 2214 s
  PASS  exceptions   3 of 3 items passed, 2215 s
  PASS  sdc          35 of 35 items passed, 2215 s
  OPEN  routing      5 of 6 items passed, 3842 s
  PASS  macros       15 of 15 items passed, 3928 s
  PASS  power        5 of 5 items passed, 3945 s
  PASS  gatesim      22 of 22 items passed, 4050 s
  PASS  mutants      2 of 2 items passed, 4372 s
  PASS  lvs          27 of 27 items passed, 4442 s
  PASS  rtl          6 of 6 items passed, 4498 s
  PASS  ir           2 of 2 items passed, 4509 s
  PASS  drc          3 of 3 items passed, 8502 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN pipewort_release12 (not signed off): 27 passed; open: routing, slack, electrical; not applicable: rebuilt, levels, faults, record

The open groups fail only on listed items:

- electrical: the nine ``capacitance`` items, each with one pin over, ``u_pad_spi_miso/pad`` at 10.24 or 10.25 pF (the ``tool:`` row);
- routing: ``top_layer`` alone, the 28 port nets on the kit's bond pads (the ``tool:`` row);
- slack: ``setup/func/slow_1p08V_125C`` and ``setup/bist/slow_1p08V_125C``, -0.46505 ns from ``u_core.u_loop.sync_lost_reg/Q`` to ``u_core.u_message.u_deinterleave.column[27]_reg/D``, 89 endpoints, 19.1 ns in all. This is release 1.1's miss as described above. Every hold item passes (least 7.231 ps).

Among the groups that pass:

- DRC: 863 rules and density; 825 Pad.fR markers inside the kit's pad cells are not counted by sign-off;
- LVS: 27 of 27;
- equivalence and the RTL comparison: 6 of 6 each;
- gate-level simulation: 22 of 22;
- coverage: 99.038% of lines, 98.217% of branches;
- mutants: 86.667% and 80%, the same eight survivors as above;
- power: 115.16 mW on the workload at the typical corner;
- IR at full load: 0.72092% (8.65 mV) on VSS and 0.69875% (8.38 mV) on VDD.

``runs/signoff.csv`` now holds the run's 18 figures as ``pipewort_release12`` rows. Sign-off's ``record`` item is not applicable on this first run, since no earlier rows existed to compare against; a later run compares with these.

For the run's first 30 minutes, a sign-off of release 1.1's configuration ran beside it by mistake. A dry run (``make -n signoff-eco``) of the new target executed that recipe, since make runs a recipe line that holds ``$(MAKE)`` even under ``-n``, and the line also held ``signoff run``. Its process group was stopped at 03:45, and it wrote no figures. During DRC the machine's memory ran out once, and the kernel stopped the simulation checks' Verilator build (started beside the run with an OOM score of 1000); the sign-off lost no process. The simulation checks ran again after.

Own checks on the first layout, completed
-----------------------------------------

The own checks and their bad inputs ran again in full on release 1.2's database and final netlist, beside and after the release run. They were run as top-level targets, ``make -o build/eco/flow/final.odb -o build/release12/flow/final.odb -o build/release12/flow/final.gds -k layout-checks layout-checks-bad`` and ``make -o build/eco/flow/final.odb -k sim-checks test-mbist-faults-gl`` with ``release12-checks``'s variables. ``release12-checks`` and ``release12-handoff`` call make again, and a sub-make does not inherit ``-o``. On this machine, whose release 1.1 database was built by the ECO stage before commit ca1196e, they would have rebuilt that database first. A first start of ``release12-handoff`` began that rebuild and was stopped within a minute, before it wrote anything. In a clean checkout, as ``make signoff`` runs them, nothing is stale.

Every check passes, and every bad input fails as it must:

- spares: 55 spare cells in use in 21 groups, 146 groups whole; the bad input fails with 34,227 logic cells beyond 150 um;
- utilisation: 54.30%;
- clock skew: 0.577 ns at slow and 0.451 ns at fast in func and shift mode, ``sample_clk`` 0.009 ns and ``spi_sck`` 0.030 ns; both bad inputs fail;
- BIST-mode IR: 20.28 mV on VDD and 15.12 mV on VSS; the bad input (one feed pad) fails at 70.11 mV;
- pad load;
- signal wire layers: 91,058 routed signal nets, none above TopMetal1;
- pin capacitance: every mode and corner. Its bad inputs fail on ``u_core.u_spi.req_reg/Q`` (1.0049 pF) and on ``host_ack``'s pad (16 pF).
- scan shift: the four chains of 2,911, 2,906, 2,912 and 2,905 flops (the stitching report's lengths) shift to the bit; the swapped chains fail;
- four-state reset: in functional, BIST and scan mode, on the synthesised (``make release12-synth``) and the final netlist; the untied ``host_irq`` register fails;
- idle power: 13.59 mW against 114.33 mW on the workload at the typical corner, 11.89% against 15%; the full-load window fails;
- BIST fault bench on the final netlist: fault-free, 7 of 7 stuck-at cases detected, fault-free after.

``make release12-handoff``'s parts, run the same way (``make -o ... handoff handoff-check HANDOFF_SOURCE=build/release12/flow HANDOFF_DIR=build/release12/handoff``), built every view. The hand-off check passes:

- LEF CHECK PASS: a 3,024 um die, 58 labels, 32 pins and 56 bond pads;
- LIBERTY CHECK PASS at each corner, 15 port slacks each, largest difference 0.000014 ns (slow), 0.000007 ns (typical) and 0.000015 ns (fast) against a 0.005 ns tolerance.

The pinout written from release 1.2's database equals ``doc/pinout.rst``. ``runs/route.png`` is this database (``make picture PICTURE_DATABASE=build/release12/flow/final.odb``).

``make release12-timing`` did not run again; its figures above come from the same database.

CI rehearsal of the first layout's commit
-----------------------------------------

``.ci/run`` ran on a clean clone of commit 4461ce2, which holds the new ``signoff`` target, with an empty HOME and beside the own checks, from 05:47 to 06:27 UTC (40 min). Make ended with no error: sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of release 1.0, the ``design`` and ``bench`` of releases 1.1 and 1.2, the placement, the early sign-off, the floor plan check and the pad load check passed, and both bad inputs failed as they must. The script's exit status was not kept, so this record rests on the log.


Release 1.1's clear kept as fast
================================

The first layout (the ECO stage at commit 8557676, ``make release12-eco`` there) slowed release 1.1's listed miss: sign-off read -0.46505 ns on 89 endpoints, against -0.445656 ns on 84 in release 1.1's release run (commit 6bf887c). Release 1.2's new wires ran beside the nets of release 1.1's change. The wire capacitance of those nets, extracted as the project's timing extracts it (``flow/eco_timing.tcl``, slow corner, scaled by 1.12), rose on 23 of them by more than 0.05 fF, the most on ``eco_channel_clear[1]``, the net of release 1.1's OAI21 ``spare_103_5_o21ai_1`` on the worst path (+1.559 fF), and by 37.9 fF in all.

The mend changes routing only. The plan, the spare cells that it takes and release 1.2's netlist are as before; the ECO stage (``flow/eco_sync_loss.tcl``) routes release 1.2's nets around guard zones:

- ``make release12-guard`` times release 1.1's database, extracted, at the slow corner and writes the guarded nets: every net that release 1.1's plan connects (its spare cells' inputs and outputs and the existing nets that it loads, the spare groups' ties aside) and every net on a path through that change with less than 0.5 ns of setup slack, three paths an endpoint. There are 656.
- ``flow/eco_guard.tcl`` and ``flow/eco_guard.py`` draw, on each layer of a guarded wire, the band beside it out to ``RELEASE12_GUARD_BAND`` (1.26 um), less every shape that stays (grown by the layer's spacing) and the pins of the changed nets (grown by 0.6 um). The zones are routing obstructions while the stage routes and are removed before it writes the database.
- ``flow/eco_guard_loads.py`` compares each guarded net's extracted capacitance on release 1.1's database and on release 1.2's and fails on a rise of more than 0.05 fF; ``make release12-timing`` runs it after the paths through the change. On the first layout it fails as it must (23 nets risen).

The extraction rules give a parallel neighbour on the same layer load out to 2.52 um of spacing (the largest distance in their tables for Metal2 to Metal5), and lump it with the ground capacitance beyond the nearest track. Three layouts were routed from release 1.1's database with the same plan and guarded nets, the band alone differing, and signed off with ``signoff run signoff/pipewort_release12.toml --only equiv,frozen,slack`` (equiv and frozen pass 6 of 6 and 7 of 7 on each). The slack columns compare sign-off's ``sta.tsv`` of each with release 1.1's release run, endpoint by endpoint, at the slow corner in func mode (BIST mode gives the same counts):

.. list-table::
   :header-rows: 1

   * - layout
     - setup, func and BIST at slow (ns)
     - endpoints missing, total (ns)
     - release 1.1's 84 failing endpoints
     - guarded nets risen over 0.05 fF (largest)
     - router
   * - release 1.1 (release run, commit 6bf887c)
     - -0.445656
     - 84, -17.53
     - 
     - 
     - 
   * - first layout of release 1.2 (commit 8557676), no band
     - -0.46505
     - 89, -19.1
     - 77 slower, by up to 22.11 ps; 5 more endpoints fail
     - 23 (``eco_channel_clear[1]`` +1.559 fF), sum +37.9 fF
     - 25 spares and 5 antenna inputs, 97 nets, 19 kept nets moved
   * - band of one pitch (the next track)
     - -0.4353
     - 83, -16.98
     - 24 slower, by up to 4.25 ps
     - 17 (``eco_sync_channel_n[0]`` +3.013 fF), sum +5.516 fF
     - 18,222 zones; 25 spares and 3 antenna inputs, 96 nets, 17 kept nets moved, no guarded net moved
   * - band of 2.52 um (the extraction's reach)
     - -0.4367
     - 84, -17.01
     - 17 slower, by up to 3.11 ps
     - 9 (``eco_sync_even_n`` +7.960 fF), sum -23.895 fF
     - 41,642 zones; 25 spares and 6 antenna inputs, 100 nets, 70 kept nets moved, 7 guarded nets moved
   * - band of 1.26 um, release 1.2's layout
     - -0.43073
     - 83, -16.55
     - none slower; each 2.75 to 15.67 ps faster
     - 11 (``eco_sync_channel_n[0]`` +0.792 fF), sum -0.829 fF
     - 30,416 zones; 25 spares and 3 antenna inputs, 96 nets, 38 kept nets moved, no guarded net moved

With a band of one pitch, 114 um of ``u_core.u_message.u_page.sar[21]``'s new Metal5 wire ran two tracks from ``eco_sync_channel_n[0]`` and added 2.7 fF, all of it to ground in the extracted file, and the new wires of ``sar[21]`` two and three tracks from ``symbol_channel[1]`` slowed the 17 to 19 endpoints that start there by about 4 ps. With the band at the extraction's whole reach, the router moved seven guarded nets to clear its markers (``eco_sync_channel_n[0]``, ``eco_sync_even``, ``eco_sync_even_n``, ``eco_sync_lost_gate``, ``eco_sync_odd``, ``eco_sync_pair_n[0]``, ``net15495``), and ``eco_sync_even_n`` gained 7.96 fF. The band of 1.26 um (three Metal5 tracks) moves no guarded net, and every one of release 1.1's 84 failing endpoints is faster on it than on release 1.1. It is release 1.2's layout (``RELEASE12_GUARD_BAND``, commit c6c1703). The stage ran as ``make release12-eco`` with the band and 7 threads, from 14:59 to 16:04 UTC on 2026-12-28: 0 router markers after the route, antenna nets cleared in two rounds by the inputs of ``spare_71_0_inv_1``, ``spare_71_1_buf_1`` and ``spare_72_0_inv_1`` (``build/release12/flow/reports/eco_change.txt``).

Sign-off's slack items, before and after
----------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (release run, commit 6bf887c)
     - release 1.2, first layout (release run, commit 8557676)
     - release 1.2, guarded layout (``--only equiv,frozen,slack``)
   * - ``setup/func/slow_1p08V_125C``
     - -0.445656 ns, 84 of 25,025 endpoints, 17.53 ns in all
     - -0.46505 ns, 89 of 25,027, 19.1 ns
     - -0.43073 ns, 83 of 25,027, 16.55 ns
   * - ``setup/bist/slow_1p08V_125C``
     - -0.445656 ns, 84 endpoints, 17.53 ns in all
     - -0.46505 ns, 89 of 25,032, 19.1 ns
     - -0.43073 ns, 83 of 25,032, 16.55 ns
   * - the other 55 slack items
     - pass
     - pass
     - pass
   * - least hold slack
     - 7.137 ps
     - 7.231 ps
     - 7.673 ps

Every endpoint runs from ``u_core.u_loop.sync_lost_reg/Q`` to ``u_core.u_message.u_deinterleave.column[27]_reg/D`` at the worst on each. On the guarded layout the 83 failing endpoints start at ``u_core.u_loop.sync_lost_reg`` (59), ``symbol_channel[1]_reg`` (17) and ``u_core.u_regs.reset_bits[5]_reg`` (7), all on release 1.1's clear, and each fails on release 1.1 too. Timed with sign-off's extracted file of each database, the net of ``spare_103_5_o21ai_1/Y`` on the worst path carries 150.5 fF on release 1.1, 152.05 fF on the first layout and 149.5 fF on the guarded one. Every path through release 1.2's spare cells and moved pins meets setup at the slow corner, the least by 0.307 ns at the default select (``make release12-timing``, ``build/release12/flow/reports/eco_gates_slow.txt``).

Loads of release 1.1's nets
---------------------------

``make release12-timing``'s load check on the guarded layout fails, and stays as a listed miss: 11 of the 656 guarded nets gain more than 0.05 fF, the most ``eco_sync_channel_n[0]`` (+0.792 fF); 6 lose more than that, and the sum of the changes is -0.829 fF. Every net of the 656 whose extracted capacitance changed by 0.01 fF or more, in fF at the slow corner (release 1.1's database, then release 1.2's; a net of release 1.1's plan is marked (plan), the others lie on paths through it):

.. list-table::
   :header-rows: 1

   * - net
     - release 1.1
     - release 1.2
     - change
   * - ``eco_sync_channel_n[0]`` (plan)
     - 26.743
     - 27.535
     - +0.792
   * - ``eco_channel_clear_n[5]`` (plan)
     - 80.477
     - 80.814
     - +0.336
   * - ``net10189``
     - 76.275
     - 76.427
     - +0.152
   * - ``net15497`` (plan)
     - 163.726
     - 163.858
     - +0.132
   * - ``eco_channel_clear_n[0]`` (plan)
     - 77.644
     - 77.717
     - +0.073
   * - ``net20412``
     - 40.304
     - 40.369
     - +0.065
   * - ``net15492`` (plan)
     - 99.105
     - 99.168
     - +0.063
   * - ``eco_sync_lost_gate`` (plan)
     - 135.757
     - 135.813
     - +0.056
   * - ``eco_sync_odd`` (plan)
     - 113.105
     - 113.159
     - +0.054
   * - ``u_core.loop_sync_lost`` (plan)
     - 91.716
     - 91.768
     - +0.053
   * - ``eco_message_gate_enable`` (plan)
     - 20.841
     - 20.892
     - +0.050
   * - ``eco_sync_pair[0]`` (plan)
     - 46.255
     - 46.297
     - +0.042
   * - ``net15489`` (plan)
     - 96.137
     - 96.177
     - +0.040
   * - ``eco_channel_clear_n[4]`` (plan)
     - 61.204
     - 61.242
     - +0.038
   * - ``net14423``
     - 61.061
     - 61.095
     - +0.034
   * - ``eco_sync_even`` (plan)
     - 76.859
     - 76.891
     - +0.032
   * - ``net15494``
     - 62.184
     - 62.214
     - +0.031
   * - ``net12700``
     - 25.376
     - 25.404
     - +0.028
   * - ``_47896_``
     - 1.755
     - 1.781
     - +0.026
   * - ``_39458_``
     - 30.215
     - 30.239
     - +0.025
   * - ``_25705_`` (plan)
     - 59.578
     - 59.599
     - +0.021
   * - ``u_core.u_loop.symbol_channel[0]`` (plan)
     - 62.264
     - 62.285
     - +0.021
   * - ``u_core.u_loop.symbol_channel[1]`` (plan)
     - 103.550
     - 103.571
     - +0.021
   * - ``eco_channel_clear[2]`` (plan)
     - 129.606
     - 129.627
     - +0.020
   * - ``_19982_`` (plan)
     - 153.010
     - 153.029
     - +0.019
   * - ``_39105_`` (plan)
     - 78.739
     - 78.755
     - +0.016
   * - ``_28426_`` (plan)
     - 169.271
     - 169.286
     - +0.015
   * - ``net14322``
     - 73.484
     - 73.499
     - +0.015
   * - ``_32818_`` (plan)
     - 134.351
     - 134.364
     - +0.013
   * - ``net14319``
     - 63.688
     - 63.672
     - -0.017
   * - ``_47874_``
     - 0.759
     - 0.737
     - -0.022
   * - ``eco_sync_pair_n[1]`` (plan)
     - 86.487
     - 86.428
     - -0.059
   * - ``_30974_`` (plan)
     - 149.848
     - 149.658
     - -0.190
   * - ``_20554_``
     - 7.220
     - 6.996
     - -0.224
   * - ``_17129_`` (plan)
     - 41.570
     - 41.141
     - -0.429
   * - ``eco_channel_clear[1]`` (plan)
     - 127.372
     - 126.388
     - -0.984
   * - ``net23413`` (plan)
     - 32.731
     - 31.517
     - -1.214

The other 619 guarded nets change by less than 0.01 fF. ``symbol_channel[1]`` itself, which gained 0.648 fF on the layout with a band of one pitch, gains +0.021 fF.

Own checks and hand-off views on release 1.2's layout
-----------------------------------------------------

The layout checks and their bad inputs ran on the 1.26 um layout as top-level targets with ``release12-checks``'s variables (``make -o ... -k layout-checks layout-checks-bad``, 17:20 to 18:09 UTC), and pass; every bad input fails as it must:

- spares: 1,951 spare cells (2.10% of 93,035 standard cells), 53 in use in 21 groups, 146 groups whole, the farthest logic cell 131.7 um from a group; the bad input fails with 34,227 logic cells beyond 150 um;
- utilisation: 54.30%; its bad input fails;
- clock skew: 0.568 ns at slow and 0.447 ns at fast in func and shift mode, ``sample_clk`` 0.009 ns and ``spi_sck`` 0.030 ns at slow; both bad inputs fail;
- BIST-mode IR: 20.28 mV on VDD and 15.12 mV on VSS against 24 mV; the bad input (one feed pad) fails at 70.11 mV;
- pad load, and its bad input fails;
- signal wire layers: 91,059 routed signal nets, none above TopMetal1;
- pin capacitance: every mode and corner (75,127 pins in func mode; worst other pin ``u_core.u_mbist.ring_mismatch[6]_reg/Q``, 0.5338 of 0.6 pF; ``spi_miso``'s pad 10.2505 pF, the listed miss). Its bad inputs fail on ``u_core.u_spi.req_reg/Q`` (1.0049 pF) and on ``host_ack``'s pad (16 pF).

The hand-off views were built from the same database (``make -o ... handoff handoff-check HANDOFF_SOURCE=build/release12/flow HANDOFF_DIR=build/release12/handoff``), and the hand-off check passes: LEF CHECK PASS (a 3,024 um die, 58 labels, 32 pins and 56 bond pads) and LIBERTY CHECK PASS at each corner, 15 port slacks each, largest difference 0.000021 ns (slow), 0.000007 ns (typical) and 0.000015 ns (fast) against 0.005 ns. The pinout written from the database equals ``doc/pinout.rst``. ``runs/route.png`` is this database.

The gate-level own checks (``make -k sim-checks test-mbist-faults-gl``) started at 18:09 beside the hand-off views and the release run, and the kernel stopped them for want of memory at 18:12, during their first builds. They were started again one by one beside the second release run, the same way:

- four-state reset (``check-reset-x check-reset-x-bad``, 19:22 to 19:24): no unknown control output after reset in functional, BIST and scan mode on the synthesised and the final netlist (``XCHECK PASS`` six times); the untied ``host_irq`` register fails (``XCHECK FAIL 1 unknown or wrong outputs``);
- scan shift (``check-scan-shift check-scan-shift-bad``, to 19:29): the four chains of 2,911, 2,906, 2,912 and 2,905 flops shift to the bit (``SCAN PASS``); the swapped chains fail;
- idle power and the BIST fault bench on the final netlist (``check-idle-power check-idle-power-bad test-mbist-faults-gl``), started at 19:34: still building the netlist simulation at 20:12, so **not run to the end**.

The netlist differs from the first layout's by the antenna spare inputs alone (three, against five), and sign-off's ``equiv`` pairs it with ``make release12-synth``; idle power and the BIST fault bench passed on the first layout's netlist (above).

Release run on release 1.2's layout
-----------------------------------

``make -o ... release12-signoff`` (``signoff run signoff/pipewort_release12.toml --record`` after the GDS of the 1.26 um layout, streamed and filled again) started at 17:25 UTC on commit c6c1703. At about 18:12, with 23 groups done (21 passed; electrical and slack open on their listed items alone; gatesim 22 of 22), the machine ran out of memory with the own checks and hand-off views running beside it, and the kernel stopped the gate-level checks and then the sign-off command itself; nothing was recorded. It was started again alone at 18:15 on the same commit.

It ended at 20:13 UTC (1 h 58 min; DRC alone 7,078 s)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  structure    7 of 7 items passed, 64 s
  PASS  bench        17 of 17 items passed, 170 s
  PASS  placement    3 of 3 items passed, 278 s
  PASS  equiv        6 of 6 items passed, 296 s
  PASS  antenna      1 of 1 items passed, 354 s
  PASS  frozen       7 of 7 items passed, 384 s
  PASS  parasitics   3 of 3 items passed, 436 s
  OPEN  electrical   19 of 28 items passed, 439 s
  OPEN  slack        55 of 57 items passed, 452 s
  PASS  corners      15 of 15 items passed, 453 s
  PASS  crossings    13 of 13 items passed, 538 s
  PASS  coverage     3 of 3 items passed, 553 s
  PASS  clocks       27 of 27 items passed, 1078 s
  PASS  sdc          35 of 35 items passed, 1078 s
  PASS  constrained  26 of 26 items passed, 1079 s
  PASS  exceptions   3 of 3 items passed, 1082 s
  PASS  macros       15 of 15 items passed, 1604 s
  PASS  power        5 of 5 items passed, 2090 s
  PASS  grid         11 of 11 items passed, 2176 s
  PASS  gatesim      22 of 22 items passed, 2508 s
  PASS  ir           2 of 2 items passed, 2599 s
  OPEN  routing      5 of 6 items passed, 2671 s
  PASS  mutants      2 of 2 items passed, 2836 s
  PASS  lvs          27 of 27 items passed, 2880 s
  PASS  rtl          6 of 6 items passed, 3032 s
  PASS  drc          3 of 3 items passed, 7078 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN pipewort_release12 (not signed off): 27 passed; open: routing, slack, electrical; not applicable: rebuilt, levels, faults, record

The open groups fail only on listed items, as on the first layout: electrical on the nine ``capacitance`` items (``u_pad_spi_miso/pad``, the ``tool:`` row), routing on ``top_layer`` (the 28 port nets on the kit's bond pads, the ``tool:`` row), and slack on ``setup/func/slow_1p08V_125C`` and ``setup/bist/slow_1p08V_125C``, -0.43073 ns from ``u_core.u_loop.sync_lost_reg/Q`` to ``u_core.u_message.u_deinterleave.column[27]_reg/D``, 83 endpoints, 16.55 ns in all, release 1.1's miss as above. Every hold item passes. The figures: ``figures: bench_acq_pass_cycles=16368 bench_workload_from_ns=9.2096e+06 bench_workload_to_ns=9.9051e+06 bench_idle_from_ns=9.9994e+06 bench_idle_to_ns=1.0033e+07 synth_cells=60846 die_area_um2=9.1446e+06 core_area_um2=5.2819e+06 cell_area_um2=1.6444e+06 wire_length_um=6.2716e+06 power_mw=115.16 period_ns=8.51 setup_slack_ns=-0.43073 hold_slack_ns=0.007673 timed_endpoints=80491 exceptions=41 excepted_endpoints=508 max_delays_ns=8.5``; ``runs/signoff.csv`` holds them as ``pipewort_release12`` rows.
