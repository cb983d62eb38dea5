======================
Sign-off of run flow_j
======================

What was run
============

``signoff run signoff/pipewort.toml -j 8 --record`` (signoff 1.6d), in full, on the configuration of commit 216efe3, with ``build/flow`` holding run flow_j: run flow_i's database through the fifth ECO round (``make eco5``, ``runs/eco_fifth.rst``), finished and filled by the scripts of that commit (Metal4 fill of low tiles, ``runs/fill_density.rst``). The figures are in ``runs/signoff.csv``. The whole of ``make signoff`` from a clean checkout was not run, since the flow and its five ECO rounds take about eight hours.

The own checks ran on the same database: ``make layout-checks layout-checks-bad``, ``make sim-checks``, ``make test-mbist-faults-gl`` and ``make handoff handoff-check handoff-check-bad``.

Verdict
=======

::

    SIGNOFF FAIL pipewort (not signed off): 25 passed; failed: drc, slack; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

``drc`` and ``slack`` fail only on their pending rows, which the run found stale::

    FAIL  slack        57 of 58 items passed, 469 s
            fail pending/*: nothing fails under the pending row pipewort:slack: remove the row
    FAIL  drc          3 of 4 items passed, 5289 s
            fail pending/*: nothing fails under the pending row pipewort:drc: remove the row
            note: not counted: 825 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every setup, hold, slew and capacitance item of the design passes, and every DRC deck reports no marker outside the kit's pad cells, the density deck included. Both rows are removed from ``signoff/pending``. On the updated list, ``signoff run signoff/pipewort.toml --only slack`` (own ``--out``) gives::

    PASS  slack        57 of 57 items passed, 212 s
    figures: period_ns=8.51 setup_slack_ns=0.079562 hold_slack_ns=0.005031

``--only drc`` on the updated list (own ``--out``) gives::

    PASS  drc          3 of 3 items passed, 4840 s
            note: not counted: 825 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Open items
==========

Both are ``tool:`` rows, tried again in this run with the same result::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail top_layer: 28 nets above TopMetal1: core_clk on TopMetal2 at 1715.000 2919.000 um, ...

``make check-pad-load`` stands in for the first (the board load of every output within its pad's delay tables at every corner); the second counts the kit's bond pads as routing (``runs/routing.rst``). With these two open, sign-off cannot give SIGNOFF PASS on this design.

Results
=======

.. list-table::
   :header-rows: 1

   * - item
     - run flow_i (``runs/signoff_flow_i.rst``)
     - run flow_j
   * - setup, slow (func and bist)
     - -0.000399 ns, 1 endpoint
     - +0.0796 ns
   * - hold
     - passes; least 1.8 ps (shift, fast)
     - passes; least 5.0 ps (shift, fast), 66.0 ps in func at fast
   * - slew, clock-pin slew, port skew
     - pass
     - pass
   * - antenna, LVS, gate-level simulation, equivalence, crossings
     - pass
     - pass
   * - DRC
     - M4Fil.h in one window
     - clean (825 Pad.fR markers inside the kit's pad cells not counted)
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30 (86.7%), 16 of 20 (80%), one equivalent mutant
   * - power, full load (typical)
     - 115.81 mW
     - 115.81 mW
   * - static IR, full load
     - 9.21 mV (0.77%)
     - 9.20 mV on VSS (0.77%), 8.79 mV on VDD (0.73%); 0.96% scaled to 1.25 times full load
   * - cell area, wire
     - 1,641,360 um2, 6.27 m
     - 1,642,120 um2, 6.27 m

Own checks on run flow_j:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-skew``
     - 1.591 ns slow (4.675 to 6.266 ns), 1.001 ns fast: miss
   * - ``check-utilisation``, ``check-spares``
     - 54.26%; 167 groups, farthest logic cell 129.8 um: pass
   * - ``check-bist-ir``
     - 20.23 mV VDD, 15.06 mV VSS against 24 mV: pass
   * - ``check-pad-load``
     - 10 pF within every pad's tables at every corner: pass
   * - ``check-idle-power``
     - 12.12% of 114.97 mW (clock 64.40, sequential 44.50, combinational 6.07, macros 0.80, pads 0.03 mW, typical, extracted wires): pass
   * - ``check-scan-shift``, ``check-reset-x``
     - four chains of 2,905 to 2,912 flops shift; no unknown control output in any mode: pass
   * - ``test-mbist-faults-gl``
     - 7 of 7 fault cases detected, fault-free runs clean: pass
   * - ``handoff-check``
     - LEF matches the GDS; Liberty within 0.014 ps of the flat layout at every corner: pass

Every bad input of these checks failed as it must.
