======================
Sign-off of run flow_k
======================

What was run
============

``signoff run signoff/pipewort.toml -j 8 --record`` (signoff 1.6d), in full, on the configuration of commit 6be4e86, with ``build/flow`` holding run flow_k: run flow_j's fifth-round database through the sixth and seventh ECO rounds (``make eco6``, ``make eco7``, ``runs/eco_clock.rst``), finished, filled and streamed by the scripts of that commit (``make gds``). The figures are in ``runs/signoff.csv``. The whole of ``make signoff`` from a clean checkout was not run in this record: the flow with its seven ECO rounds and sign-off takes about eleven hours (route about 95 minutes, each ECO round about an hour, sign-off about 2 hours 45 minutes on this run, which shared the machine).

The own checks ran on the same database: ``make layout-checks layout-checks-bad sim-checks test-mbist-faults-gl check-floorplan check-floorplan-bad`` (73 minutes) and ``make handoff handoff-check handoff-check-bad``.

Verdict
=======

::

    SIGNOFF OPEN pipewort (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

No group fails. ``drc`` passes 3 of 3 items (9,571 s), with the same note as before::

    note: not counted: 825 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Open items
==========

Both are ``tool:`` rows, tried again in this run with the same result::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail top_layer: 28 nets above TopMetal1: core_clk on TopMetal2 at 1715.000 2919.000 um, host_ack on TopMetal2 at 2919.000 632.000 um, ...

``make check-pad-load`` stands in for the first; the second counts the kit's bond pads as routing (``runs/routing.rst``). With these two open, sign-off cannot give SIGNOFF PASS on this design.

Results
=======

.. list-table::
   :header-rows: 1

   * - item
     - run flow_j (``runs/signoff_flow_j.rst``)
     - run flow_k
   * - setup, slow (func and bist)
     - +0.0796 ns
     - +0.1813 ns
   * - hold
     - passes; least 5.0 ps (shift, fast), 66.0 ps in func at fast
     - passes; least 7.1 ps (shift, fast), 47.1 ps in func at slow, 54.8 ps in func at fast
   * - slew, clock-pin slew, port skew
     - pass
     - pass (port skew figure 0.202 ns, clock slew figure 114 ps)
   * - antenna, LVS, gate-level simulation, equivalence, crossings
     - pass
     - pass
   * - DRC
     - clean (825 Pad.fR markers inside the kit's pad cells not counted)
     - clean (the same 825 markers not counted)
   * - mutants
     - 26 of 30 (86.7%), 16 of 20 (80%)
     - 86.7% and 80%, passes
   * - power, full load (typical)
     - 115.81 mW
     - 115.14 mW (clock 63.55, sequential 44.51, combinational 6.26, macros 0.80, pads 0.03 mW)
   * - static IR, full load
     - 9.20 mV on VSS (0.77%)
     - 8.65 mV on VSS (0.72%), 8.38 mV on VDD; 0.90% scaled to 1.25 times full load
   * - cell area, wire
     - 1,642,120 um2, 6.27 m
     - 1,644,362 um2, 6.25 m (27.2 mm on TopMetal1)
   * - the command's ``clock_skew_ns`` figure
     - 1.419 ns
     - 1.214 ns

The command reports ``clock_skew_ns`` as a figure with no limit in the locked configuration. It is the shift-mode spread at the slow corner from the earliest flop's rising edge to the opening (falling) edge of a scan lockup latch, which the clock input pad's slower falling edge puts 0.6 ns late (``runs/eco_clock.rst``, section on this figure). The specification's 0.6 ns is measured by the project's own check, as the architecture assigns it: every clock of the func and shift modes, each sink at its active edge, propagated late arrivals with derates, extracted wires.

Own checks on run flow_k:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-skew``
     - 0.581 ns slow (4.966 to 5.547 ns), 0.451 ns fast (2.128 to 2.579 ns): pass
   * - ``check-utilisation``, ``check-spares``
     - 54.30%; 167 groups (2.15%), farthest logic cell 129.8 um: pass
   * - ``check-bist-ir``
     - 20.24 mV VDD, 15.09 mV VSS against 24 mV: pass
   * - ``check-pad-load``
     - 10 pF within every pad's tables at every corner: pass
   * - ``check-idle-power``
     - 12.02% of 114.33 mW (clock 63.70, sequential 44.50, combinational 6.13, macros 0.80, pads 0.03 mW, typical, extracted wires): pass
   * - ``check-scan-shift``, ``check-reset-x``
     - four chains of 2,905 to 2,912 flops shift; no unknown control output in any mode: pass
   * - ``test-mbist-faults-gl``
     - 7 of 7 fault cases detected, fault-free runs clean: pass
   * - ``check-floorplan``
     - pass
   * - ``handoff-check``
     - LEF matches the GDS (die 3,024 um, 58 labels, 32 pins, 56 bond pads); Liberty within 0.015 ps of the flat layout at every corner: pass

Every bad input of these checks failed as it must.
