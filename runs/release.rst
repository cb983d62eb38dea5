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

The lock group reads ``there is no ../shared/lock, so nothing was compared``: the clean clone stood in a folder without the locked limits beside it.

At the time of this record the sign-off command had not ended. The groups that had ended::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    3 of 3 items passed
  PASS  bench        13 of 13 items passed
  PASS  antenna      1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    12 of 12 items passed
  PASS  coverage     3 of 3 items passed
  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   19 of 28 items passed
  PASS  grid         11 of 11 items passed
  PASS  slack        57 of 57 items passed
  PASS  corners      15 of 15 items passed
  OPEN  routing      5 of 6 items passed
  PASS  power        5 of 5 items passed
  PASS  constrained  26 of 26 items passed
  PASS  clocks       27 of 27 items passed
  PASS  sdc          35 of 35 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  macros       15 of 15 items passed

The two open groups are the two ``tool:`` rows of ``signoff/pending``, with the same items as on run flow_k: the ``spi_miso`` pad at 10,250 fF in each mode and corner, and the 28 port nets counted on TopMetal2.
