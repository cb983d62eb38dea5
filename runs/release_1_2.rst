==============================================
Release 1.2: short-RLM restart and clock gates
==============================================

Release 1.2 mends two faults of release 1.1's RTL, and a third of the same kind as the second (design review rows B1 to B3). The RTL and bench change is ``eco/restart_and_stop.patch``, which make applies after release 1.1's patch to a copy under ``build/release12`` (``flow/release12.mk``). Release 1.2's layout is a metal-only change of release 1.1's finished database (below). Its release run ends in SIGNOFF OPEN on listed items alone: the two ``tool:`` rows and release 1.1's setup miss, which it keeps.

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

Own checks on release 1.2's database
------------------------------------

``make -k -o build/eco/flow/final.odb release12-checks`` (the release's own checks and bad inputs on release 1.2's database and final netlist) was started once the ECO had finished. Its layout checks ended:

- spares: passed; 55 spare cells in use in 21 groups, 146 groups whole, 2.09% of the standard cells free;
- utilisation: 54.30%, passed;
- clock skew: 0.577 ns at slow and 0.451 ns at fast, in func and shift mode, passed;
- wire layers: passed, no signal wire above TopMetal1;
- pin capacitance: passed in all nine modes and corners (75,129 pins in func mode; worst other pin ``u_core.u_mbist.ring_mismatch[6]_reg/Q``, 0.5338 of 0.6 pF; ``spi_miso``'s pad 10.2505 pF, the listed miss);
- pad load: passed;
- BIST-mode IR drop: failed, ``FAIL u_core.u_grid.u_sram\[0\].u_macro/A_BIST_CLK toggles at 1.84e+08 per second, the core clock at 2.35e+08``. The check sets BIST-mode activity and lets the timer carry it through the logic, and the timer gave every tie cell's output half duty. The acquisition gate's new enable is a multiplexer whose other input is a spare group's tie-high, so in the check's model the gate stood open three cycles in four (duty 0.781 at its enable), although the enable is 1 in BIST mode. The check now holds tie outputs at their levels (``scripts/bist_ir.tcl``). Run again, it passes on release 1.2's database, 20.28 mV on VDD and 15.12 mV on VSS against 24 mV; on release 1.0's rebuilt database it reads the same, where the release run read 20.24 and 15.09 mV with the old model, and its bad input (one feed pad) still fails at 70.10 mV.

Release run
===========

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

Own checks on release 1.2's database, completed
-----------------------------------------------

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

CI rehearsal
------------

``.ci/run`` ran on a clean clone of commit 4461ce2, which holds the new ``signoff`` target, with an empty HOME and beside the own checks, from 05:47 to 06:27 UTC (40 min). Make ended with no error: sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of release 1.0, the ``design`` and ``bench`` of releases 1.1 and 1.2, the placement, the early sign-off, the floor plan check and the pad load check passed, and both bad inputs failed as they must. The script's exit status was not kept, so this record rests on the log.

