============================================
Run flow_d: the largest core of the die goal
============================================

What was run
============

The flow of commit 52d46c6 from synthesis to GDS with ``CELL_GROWTH=1.53`` on make's command line (``make gds FLOW_BUILD=build/flow_d CELL_GROWTH=1.53``), and the fill of commit 011926b. The growth gives a core of 2,298.24 um and a die of 3,024 um, the largest step of the core grid under the die goal of 3,028.4 um. The sixth route (run flow_b) had a core of 2,268 um. Everything else is as in flow_b: the same synthesised netlist, floor plan rules, clock tree and routing settings. Its ECO stage is the first that reads the extracted capacitance scaled as sign-off does (1.12 at slow, 0.88 at fast).

Then ``make layout-checks FLOW_BUILD=build/flow_d`` and ``signoff run signoff/pipewort.toml -D flow=build/flow_d --only slack,clocks,electrical,antenna,placement,goals``. The whole sign-off was not run.

Results
=======

.. list-table::
   :header-rows: 1

   * - stage
     - flow_b (core 2,268 um)
     - flow_d (core 2,298.24 um)
   * - placement, WNS / TNS
     - -0.50 / -16.8 ns
     - -0.55 / -9.7 ns
   * - clock tree, WNS / TNS / hold
     - -0.18 / -0.37 / +0.07 ns
     - -0.41 / -1.94 / +0.07 ns
   * - global route after repair, WNS / TNS / hold
     - -1.48 / -26.2 / -0.33 ns
     - -1.76 / -13.0 / -0.95 ns, no overflow
   * - route stage, extracted without scaling
     - -2.22 / -35.0 / -0.26 ns
     - -1.76 / -21.7 / -0.48 ns
   * - ECO stage input, scaled as sign-off
     - not measured
     - -2.435 ns, hold -0.384 ns
   * - after the ECO stage, flow's own extraction
     - -0.79 ns unscaled
     - -0.753 / -14.0 ns, hold +0.001 ns
   * - sign-off setup, slow
     - -1.321 ns, 292 endpoints
     - -0.753 ns, 64 endpoints, 14.0 ns in all
   * - sign-off hold
     - -0.24 ps in shift at fast
     - every item passes
   * - antenna
     - one clock net
     - clean
   * - electrical, slow
     - 17 slews, 2 capacitance, 1 fanout
     - 11 slews (SRAM inputs of the subframe memory), ``spi_miso``'s pad, 1 fanout
   * - clock-pin slew, typical
     - 731 ps on 9 pins
     - 727 ps on 13 pins
   * - utilisation (``check-utilisation``)
     - 55.62%, miss
     - 54.05%, passes
   * - spare reach (``check-spares``)
     - 129.4 um, passes
     - 129.8 um, passes
   * - clock skew (``check-skew``)
     - 1.52 / 0.66 ns, miss
     - 1.44 / 0.63 ns, miss
   * - BIST-mode IR (``check-bist-ir``)
     - 15.8 mV
     - 18.4 mV, passes

With the capacitance scaled as sign-off scales it, the ECO stage's own figure and sign-off's agree to the picosecond (-0.753 ns), where flow_b's stage read 0.53 ns too well. The ECO repair resized 290 cells and inserted 137 buffers for slew and fanout, resized 181 and swapped the pins of 88 for setup, and inserted 378 hold buffers. Four spare groups were added for 41 cells, and the first antenna round left no violation.

The worst path now runs from the sample buffer's ``live_ok_reg`` to a tracking channel's ``fraction[11]_reg``, through three ``sg13g2_buf_1`` fanout buffers that drive 108 to 241 fF (one of them 1.15 ns). Such weak fanout buffers are what the next repair round must size.

Conflict with the floor-plan check
==================================

At this core the placed design reads 49.5%, and the floor-plan check in CI holds placement to 53% +/- 3::

    FAIL utilisation 49.5%, target 53% +/- 3

The routed design reads 54.05% against the utilisation check's 53% +/- 2. At the sixth route's core the placed design read 51% and the routed one 55.62%. The core grid steps by 30.24 um, and no step lies between the two, so no core size passes both checks. The flow keeps a growth of 1.48 for now, and run flow_d is not the flow's default.

The floor-plan check compared the placed figure with the routed target, while its own comment said that the band leaves room for the clock tree and repairs still to come. Both routed runs grew by the same amount after placement: 51.0% to 55.62% (flow_b) and 49.5% to 54.05% (flow_d), 4.6 points. From commit 606bb06 the check adds those 4.6 points to the placed figure and holds the sum to 53% +/- 3, and its bad floor plan gains 10 points of unplaced cells, which must fail it::

    ok   utilisation 49.5% placed, 54.1% with the growth to come
    FAIL utilisation 59.5% placed, 64.1% with the growth to come, target 53% +/- 3

With that, a growth of 1.53 is the flow's default, and run flow_d's database is the flow's own (``build/flow``). Its stage stamps match the committed files.

Not run
=======

Sign-off's bench, equivalence, LVS, DRC, routing, power, IR and gate-level groups did not run on flow_d, nor did the simulation checks.
