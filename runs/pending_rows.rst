=============================================
Narrowed pending rows on the finished layouts
=============================================

Each row of ``signoff/pending`` now names the item that fails and no more: the routing rows ``routing:top_layer``, release 1.1's setup row the two items ``setup/func/slow_1p08V_125C`` and ``setup/bist/slow_1p08V_125C``. The capacitance items cannot be narrowed to a pin by their key, so their ``tool:`` rows keep ``capacitance/*``, and ``make check-capacitance`` stands in for every pin that they waive: each pin of the design within its Liberty ``max_capacitance`` in each mode at the slow, typical and fast corners, with extracted wires, the listed output pads held to their delay tables' range instead (10 pF for ``spi_miso``'s tri-state pad, 15 pF for the others), and only ``u_pad_spi_miso/pad`` printed as the listed miss. Its two bad inputs, a 1 pF load on the SPI request flop and 16 pF on ``host_ack``, must make it fail.

These runs are on the databases rebuilt from the committed files on 2026-12-27: release 1.0 with ``make gds`` (synthesis to the seventh repair round and the finishing stage) and release 1.1 with ``make eco-gds`` (the ECO stage on release 1.0's database). The rebuilt release 1.1 used 25 spare cells, routed 64 nets again and moved 27 kept nets, as its release run did. Sign-off is signoff 1.6d.

Release 1.0
===========

``signoff run signoff/pipewort.toml --only routing,slack,electrical --out build/signoff/narrow_release`` (26 min 39 s, 5.8 GB at most)::

  OPEN  electrical   19 of 28 items passed, 179 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: tool: ...]
          (the same in each of the nine modes and corners: 1 pin over, u_pad_spi_miso/pad, 1.024e+04 or 1.025e+04 fF)
  PASS  slack        57 of 57 items passed, 180 s
  OPEN  routing      5 of 6 items passed, 1597 s
          fail top_layer: 28 nets above TopMetal1: core_clk on TopMetal2 at 1715.000 2919.000 um, ... and 23 more [open: tool: ...]
  figures: wire_length_um=6.2506e+06 period_ns=8.51 setup_slack_ns=0.18135 hold_slack_ns=0.007106
  SIGNOFF PARTIAL pipewort (not signed off): 1 passed; open: routing, electrical; not run: ...

Each capacitance item holds one pin over its limit, ``spi_miso``'s pad, and routing fails on ``top_layer`` alone, so nothing fails under the rows but the faults that they name. Setup (+0.181 ns) and hold (+0.007 ns) are those of run flow_k's sign-off.

``make check-capacitance check-capacitance-bad`` on the same database (11 min 56 s) passes in all nine modes and corners; the bad inputs fail as they must::

  func mode, slow corner, extracted wires: 75076 pins checked, worst u_core.u_mbist.ring_mismatch[6]_reg/Q 0.5337 pF against 0.6000 pF (max_capacitance), listed miss u_pad_spi_miso/pad 10.2505 pF against 10.0000 pF
  func mode, typ corner, extracted wires: 75076 pins checked, worst u_core.u_mbist.ring_mismatch[6]_reg/Q 0.4782 pF against 0.6000 pF (max_capacitance), listed miss u_pad_spi_miso/pad 10.2430 pF against 10.0000 pF
  func mode, fast corner, extracted wires: 75076 pins checked, worst u_core.u_mbist.ring_mismatch[6]_reg/Q 0.4228 pF against 0.6000 pF (max_capacitance), listed miss u_pad_spi_miso/pad 10.2369 pF against 10.0000 pF
  (shift mode 74478 pins and BIST mode 75091 pins, the same worst pins and figures)
  capacitance check, every mode and corner: PASS
  FAIL u_core.u_spi.req_reg/Q 1.0049 pF over 0.6000 pF (max_capacitance)
  capacitance check: FAIL
  FAIL u_pad_host_ack/pad 16.0000 pF over 15.0000 pF (sg13g2_IOPadOut16mA tables)
  capacitance check: FAIL

Release 1.1
===========

``signoff run signoff/pipewort_eco.toml --only routing,slack,electrical --out build/signoff/narrow_eco`` (28 min 40 s, 5.8 GB at most)::

  OPEN  electrical   19 of 28 items passed, 187 s
          (nine capacitance items, each with 1 pin over: u_pad_spi_miso/pad, 1.024e+04 or 1.025e+04 fF) [open: tool: ...]
  OPEN  slack        55 of 57 items passed, 188 s
          fail setup/func/slow_1p08V_125C: -0.44566 ns (at least 0), u_core.u_loop.sync_lost_reg/Q to u_core.u_message.u_deinterleave.column[27]_reg/D; 84 of 25025 endpoints miss, by 17.53 ns in all [open: ...]
          fail setup/bist/slow_1p08V_125C: -0.44566 ns (at least 0), u_core.u_loop.sync_lost_reg/Q to u_core.u_message.u_deinterleave.column[27]_reg/D; 84 of 25030 endpoints miss, by 17.53 ns in all [open: ...]
  OPEN  routing      5 of 6 items passed, 1718 s
          fail top_layer: 28 nets above TopMetal1: core_clk on TopMetal2 at 1715.000 2919.000 um, ... and 23 more [open: tool: ...]
  figures: wire_length_um=6.2616e+06 period_ns=8.51 setup_slack_ns=-0.44566 hold_slack_ns=0.007137
  SIGNOFF PARTIAL pipewort_eco (not signed off): 0 passed; open: routing, slack, electrical; not run: ...

Setup fails on the two listed items alone, at release 1.1's figure; the other 55 slack items (setup at the typical and fast corners and in shift mode, and hold in every mode at every corner) pass. Electrical and routing fail only as on release 1.0.

``make check-capacitance check-capacitance-bad LAYOUT_DATABASE=build/eco/flow/final.odb LAYOUT_CHECKS=build/eco/flow/layout_checks`` (12 min 43 s) passes in all nine modes and corners with release 1.0's figures (75,101 pins in func mode; worst other pin ``u_core.u_mbist.ring_mismatch[6]_reg/Q``, 0.5337 pF of 0.6 at slow; ``u_pad_spi_miso/pad`` 10.2505, 10.2430 and 10.2369 pF), and both bad inputs fail as on release 1.0.

Verdict
=======

With the narrowed rows, routing, slack and electrical of both releases are open only on the faults that the rows name: one routing item (``top_layer``, the kit's bond pads), release 1.1's two setup items, and in each capacitance item the one pad pin, ``u_pad_spi_miso/pad``. A short, an open, a LEF rule, a new setup or hold miss at another corner or in another mode, or any other pin over its capacitance limit would now end in ``SIGNOFF FAIL``, the last one in ``make check-capacitance`` as well. The capacitance rows cannot be narrowed below ``capacitance/*``, since an item holds every pin of its mode and corner: the listed miss is ``spi_miso``'s pad at 10.2505 pF (slow), 10.2430 (typical) and 10.2369 (fast) against its tables' 10 pF.

Not run here: sign-off's other groups on these databases (release 1.0's and release 1.1's release runs ran them, ``runs/release.rst`` and ``runs/eco_s2.rst``).
