===================================================
Release run: make signoff from a clean checkout
===================================================

What was run
============

``make signoff`` in a clean clone of the repository, on a machine with the tools of the README and nothing built: the level from RTL through the seven ECO rounds, GDS, hand-off views, the sign-off command with ``--record`` and, beside it, every own check with its bad input. The run was started three times in the same clone, and each start kept the stages that had ended, by their content stamps:

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - commit
     - command
     - stages run
   * - 2026-12-26 01:01
     - 0a03d05 (6be4e86 from the first ECO round on, by ``git pull``)
     - ``make signoff SIGNOFF_ARGS="-j 8 --record"``
     - models, synthesis to the second ECO round; stopped in the third round by the end of a working session
   * - 2026-12-26 06:39
     - 6b2eca3
     - ``make signoff ROUTE_THREADS=14 SIGNOFF_ARGS="-j 12 --record"``
     - the third ECO round; stopped in the fourth to take the change of ``make signoff`` below
   * - 2026-12-26 07:50
     - 8b2f3da
     - ``make signoff ROUTE_THREADS=14 SIGNOFF_ARGS="-j 10 --record"``
     - the fourth to seventh ECO rounds, finishing, fill and GDS, hand-off views, then the sign-off command and the own checks side by side

Between the commits only documents, the own checks and the ``signoff`` target's recipe changed; no input of a flow stage did. Commit 8b2f3da runs the own checks beside the sign-off command instead of after it. ``ROUTE_THREADS`` sets the thread count of routing and the ECO rounds (8 unless given); 14 threads were used from the third round on to fit the run into one working session.

The same stages ran earlier in the working folder as run flow_k at 8 threads. Every report of every stage of this run is the same as run flow_k's, byte for byte: synthesis, placement, clock tree, global and detailed routing and the seven ECO rounds (timing, hold and set-up paths, electrical, router DRC and antenna reports of each round). The fill's stream and the final GDS are the same as flow_k's record for record, only the date fields of the stream apart. So the thread count changed nothing in the results, and the figures of flow_k's own records (``runs/eco_clock.rst``, ``runs/signoff_flow_k.rst``) describe this database too.

Hand-off
========

The sign-off target built every hand-off view from this run's database (``make handoff``): GDS, LEF, Liberty at the slow, typical and fast corners, netlists with and without physical cells, SPEF per corner and the SDC of each mode. ``make handoff-check handoff-check-bad`` on them::

  die 3024.000 x 3024.000 um, 58 labels, 32 pins, 56 bond pads
  LEF CHECK PASS
  fast corner: 15 slacks compared, largest difference 0.000015 ns, tolerance 0.005 ns
  slow corner: 15 slacks compared, largest difference 0.000015 ns, tolerance 0.005 ns
  typ corner: 15 slacks compared, largest difference 0.000014 ns, tolerance 0.005 ns
  LIBERTY CHECK PASS

and its bad input (the fast Liberty read as the slow one) failed with 17 misses, as it must. The pinout that the hand-off writes from the database is the same, line for line, as ``doc/pinout.rst``.

Density
=======

``runs/density.rst``: every Metal1 to Metal5 window within 25% to 75%, lowest 27.9% (Metal2, window at 1200, 1200 um). The sign-off command's density deck ran on the same GDS in 1,651 s and found no window outside its limits.

Sign-off
========

The sign-off command ran in full, beside the own checks, from 11:05 to 13:14 UTC (2 h 10 min; the DRC group 7,727 s, its longest deck 1 h 52 min), and ``make signoff`` ended with status 0::

    SIGNOFF OPEN pipewort (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group was not applicable, since it found no locked limits to compare with: the clean clone stood in a folder without them beside it. With a copy of them put beside the clone, as continuous integration has it, ``signoff run signoff/pipewort.toml --only lock --out build/signoff/lock`` gives ``PASS  lock  2 of 2 items passed``.

``--record`` wrote ``runs/signoff.csv`` again with the same content as run flow_k's record, figure for figure. The figures:

.. list-table::
   :header-rows: 1

   * - item
     - release run
   * - setup, slow (func and bist)
     - +0.1813 ns
   * - hold
     - least 7.1 ps (shift, fast); func 47.1 ps at slow, 54.8 ps at fast; bist as func
   * - slew, capacitance, fanout
     - pass, except the ``spi_miso`` pad's 10,250 fF in each mode and corner (``tool:`` row)
   * - clock-pin slew, port skew
     - pass (figures 114 ps and 0.202 ns)
   * - DRC
     - 0 markers counted; 825 Pad.fR markers inside the kit's pad cells not counted; density deck clean
   * - LVS, antenna, equivalence, crossings, gate-level simulation (``test=bist`` on the final netlist included)
     - pass
   * - routing
     - the 28 port nets counted on TopMetal2 (``tool:`` row); every other item passes
   * - mutants
     - 86.7% of 30 over all modules, 80% of 20 in control logic, the survivors of ``runs/mutants.rst``
   * - coverage
     - 99.0% of lines, 98.1% of branches
   * - power, full load (typical, workload run)
     - 115.14 mW: clock 63.55, sequential 44.51, combinational 6.26, macros 0.80, pads 0.03 mW
   * - static IR, full load
     - VDD 8.38 mV (0.70%) at ``clkbuf_leaf_116_clock_gate_drive_1_2_net`` (1417.7, 1636.2 um); VSS 8.65 mV (0.72%) at ``clkbuf_7_120__f_clock_gate_drive_7_2_net_regs`` (1641.4, 2003.8 um)
   * - static IR at 1.25 times full-load power
     - 10.5 mV on VDD (0.87%) and 10.8 mV on VSS (0.90%), against the specification's 2%; static drop scales with current, so these are the figures above times 1.25, not a run of their own
   * - cell area, wire, die
     - 1,644,362 um2; 6.25 m; 3,024 um square (9,144,576 um2)
   * - the command's ``clock_skew_ns`` figure
     - 1.214 ns, no limit (``runs/eco_clock.rst``, section on this figure)

``runs/ir_drop.png`` maps this run's static drop of each rail at full load (VDD left, VSS right), from blue (none) to red (8.65 mV), drawn by ``make drop-map`` from the ir group's per-pin voltages of this run.

The two open groups are the two ``tool:`` rows of ``signoff/pending``, with the same items as on run flow_k: the ``spi_miso`` pad at 10,250 fF in each mode and corner, and the 28 port nets counted on TopMetal2. While they stand, sign-off cannot end in SIGNOFF PASS on this design.

Own checks
==========

Run beside the sign-off command by the same ``make signoff`` (``build/own_checks.log``), on this run's database and netlists. Every check passed and every bad input failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-skew``
     - ``core_clk`` 0.581 ns slow, 0.451 ns fast; ``sample_clk`` 0.009 and 0.008 ns; ``spi_sck`` 0.030 and 0.039 ns; ``test_clk`` in shift 0.581 and 0.451 ns; limit 0.6 ns
   * - ``check-utilisation``, ``check-spares``
     - 54.30% (53% +/- 2); 167 groups, 2.15% of the cells, farthest logic cell 129.8 um from a group (150 um)
   * - ``check-bist-ir``
     - 20.24 mV VDD, 15.09 mV VSS, limit 24 mV
   * - ``check-pad-load``
     - the 10 pF board load within every output pad's tables at every corner
   * - ``check-idle-power``
     - 12.02% of 114.33 mW (limit 15%); idle 13.75 mW: clock 9.21, sequential 4.34, combinational 0.20, macros 0.21, pads 0.03 mW; full load 114.33 mW: clock 63.70, sequential 44.50, combinational 6.13, macros 0.80, pads 0.03 mW (typical, extracted wires)
   * - ``check-scan-shift``, ``check-reset-x``
     - four chains hold all 11,634 scan flops and shift; no unknown control output after reset on the synthesised and final netlists in every mode
   * - ``test-mbist-faults-gl``
     - the fault-free runs and all seven stuck-at cases pass on the final netlist
   * - ``check-floorplan``
     - ``9 macros checked for orientation, overlap and pin edge``: pass

The idle power check reads its own full-load window, which gives 114.33 mW where sign-off's power group gives 115.14 mW for the same workload.
