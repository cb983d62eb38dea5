======================
Sign-off of run flow_f
======================

What was run
============

``signoff run signoff/pipewort.toml -D flow=build/flow_f -j 7 --record`` (signoff 1.6d), in full, on the configuration of commit f17e24f. The layout is run flow_d (core 2,298.24 um, flow of commit 52d46c6) after the first ECO stage, the second (commit 2ad42ef) and the third round (commit b19be9f), finished with the fill of commit 011926b (``runs/eco_second.rst``). The figures are in ``runs/signoff.csv``. The whole of ``make signoff`` from a clean checkout was not run, since the flow and its three ECO rounds take about seven hours.

The own checks ran on the same database with ``FLOW_BUILD=build/flow_f``: ``make layout-checks layout-checks-bad``, ``make sim-checks``, ``make test-mbist-faults-gl``, ``make handoff handoff-check handoff-check-bad`` and ``make check-floorplan check-floorplan-bad``. The simulation checks first ran on the flow's default folder by mistake, because ``scripts/sim_checks.mk`` named ``build/flow`` rather than the flow's folder. It now follows ``FLOW_BUILD``, and they ran again on run flow_f. The figures below are from that second run.

Verdict
=======

::

    SIGNOFF FAIL pipewort (not signed off): 25 passed; failed: drc; open: routing, slack, electrical

The one failing item of ``drc`` is its pending row, written before the run, since every deck passed::

    FAIL  drc          3 of 4 items passed, 9312 s
            fail pending/*: nothing fails under the pending row pipewort:drc: remove the row
            note: not counted: 825 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The row is removed. Every extra deck reported ``Number of DRC errors for maximum rule set: 0``, and the density deck found no item. With the fill of commit 011926b no Metal3 piece lies off the 5 nm grid.

Open items
==========

::

    fail setup/func/slow_1p08V_125C: -0.019168 ns (at least 0), u_core.u_loop.carrier_output[1]_reg/Q to u_core.g_track[0].u_track.carrier_step[31]_reg/D; 2 of 25025 endpoints miss, by 0.03594 ns in all
    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_grid.u_sram[0].u_macro/A_BIST_DIN[26] 0.629 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail top_layer: 28 nets above TopMetal1: core_clk on TopMetal2 at 1715.000 2919.000 um, ...

Hold passes in every mode at every corner, and every clock pin is within 150 ps at typical. The setup and slew items are what the third round's reroute left (``runs/eco_second.rst``). The ``spi_miso`` pad and the TopMetal2 port nets are unchanged from earlier runs and stand in ``signoff/pending`` with their causes.

Results
=======

.. list-table::
   :header-rows: 1

   * - item
     - sixth route with ECO (``runs/signoff_sixth_eco.rst``)
     - run flow_f
   * - die
     - 2,993.76 um
     - 3,024 um (9,144,576 um2)
   * - setup, slow
     - -1.321 ns, 292 endpoints
     - -0.019 ns, 2 endpoints
   * - hold
     - -0.24 ps in shift at fast
     - passes
   * - clock-pin slew, typical
     - 731 ps on 9 pins
     - passes
   * - slew, slow
     - 17 pins
     - 6 pins (one SRAM's BIST data inputs, 0.629 ns)
   * - antenna
     - one clock net
     - clean
   * - DRC
     - 1,072 Metal3 fill pieces off grid
     - clean
   * - LVS, gate-level simulation, equivalence
     - pass
     - pass
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30 (86.7%) over all modules, 16 of 20 (80%) in control logic
   * - power, full load (typical)
     - 114.83 mW
     - 115.96 mW: clock 64.45, sequential 44.51, combinational 6.18, macros 0.80, pads 0.03
   * - static IR, full load
     - 8.23 mV VDD, 7.63 mV VSS
     - 9.23 mV worst (0.77%), 8.84 mV on VDD (0.74%)
   * - routed wire
     - not recorded
     - 6.27 m, 640,856 vias, no router marker

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result on run flow_f
   * - ``check-utilisation``
     - 54.10%, passes
   * - ``check-spares``
     - 167 groups (2.17% of the standard cells), farthest logic cell 129.8 um, passes
   * - ``check-skew``
     - 1.491 ns slow, 0.649 ns fast, misses 0.6 ns
   * - ``check-bist-ir``
     - 18.37 mV VDD, 13.24 mV VSS, passes
   * - ``check-idle-power``
     - 11.35%, passes
   * - ``check-scan-shift``, ``check-reset-x``
     - pass on the final netlist
   * - ``test-mbist-faults-gl``
     - every one of the nine cases passes
   * - ``check-floorplan``
     - passes (49.5% placed, 54.1% with the growth to come)
   * - ``handoff-check``
     - the LEF matches the GDS; the Liberty views agree with the layout within 5 ps at slow, and miss on ``spi_miso`` setup by 46 ps at typical and 26 ps at fast, because the view lacks the tri-state pad's enable arc
   * - every bad input
     - fails as it must

Skew is what keeps the own checks from passing. The earliest sinks are the sample buffer's BIST registers behind ``u_gate_bist`` (2.697 ns at slow), and the latest is ``acq_rdata[28]_reg`` (4.188 ns), whose far clock pin the second round moved to a buffer of its own. On run flow_d's database, with sign-off's scaled extraction, the register-bank branch behind ``clock_gate_drive_7_2_net_regs`` runs through 14 ``sg13g2_buf_16`` stages after its gate, to 6.28 ns, while the earliest leaves arrive at 4.66 ns. The ECO rounds change no level of the tree, so this must be mended in the clock tree stage.
