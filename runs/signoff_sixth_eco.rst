===========================================
Whole sign-off run on the sixth route's ECO
===========================================

What was run
============

``signoff run signoff/pipewort.toml -j 7 --record`` (signoff 1.6d), in full, on the committed configuration. The layout is the sixth route (run flow_b) after the ECO stage of commit cf13618 (``runs/eco_sixth.rst``), finished by ``make gds`` with the fill of commit 0d8e0fc. The own checks of ``make signoff`` ran on the same database: ``make layout-checks``, ``make sim-checks`` and ``make test-mbist-faults-gl``, then ``make handoff``, ``make handoff-check`` and ``make handoff-check-bad``. The whole of ``make signoff`` from a clean checkout was not run, since the flow alone takes about five hours.

Verdict::

  SIGNOFF FAIL pipewort (not signed off): 23 passed; failed: antenna; open: routing, drc, slack, clocks,
  electrical; not applicable: frozen, rebuilt, levels, faults, record

Results by group
================

"Open" marks a group whose failures all fall under rows of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - group
     - result
     - figure or first failure
   * - lock, design, size, structure, placement, crossings, coverage, bench, parasitics, corners, equiv, grid, constrained, sdc, exceptions, lvs, macros, gatesim, power, ir, mutants, rtl
     - pass
     - LVS clean (27 items); gate-level bench 14 of 14, ``test=bist`` among them; mutants 2 of 2
   * - slack
     - open, 54 of 57
     - setup -1.321 ns at slow in func and bist (292 endpoints, 50.8 ns in all); hold -0.24 ps in shift at fast on one sample FIFO synchroniser input, every other hold item passes
   * - clocks
     - open, 24 of 27
     - clock-pin slew 731 ps at typical on 9 pins; port skews pass
   * - electrical
     - open, 1 of 28
     - slew at slow on 17 pins (worst CM1's ``A_DIN[61]`` 1.776 ns against 0.595 ns), capacitance on ``_68103_/Y`` (301.5 fF) and ``spi_miso``'s pad, fanout 16 on one buffer
   * - antenna
     - fail when it ran, open since
     - one clock net of the SPI unit at ratio 248 against 200 on Metal2; its pending row was added after the group had run
   * - routing
     - open, 5 of 6 (``tool:`` row)
     - the same 28 port nets on TopMetal2 as on the fifth route, tried again with this version
   * - drc
     - open, 3 of 4
     - 1,072 Metal3 filler Offgrid items from the fill's per-polygon pieces; density and every other deck clean; 825 Pad.fR markers where a bond pad meets its I/O cell are not counted, being inside the kit's cells

Against the sixth route before the ECO stage (``runs/signoff_sixth.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - sixth route
     - with the ECO stage
   * - setup WNS, slow
     - -2.95 ns
     - -1.321 ns
   * - failing setup endpoints
     - 621 (203 ns)
     - 292 (50.8 ns)
   * - hold WNS, slow / fast
     - -0.19 / -0.08 ns
     - pass / pass (shift, fast: -0.24 ps)
   * - slew violators, slow
     - 38 (worst 3.87 ns)
     - 17 (worst 1.776 ns)
   * - antenna nets
     - 0
     - 1
   * - DRC items
     - not ended
     - 1,072 (Metal3 fill off the 5 nm grid)
   * - clock-pin slew, typical
     - 752 ps
     - 731 ps

Setup
=====

The worst path is a tracking channel's code path with 9.3 ns of logic::

    u_core.g_track[3].u_track.code_step[9]_reg/Q
    _50293_/Y (sg13g2_nand2_2)     138 fF        9.68
    _91171_/Y (sg13g2_a21oi_2)     177 fF, +0.93 14.07
    u_core.g_track[3].u_track.u_code.current_c[2]_reg/D   slack -1.321

The ECO stage's own extraction read -0.79 ns on the same database. The two SPEF files differ only in sign-off's capacitance unit of 1.12 pF at the slow corner (0.88 at fast), the kit's max and min RC, which the stage did not apply (checked by timing the path with each file in one session: -0.826 and -1.351 ns). The ECO stage and the hand-off views now scale it the same way.

Power and IR drop
=================

Sign-off's power group times the bench's workload window (9,209,650 to 9,905,074 ns of the gate-level run) at the typical corner:

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
   * - clock network
     - 63.18
   * - sequential
     - 44.51
   * - combinational
     - 6.31
   * - macros
     - 0.80
   * - pads
     - 0.03
   * - total (leakage 0.15)
     - 114.83

The clock network is the largest group, as on the fifth route. Idle power is the own check's figure below.

Sign-off's static drop at that power is 8.23 mV on VDD (0.69%) and 7.63 mV on VSS, against its 5% bar. Since static drop scales with current, 1.25 times full-load power gives 10.3 mV (0.86%) on VDD, within the specification's 2% (24 mV). ``runs/ir_drop.png`` maps the drop of each rail (VDD left, VSS right) from blue (none) to red (8.23 mV), drawn by ``scripts/drop_map.py`` (``make drop-map``) from sign-off's per-pin voltages.

Density
=======

The kit's density deck found no window outside its limits. Its whole-die figures: Activ 40.46%, GatPoly 17.28%, Metal1 51.28%, Metal2 49.68%, Metal3 55.28%, Metal4 56.25%, Metal5 57.20%, TopMetal1 43.84%, TopMetal2 46.38%. The deck reports no per-window extremes, so the lowest and highest window are not given here.

DRC after the fill fix
======================

Every one of the 1,072 items lies on a piece of the fill's per-polygon passes, placed wherever a free polygon starts. ``flow/fill.py`` now rounds those origins to the 5 nm grid, with 0.215 um insets so that rounding keeps the 0.42 um fill spacing. A scratch KLayout run (grid, fill spacing and fill-to-metal spacing, width on Metal2 and Metal3 fill) found the same 1,072 items on this run's GDS and none on the new fill of the same stream. ``signoff run --only drc`` on the new GDS was started and is recorded below if it ended.

``signoff run signoff/pipewort.toml --only drc -j 6 --out build/signoff/drc_fill`` on the new GDS had not ended when this record was written, since one of the extra decks was still running. Every other deck had ended. The main deck's only markers are the 825 Pad.fR ones inside the kit's pad cells, which sign-off does not count (as in the whole run), and it found no off-grid item. The front-end, well, density and five extra decks found nothing. Density is unchanged to within 0.05 points (Metal2 49.64%, Metal3 55.23%).

Own checks on the same database
===============================

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan shift (``make check-scan-shift``)
     - pass
     - the bad input (swapped chains) fails, as it must
   * - four-state reset (``make check-reset-x``)
     - pass
     - synthesised and final netlists in functional, BIST and scan modes; the bad copy fails
   * - idle power (``make check-idle-power``)
     - pass
     - 11.08% of full load at typical (11.5 of 104.1 mW on the sixth route before the ECO stage, 11.09%); the full-load window used as idle fails, as it must
   * - BIST-mode IR (``make check-bist-ir``)
     - pass
     - 15.81 mV VDD, 11.63 mV VSS against 24 mV
   * - spares (``make check-spares``)
     - pass
     - farthest logic cell 129.4 um from a group (was 252.2 um)
   * - utilisation (``make check-utilisation``)
     - miss
     - 55.62% against 53% +/- 2
   * - clock skew (``make check-skew``)
     - miss
     - 1.52 ns slow, 0.66 ns fast
   * - BIST faults on the final netlist (``make test-mbist-faults-gl``)
     - pass
     - nine cases, every stuck-at case detected
   * - hand-off check (``make handoff-check``)
     - miss
     - LEF passes; Liberty passes at slow (0.014 ps) and misses at typical and fast on ``spi_miso`` setup alone (23 and 11 ps against 5 ps); both bad inputs fail as they must
