===========================================
Layer density of the release run's GDS
===========================================

What was run
============

``make density-report`` (``scripts/density_windows.py``, three workers, about six minutes) on ``build/flow/final.gds`` of the release run: ``make signoff`` in a clean clone of the repository (``runs/release.rst``). That GDS is the same as run flow_k's record for record, with only the streams' date fields apart. The report counts each layer's drawn and fill shapes (less slits on the metals; Activ also counts its mask shapes), merged, over the die and over 800 um windows 400 um apart, the window of the kit's density rules. The windows start at the die's lower-left corner, and a last row and column stand flush with the far edges (49 windows). The kit's density deck, run by sign-off, is the check; it may place its window grid differently, so a window here need not be one of its windows.

Result
======

::

  layer        die %  lowest %   window (x, y um)  highest %   window (x, y um)  windows
  Activ        40.42     37.26          (1600, 0)      43.42          (0, 2000)       49
  GatPoly      17.50     13.03          (0, 2224)      30.56        (400, 1600)       49
  Metal1       51.51     40.76       (1200, 1600)      58.57          (0, 2224)       49
  Metal2       49.93     27.90       (1200, 1200)      62.29          (2000, 0)       49
  Metal3       55.46     30.58       (1200, 1200)      69.10          (2000, 0)       49
  Metal4       58.41     29.85       (1200, 1200)      69.28          (2000, 0)       49
  Metal5       58.04     29.92       (1200, 1200)      68.60          (2000, 0)       49
  TopMetal1    43.76     28.31       (1200, 1600)      50.90          (2224, 0)       49
  TopMetal2    46.58     41.90        (400, 1600)      48.90          (2000, 0)       49

A window is named by its lower-left corner in die coordinates.

Against the kit's density rules:

- Metal1 to Metal5: every window lies within 25% to 75% (MFil.h, MFil.k), and each whole-die figure within 35% to 60% (Mn.j, Mn.k). The lowest windows of Metal2 to Metal5 are the one at (1200, 1200), the middle of the core, whose margin over 25% is 2.9 points on Metal2; the highest are at (2000, 0), a window on the south edge that takes in a stretch of the pad ring.
- Activ: windows from 37.3% to 43.4% within 25% to 65% (AFil.g2, AFil.g3); the die's 40.4% within 35% to 55% (AFil.g, AFil.g1).
- GatPoly: the die's 17.5% over the 15% of GFil.g. The kit states no window rule for GatPoly.
- TopMetal1 and TopMetal2: 43.8% and 46.6% over the die, within 25% to 70% (TM1.c, TM1.d, TM2.c, TM2.d). The kit states no window rule for them.

Sign-off's density deck on the same GDS found no window outside its limits (``runs/release.rst``). The report was seen to refuse a GDS without a die boundary (``make density-report-bad``).
