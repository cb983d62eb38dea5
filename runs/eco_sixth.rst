============================
ECO stage on the sixth route
============================

What was run
============

``flow/eco.tcl`` of commit cf13618 on the sixth route's routed database (run flow_b), at 8 threads, followed by ``make gds`` (finishing, seal ring, stream and fill). The stage took 1 h 45 min: 41 min for the detailed route, 37 min for two antenna rounds and the rest for extraction and repair.

Cause
=====

The stage's earlier versions kept the route's wires and rerouted only the nets that the repair had touched. The router then stopped three times with::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2236.8, 319.855) end=(2296.8, 320.88), layer Metal3 on net net17644

on wires that it had written itself, first on a net with swapped pins, then at the north macro row's off-track pins and finally near the south pads. The DEF of the same database shows no such segment. Rerouting more nets each time only moved the stop elsewhere.

Fix
===

- After the repair and the incremental global route, every signal and clock wire is removed (88,891 nets) and the router starts again from the global route's guides. It converged as the route stage did: 53,180 markers after the first pass, 9,851 after the second and none after the twelfth. The total wire length is 6.36 m against 6.39 m before.
- The repair keeps 10% of slew and capacitance in hand, and a setup margin of 0.2 ns (``ECO_SETUP_MARGIN``), because the fill's coupling raised the worst net of the route stage from 0.27 to 0.30 pF at sign-off.
- Spare groups are added where logic cells lie beyond 130 um of every group (``flow/spare_topup.tcl``). There were 408 such cells, and six groups now cover them.
- The region adoption before legalisation takes cells by their centre. It put three of the route stage's locked diodes, which straddle the SPI region's edge, into that region's group, and the finishing stage then stopped::

    [WARNING DPL-0008] Region placement check failed (3).
     ANTENNA_103
     ANTENNA_117
     ANTENNA_74
    [ERROR DPL-0033] detailed placement checks failed.

  Such diodes now leave the group at the end of the stage. The database of this run got the same edit by a one-off script before ``make gds``, which then passed.

Results
=======

Slow corner, functional mode, flow extraction with sign-off's cut resistances:

.. list-table::
   :header-rows: 1

   * - figure
     - before (route stage)
     - repair estimate
     - after (ECO stage, extracted)
   * - setup WNS
     - -2.216 ns
     - +0.146 ns
     - -0.794 ns
   * - setup TNS
     - -35.0 ns
     - 0
     - -6.72 ns
   * - hold WNS
     - -0.264 ns
     - +0.080 ns
     - +0.032 ns
   * - router markers
     - 0
     -
     - 0
   * - antenna nets
     - 0
     -
     - 1 (a clock net of the SPI unit, ratio 248 against 200 on Metal2)
   * - logic cells farthest from a spare group
     - 252.2 um
     -
     - 129.4 um (``make check-spares``, passes)
   * - utilisation
     - 55.46%
     -
     - 55.62% (``make check-utilisation``, misses 53% +/- 2)

The repair resized 214 cells and inserted 107 buffers for slew and fanout (372 slew and 13 fanout violators), then resized 127 cells and swapped the pins of 47 for setup, and inserted 303 hold buffers. It could not rebuffer the setup paths (``RSZ-0075 makeBufferedNet failed`` on 31 drivers). The estimate rests on the old wires for unchanged nets, and the new route moved many of them, so the setup estimate of +0.146 ns came out at -0.794 ns. The worst path is again a tracking channel's code path, from ``g_track[3].u_track.code_step[9]_reg`` to ``u_code.current_c[2]_reg``, with 8.8 ns of logic and a launch clock 0.41 ns later than the capture clock.

Not done
========

- The clock net left with an antenna violation gets no diode from the flow, since the two repair rounds had ended.
- One repair round does not close setup on this layout. A second round on the ECO's own extraction was not run.
- Clock skew is unchanged, as the stage does not touch the tree (1.52 ns slow, 0.66 ns fast, ``make check-skew``).
