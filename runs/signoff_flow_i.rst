======================
Sign-off of run flow_i
======================

What was run
============

``signoff run signoff/pipewort.toml -j 7 --record`` (signoff 1.6d), in full, on the configuration of commit 0c7d951, with ``build/flow`` holding run flow_i: run flow_f's database through the fourth ECO round (``runs/eco_fourth.rst``), finished and filled by the scripts of that commit. The figures are in ``runs/signoff.csv``. The whole of ``make signoff`` from a clean checkout was not run, since the flow and its four ECO rounds take about eight hours.

The own checks ran on the same database: ``make layout-checks layout-checks-bad``, ``make sim-checks``, ``make test-mbist-faults-gl`` and ``make handoff handoff-check handoff-check-bad``.

Verdict
=======

::

    SIGNOFF FAIL pipewort (not signed off): 25 passed; failed: drc; open: routing, slack, electrical

``drc`` fails on one density window, which was not on the pending list when the run started::

    fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1600.00) in pipewort_chip

That window holds the subframe and Viterbi SRAMs, which carry little Metal4 of their own and take no fill. (This record first said that the deck reads them as black boxes; the density deck's own figures show otherwise: it reads 40.42% of Activ on the die, as on the GDS with the SRAMs' layout, where a copy with the SRAMs emptied reads 35.70%, ``runs/fill_density.rst``.) Run flow_f passed it with the same fill script, and the fourth round's reroute moved Metal4 wires out of the window. The whole-die Metal4 density is 56.78% against the 60% ceiling, so more Metal4 fill everywhere is not the fix; the window needs fill of its own. The row now stands in ``signoff/pending``. Every other deck passes, and the 825 Pad.fR markers inside the kit's pad cells are not counted.

Open items
==========

::

    fail setup/func/slow_1p08V_125C: -0.000399 ns (at least 0), u_core.g_track[5].u_track.carrier_step[0]_reg/Q to u_core.g_track[5].u_track.carrier_phase[31]_reg/D; 1 of 25025 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail top_layer: 28 nets above TopMetal1: core_clk on TopMetal2 at 1715.000 2919.000 um, ...

The same setup and hold items fail in bist as in func. The capacitance item and the TopMetal2 port nets are ``tool:`` rows in ``signoff/pending``, the first with ``make check-pad-load`` standing in. The routing row was tried again in this run, with the same 28 nets.

Results
=======

.. list-table::
   :header-rows: 1

   * - item
     - run flow_f (``runs/signoff_flow_f.rst``)
     - run flow_i
   * - setup, slow
     - -0.019 ns, 2 endpoints
     - -0.000399 ns, 1 endpoint
   * - hold
     - passes
     - passes; least 1.8 ps (shift, fast), 55.7 ps in func at fast
   * - slew, slow
     - 6 SRAM inputs, 0.629 ns
     - passes
   * - clock-pin slew, typical; port skew
     - pass
     - pass
   * - antenna, LVS, gate-level simulation, equivalence, crossings
     - pass
     - pass
   * - DRC
     - clean
     - M4Fil.h in one window
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30 (86.7%), 16 of 20 (80%)
   * - power, full load (typical)
     - 115.96 mW
     - 115.81 mW: clock 64.29, sequential 44.51, combinational 6.19, macros 0.80, pads 0.03
   * - static IR, full load
     - 9.23 mV (0.77%)
     - 9.21 mV (0.77%)
   * - utilisation, wire
     - 54.10%, 6.27 m
     - 54.24%, 6.27 m

Own checks on run flow_i:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-skew``
     - 1.643 ns slow (4.652 to 6.296 ns), 1.027 ns fast: miss
   * - ``check-utilisation``, ``check-spares``
     - 54.24%; 167 groups, farthest logic cell 129.8 um: pass
   * - ``check-bist-ir``
     - 20.31 mV VDD, 15.02 mV VSS against 24 mV: pass
   * - ``check-pad-load``
     - 10 pF within every pad's tables at every corner: pass
   * - ``check-idle-power``
     - 12.13% of 114.96 mW: pass
   * - ``check-scan-shift``, ``check-reset-x``
     - pass
   * - ``test-mbist-faults-gl``
     - 7 of 7 fault cases detected, fault-free runs clean: pass
   * - ``handoff-check``
     - LEF matches the GDS; Liberty within 0.015 ps of the flat layout at every corner: pass

Every bad input of these checks failed as it must.
