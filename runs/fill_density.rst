=====================
Metal fill density
=====================

Sign-off DRC on the fifth route with the corrected fill found only density faults: Metal2 in 5, Metal3 in 4 and Metal4 in 1 of the 800 um windows under the 25% of MnFil.h (``runs/signoff_fifth.rst``). We refilled the same unfilled stream (``build/flow_t/stream.gds``) and ran the kit's density deck (``run_drc.py --density_only``) on each result.

First change
============

Open areas took 2.5 um squares in a 3 um footprint (69%) instead of 2 um squares (44%). Metal4 then passed, but four central windows stayed under 25% on Metal2 and three on Metal3::

  M2Fil.h  window (1600,1200)-(2400,2000)  ratio_percent 21.980  limit_percent 25.000 (min)
  M3Fil.h  window (1600,1200)-(2400,2000)  ratio_percent 22.864  limit_percent 25.000 (min)

Cause
=====

In the window x 1,600 to 2,400 um, y 1,200 to 2,000 um, about half of the area that lies at least 0.42 um from drawn metal held no fill:

=======  =====  =====  =====  =====================  ===============================
layer    drawn  fill   total  free of metal by 0.42  free and left empty, 1 um wide
=======  =====  =====  =====  =====================  ===============================
Metal2   11.8%  10.2%  22.0%  45.3%                  9.3%
Metal3   16.9%  6.0%   22.9%  34.2%                  11.8%
=======  =====  =====  =====  =====================  ===============================

Every piece stood on one die-wide grid, so a gap between two routes took a piece only where the grid happened to fit it. And the bar and small-square passes saw only the polygons in which the square pass had placed something, because the polygons that ``fill_region`` leaves untouched come back through its ``remaining_polygons`` argument, which the script did not pass.

Fix
===

On Metal2 and Metal3, the 2.5 um squares still fill open areas on the die grid. Everything they leave, untouched polygons included, is then filled by ``fill_region_multi``, which sets the grid's origin per free polygon: 2 by 4.9 um bars, then 1 by 4.9 um bars along the routing direction, then 1 um squares, each kept within its 200 um tile. Metal1, Metal4, Metal5, Activ and the top metals are unchanged, because the same treatment would take Metal5's global density (57.9%) past the 60% of Mn.k.

Results
=======

Kit density deck on the refilled GDS (20 min at two threads): no violation. The failing windows:

===========  ==================  ==================
window x um  Metal2 before/after  Metal3 before/after
===========  ==================  ==================
400-1200     24.11 / 32.07%      26.51 / 36.81%
800-1600     23.31 / 30.72%      24.10 / 33.43%
1200-2000    22.57 / 29.70%      23.32 / 31.96%
1600-2400    21.98 / 29.34%      22.86 / 31.68%
===========  ==================  ==================

Global density: Metal2 49.8% (was 46.3%), Metal3 55.5% (was 50.7%), Metal4 56.7%, Metal5 57.9%. The kit's ``metalnfiller`` table (MnFil.c, MnFil.a2) passed on the 1600-2400 window cut out of the GDS, and the extra deck run on the fill layers of that cut found no MnFil.a1, .b or .d marker on Metal2 or Metal3. The same checks caught a piece 0.30 um from a wire, one 0.8 um wide, two 0.30 um apart and one 5.5 um long, planted in a small cut. The fill takes 17 minutes at two workers, up from about 12.

Not run: sign-off DRC of the whole die with this fill. The extra deck on the full-layer cut was stopped after 32 minutes.

Metal4 over the subframe and Viterbi SRAMs (run flow_i)
=======================================================

Cause
-----

Sign-off DRC of run flow_i (``runs/signoff_flow_i.rst``) found one M4Fil.h window: Metal4 and its fill covered 24.853% of the 800 um window from (1200, 1200) to (2000, 2000) um, 940.8 um2 short of 25%. The window holds the subframe and Viterbi SRAMs, which carry little Metal4 of their own and take no fill, and the fourth ECO round's reroute had moved Metal4 wires out of it; run flow_f passed the same window. The die as a whole read 56.78% of Metal4 against the 60% of M4.k, so Metal4 cannot take the polygon passes everywhere.

Fix
---

A 200 um tile whose drawn Metal4 and grid fill cover under 40% of it, with the SRAMs counted empty, takes the polygon passes of Metal2 and Metal3 on Metal4 too: 2 by 4.9 um bars, 1 by 4.9 um bars and 1 um squares, each piece 0.215 um inside its footprint (commit e9291b0).

The first version placed those pieces up to the tile's edge. A neighbouring tile's grid bars and small squares reach up to 5.32 um into a tile, and a tile does not see all of them, because its window cuts the free polygons elsewhere: a polygon that takes no square in one tile's window can take one in the next, and with it the bars and squares that follow. Sign-off DRC of run flow_i's refilled GDS (``signoff run --only drc``, stopped once the fill decks had reported) found 26 M4Fil.b and 17 M4Fil.a1 markers, every one at y = 1000.22, 1600.22 or 2000.22 um, on tile edges. The polygon passes of a low tile now keep 5.5 um from its edges (commit 216efe3).

Results
-------

- Kit density deck (``density.drc``, two threads) on run flow_i's GDS with the first version: no window; Metal4 58.56% of the die (was 56.78%).
- A width and space probe of the merged Metal4 fill (KLayout, 1.0 um and 0.42 um, not committed) on run flow_j's GDS: 6 and 29 pairs with the first version, none with the second.
- Sign-off DRC of run flow_j with the second version: see ``runs/signoff_flow_j.rst``.

The SRAMs are counted with their own layout: the kit's density deck on run flow_i's refilled GDS read Activ at 40.42% and Metal4 at 58.56% of the die, and on a copy with the SRAM cells emptied (a probe, not committed) 35.70% and 52.80%.
