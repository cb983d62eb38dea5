# Pipewort-RLR

Pipewort-RLR is the Galileo E1 return-link acknowledgment receiver of a 406 MHz distress beacon. It acquires and tracks up to six satellites, decodes the I/NAV pages of E1-B, rebuilds the short return-link message from the SAR field of each page and raises `host_ack` when an acknowledgment for the beacon's 60-bit identifier arrives. It is one flat block with a pad ring in IHP SG13G2 at 117.5 MHz, with nine SRAM macros and 56 pads.

![Layout](runs/route.png)

The picture is release 1.2's finished database (release 1.1's database with release 1.2's 25 spare cells and 3 spare inputs for antennas joined and 96 nets routed again around release 1.1's change, `runs/release_1_2.rst`), with the cells coloured by unit (`make picture PICTURE_DATABASE=build/release12/flow/final.odb`); the spare cells in use are grey like the other spares. The congestion map of release 1.0's global route is in `runs/congestion.png` (`make congestion-map`).

**The design is not signed off.** Release 1.2, the current release, ends in SIGNOFF OPEN: its release run passes every group but routing, electrical and slack, which are open on listed items alone. Routing and electrical fail only on the two `tool:` rows that release 1.0 and release 1.1 carry too. Slack fails only on release 1.1's setup miss, which release 1.2 keeps: the clear of a channel's message state on a loss of sync misses setup by 0.431 ns at the slow corner (83 endpoints, all on that clear, each failing on release 1.1 too and faster on release 1.2 than there; release 1.1 reads 0.446 ns on 84). Release 1.1 and release 1.0 (below) end in SIGNOFF OPEN on the same rows.

Each row of `signoff/pending` names only the items that fail: `routing:top_layer`; the two setup items of release 1.1 and of release 1.2 (`setup/func/slow_1p08V_125C` and `setup/bist/slow_1p08V_125C`); and `capacitance/*`. The capacitance row cannot be narrowed to its one pad pin, so `make check-capacitance` stands in for it (every other pin within its Liberty limit in every mode at every corner; the listed pads within their tables' range). A short, an open, any other setup or hold miss or any other pin over its limit would fail. `runs/pending_rows.rst` shows this on the rebuilt databases of releases 1.0 and 1.1, and the release run below on release 1.2's.

## Release 1.2 (not signed off)

Release 1.2 mends three faults of release 1.1's RTL (design review rows B1 to B3):

- A short-RLM start page compared with the wrong 20 bits of the identifier when it arrives after one or two parts, so the whole message that follows is not acknowledged. A start page is now always compared with `beacon_id[59:40]`.
- A channel stopped while its code fetch is in flight. Its clock gate closed before the channel saw its enable low, so it froze and could hang the register unit or never run again. Each channel's gate now stays open until the channel has seen its enable low and has no fetch in flight.
- The acquisition gate, which could close on a grid word or a peak scan in progress after an abort.

The RTL and bench change is `eco/restart_and_stop.patch`. Make applies it after release 1.1's patch to a copy under `build/release12` (`flow/release12.mk`, `make release12-source`). The bench runs `test=rlm_restart`, `test=channel_stop` and `test=acq_abort` fail on release 1.1's RTL and pass on the patched copy, with every other run. The real-signal regression passes on the patched copy. The runs and their figures are in `runs/release_1_2.rst`.

- **Metal only.** `flow/eco_release12_plan.py` maps the change onto spare cells of release 1.1's finished database:
  - the message unit's three slice selects take the start bit; the planner finds them and checks them by truth table;
  - each channel gate's enable gains `enable_seen` and the fetch states;
  - `grid_pending` ends on the clear alone;
  - two spare flops on the ungated core clock register `grid_pending` and the peak scan's busy for the acquisition gate.

  Release 1.1's ECO stage applies the plan (`make release12-plan release12-eco`). It joins 25 spare cells and 3 spare inputs for antennas and routes 96 nets again, with every other wire kept but 38 that the router moved. No cell is added, removed or moved.
- **Release 1.1's clear kept as fast.** Release 1.2's new wires keep out of a band of 1.26 um (`RELEASE12_GUARD_BAND`) beside the wires of 656 nets of release 1.1's change on their own layers: every net that release 1.1's plan connects and every net on a path through it with less than 0.5 ns of setup slack (`make release12-guard`, `flow/eco_guard.tcl`, `flow/eco_guard.py`). No guarded net was moved. Each of release 1.1's 84 failing endpoints is 2.75 to 15.67 ps faster in sign-off than on release 1.1, and the worst path's OAI21 net (`spare_103_5_o21ai_1`) carries 149.5 fF against release 1.1's 150.5 fF. `make release12-timing` also compares each guarded net's extracted capacitance with release 1.1's, and that check **fails**: 11 nets gain more than its 0.05 fF tolerance, the most `eco_sync_channel_n[0]` (+0.792 fF), while the sum over the 656 nets falls by 0.829 fF (`runs/release_1_2.rst`, listed miss).
- **Release run.** `make -o ... release12-signoff` ran `signoff run signoff/pipewort_release12.toml --record` on release 1.2's layout (started at 18:15 UTC on 2026-12-28 on commit c6c1703; 1 h 58 min). It ends `SIGNOFF OPEN pipewort_release12 (not signed off): 27 passed; open: routing, slack, electrical; not applicable: rebuilt, levels, faults, record`, each open on its listed items alone; DRC, LVS, equivalence, the RTL comparison, gate-level simulation, mutants, power and IR pass among the 27. The layout checks, the hand-off views and the hand-off check pass on the same database; scan shift and the four-state reset pass on its netlists, and idle power and the BIST fault bench have **not run** on it to the end (`runs/release_1_2.rst`). `make signoff` builds release 1.0, release 1.1 and release 1.2 from a clean checkout and runs all of these in one command; it has not yet run as a whole.
- **Earlier changes.** Release 1.2's layout is built on release 1.1's database by release 1.1's own ECO stage, so every earlier script and patch is still in use; none is set aside.
- **Timing.** Every path through release 1.2's cells meets setup at the slow corner, the least by 0.307 ns. The listed miss is release 1.1's, and no endpoint of it is slower than on release 1.1.

## Release 1.1 (not signed off)

Release 1.1 is to fix design review row S2. In release 1.0 a channel that loses page sync or CS25 sync without a channel reset keeps its message state, so an RLM part counted before the loss can be joined to parts that arrive after the channel syncs again, perhaps on another satellite: a missed acknowledgment, or one built from two unrelated pages. In release 1.1 a loss of sync clears the channel's message state as a channel reset does (the message unit's section of the specification, the interface specification's channel registers, the reference model's `MessageChannel.sync_lost`, and review rows S2a to S2k of `doc/design_review.rst`). A pending test symbol of the channel is cancelled too, as a channel reset cancels it (row S2k).

- **Frozen release.** `rtl/`, `tb/` and release 1.0's scripts stay as they are, so `make` still rebuilds release 1.0's database exactly, and `make signoff-release` signs it off alone. The RTL and bench change is `eco/sync_loss.patch`, which make applies to a copy under `build/eco`.
- **Test first.** The patch's bench run `test=sync_loss` loses page sync after an RLM start page and then sends the rest of that message and a whole one. On release 1.0's RTL it fails with 40 checks (the stale part completes an acknowledgment); on the patched RTL it passes, and in the release run's gate-level simulation it passes on the ECO's final netlist from four start states.
- **Metal only.** `flow/eco_plan.py` finds the registers whose fan-in gains the loop unit's sync registers in a synthesis of the patched RTL (327 register pins), moves the 42 reset-bit loads whose cones reach only those and the message clock gate's enable, and maps the new gates onto spare cells within 150 um of what they join. `flow/eco_sync_loss.tcl` joins them on release 1.0's finished database and routes the changed nets with every other wire kept; an antenna miss takes a spare input's gate area instead of a diode. Sign-off's `[frozen]` check holds the base layers, pins, pin order, outline and ports (`signoff/pipewort_eco.toml`).
- **Result.** Release 1.1 is the fourth plan: 25 spare cells in use, 64 nets routed again and 27 kept nets moved by the router; no cell added, removed, resized or moved (sign-off `frozen` and `goals`). Its release run, `make signoff ROUTE_THREADS=8 SIGNOFF_ARGS="-j 10 --record"` in the clean clone of release 1.0's run at commit 6bf887c, resumed from the content stamps, ends `SIGNOFF OPEN pipewort_eco (not signed off): 27 passed; open: routing, slack, electrical` (`runs/eco_s2.rst`): routing and electrical on their `tool:` rows alone, slack on setup at -0.44566 ns (84 endpoints, every path through the new clear). Every own check passes on its database. `make signoff-eco` runs the same.
- **Equivalence.** The ECO's resynthesis names the two flops that synthesis leaves numbered after release 1.0's netlist (`flow/eco_synth_names.py`), and the patch states the cancelled test symbol (row S2k); sign-off's `equiv` passes 6 of 6.
- **The fifth plan.** `make eco-timing` writes the slack through every spare cell and moved pin, and through every existing net that the plan loads. A fifth plan (`ECO_PLAN_ARGS="--buffer-clears 0,1,2,3,5"`) gives the long clears their spare groups' buffers: the paths through the spares then read -0.095 ns, but sign-off's `slack` reads -0.42002 ns (62 endpoints), since its decode loads the existing inverter of `symbol_channel[1]` with 119 fF on an older path of the deinterleaver. It is not the default.
- **Review of release 1.0.** The routing `tool:` row's stand-in is `make check-wire-layers` on the finished database (it passes on release 1.0 and on the ECO). Row F4 of the design review points at run flow_k's sign-off timing.

## Release 1.0

Release 1.0 is commit b926dd5, which holds the records of the release run (`runs/release.rst`) and of the regression on its RTL; the commit after it names it here, since a commit cannot name itself. It is **not signed off**: sign-off ends in SIGNOFF OPEN, with the two `tool:` rows of `signoff/pending` open and every other group passing or not applicable. The release run was `make signoff` in a clean clone (last started at commit 8b2f3da, whose flow inputs are the release's), with `--record`; `make handoff` built every hand-off view from its database, and the hand-off check, the pinout (`doc/pinout.rst`), the density (`runs/density.rst`), IR and power excerpts (`runs/release.rst`, `runs/ir_drop.png`) and the integration notes (`doc/integration.rst`) go with it. The real-signal regression ran again on the release's RTL in the release run's clone and passes, with the wrong identifier failing as it must (`runs/regress.rst`, 2,207 s).

**RTL freeze** is declared at commit e1f565d. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Targets and results

The first table is release 1.2's: its finished database, the ECO of `make release12-eco` on release 1.1's rebuilt database, with sign-off 1.6d's release run `make -o build/eco/flow/final.odb release12-signoff` and the own checks on it (`runs/release_1_2.rst`). Release 1.1's figures are in `runs/eco_s2.rst`. The second table is release 1.0's, the database of run flow_k that its release run rebuilt; the figures that the ECOs leave as they were (die, scan chains, pad ring) are only there.

| target | specification | measured, release 1.2 | source |
|---|---|---|---|
| metal-only change | no cell added, removed or moved; base layers, pins, outline and ports of release 1.1 | 0 added, 0 removed, 0 moved, and the held layers, pins, outline and ports unchanged; 25 spare cells of the plan and 3 spare inputs for antennas; 96 nets routed again, 38 kept nets moved by the router, none of them guarded | sign-off `frozen`, `build/release12/flow/reports/eco_change.txt` |
| bench | every run passes, under 40 s | 11 runs on the patched RTL (17 of 17 items), 68 s in the release run of commit 484ed32, over the 40 s note (row B5) | sign-off `bench` |
| the new runs on release 1.1's RTL | fail | `test=rlm_restart` fails with 14 checks, `test=channel_stop` with 15, `test=acq_abort` with 6 | `runs/release_1_2.rst` |
| mutants | 85% of 30 over all modules and 70% of 20 in control logic | 86.7% (26 of 30 caught, one more proved equivalent) and 80% (16 of 20), passes; eight survivors, none in release 1.2's change, have no better test yet | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.04% of lines, 98.22% of branches, passes | sign-off `coverage` |
| equivalence | the final netlist is the RTL | passes, every register paired with `make release12-synth`, the two new input registers on spare flops included; the RTL comparison passes | sign-off `equiv` and `rtl` |
| gate-level simulation | passes, the new runs included | 22 of 22 items on release 1.2's final netlist; the BIST fault bench detects 7 of 7 faults and is fault-free before and after on the first layout's netlist, and has **not run** on this layout's | sign-off `gatesim`, `make test-mbist-faults-gl` |
| real-signal regression | acknowledgment from samples to `host_ack` | passes on the patched RTL, 2,157 s, release 1.0's figures | `make regress` on the patched copy, `runs/release_1_2.rst` |
| core clock after routing | 8.51 ns, no violation | setup -0.431 ns at the slow corner on 83 endpoints, all on release 1.1's clear (listed); every path through release 1.2's cells meets setup by 0.307 ns or more; hold passes in every mode at every corner, least 7.673 ps | sign-off `slack`, `make release12-timing` |
| release 1.1's listed miss | no endpoint slower than on release 1.1 (-0.446 ns, 84 endpoints) | none slower: each of the 84 is 2.75 to 15.67 ps faster, and none fails that passes on release 1.1; the load check on release 1.1's 656 guarded nets **fails**: 11 gain more than 0.05 fF, the most `eco_sync_channel_n[0]` (+0.792 fF), the sum falls by 0.829 fF (listed miss) | sign-off `slack` against release 1.1's, `make release12-timing` |
| clock skew | 0.6 ns | 0.568 ns slow, 0.447 ns fast (func and shift) | `make check-skew` |
| core utilisation | 53% +/- 2 | 54.30% | `make check-utilisation` |
| spare cells | about 2%, every cell within 150 um | 1,951 spare cells (2.10% of the standard cells), 53 in use in 21 groups, 146 groups whole; farthest logic cell 131.7 um from a group | `make check-spares` |
| static IR drop, BIST mode | 2% (24 mV) | 20.28 mV VDD, 15.12 mV VSS | `make check-bist-ir` |
| static IR at full load | 1.6% | passes; the figures, 0.72% (8.65 mV) on VSS and 0.70% (8.38 mV) on VDD, are from the release run of release 1.2's first layout (commit 484ed32), since this layout's run kept none | sign-off `ir` |
| power | | 115.16 mW on the bench's workload (typical corner) | sign-off `power` |
| idle standard-cell power | at most 15% of full load | 11.89% of 114.33 mW on the first layout's netlist (passes; 12.02% on release 1.1); **not run** on this layout's | `make check-idle-power` |
| scan, reset | scan shift passes; no control output unknown after reset | scan shift passes on the four chains of 2,905 to 2,912 flops; no unknown control output after reset on the synthesised and the final netlist in functional, BIST and scan mode; each bad input fails | `make check-scan-shift check-reset-x` |
| routing | no router marker | none; the 28 port nets on TopMetal2 are the kit's bond pads (`tool:` row) | sign-off `routing` |
| pin capacitance | every pin within its Liberty limit; each output pad's board load within its tables | every other pin within its limit in every mode at every corner, worst `u_core.u_mbist.ring_mismatch[6]_reg/Q` 0.5338 of 0.6 pF (slow); `spi_miso`'s pad 10.2505 pF against 10 pF (listed miss, `tool:` row) | `make check-capacitance`, `make check-pad-load` |
| antenna, LVS | clean | clean | sign-off `antenna` and `lvs` |
| DRC, density | clean | clean, density included, 863 rules (7,078 s); 825 Pad.fR markers inside the kit's pad cells are not counted by sign-off | sign-off `drc` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from release 1.2's database; the LEF matches the GDS (3,024 um die, 56 bond pads); the Liberty's port slack agrees with the flat layout within 0.000021 ns at every corner; the pinout is release 1.0's | `make release12-handoff` |


| target | specification | measured | source |
|---|---|---|---|
| logic cells (synthesised, no buffers or ties) | planned 32,000 (corrected to the measured count), ceiling 64,000 | 60,398 at `COLUMNS` = 24, 11,634 flops | sign-off `size`, `runs/signoff_flow_i.rst` |
| acquisition pass length | at most 16,368 cycles | 16,368 cycles | bench run `test=workload` (`FIGURE acq_pass_cycles`) at commit 33c1815 |
| bench | every run passes, under 40 s | 7 of 7 runs pass (13 of 13 items); the group took 141 s under a loaded machine (52 s on run flow_f), over the 40 s note | sign-off `bench`, `runs/signoff_flow_k.rst` |
| mutants | 85% of 30 over all modules and 70% of 20 in control logic | 86.7% and 80%, passes | sign-off `mutants`, `runs/signoff_flow_k.rst` |
| coverage | 90% of lines and branches | 99.0% of lines, 98.1% of branches, passes | sign-off `coverage`, `runs/signoff_flow_i.rst` |
| real-signal regression | acknowledgment from samples to `host_ack` | passes: 11.1 s of signal, 1.31e9 core cycles in 2,207 s on the release's RTL (2,322 s on commit cfcf6b9); the wrong identifier fails as it must | `make regress` in the release run's clone, `runs/regress.rst` |
| core clock, placed | 8.51 ns, correlated wire estimates | WNS -0.55 ns, TNS -9.7 ns | placement of flow_d (flow of commit 52d46c6), `runs/flow_d.rst` |
| core clock after the clock tree | 8.51 ns | WNS -0.41 ns, TNS -1.94 ns, hold +0.07 ns (estimated wires) | clock tree stage of flow_d |
| core clock at global route | no worse than about -0.3 ns before detailed routing | WNS -1.76 ns, TNS -13.0 ns, hold -0.95 ns after repair; no overflow | global route stage of flow_d, `runs/flow_d.rst` |
| clock skew | 0.6 ns | core clock 0.581 ns slow, 0.451 ns fast (passes; run flow_j 1.591 and 1.001 ns): the sixth ECO round routes the tree's 24 detour nets again with TopMetal1 open, the seventh delays the early subtrees; `sample_clk` 0.009 ns, `spi_sck` 0.039 ns, `test_clk` in shift 0.581 ns; sign-off's own `clock_skew_ns` figure (1.214 ns, no limit) counts the scan lockup latches at their opening edge, which the clock pad's slower falling edge makes late | `make check-skew` on run flow_k (every clock of the func and shift modes), `runs/eco_clock.rst` |
| core utilisation | 53% +/- 2 | 54.30% routed; 49.5% placed, 54.1% with the growth to come | `make check-utilisation` on run flow_k, `make check-floorplan`, `runs/flow_d.rst` |
| die | square, at most 9,171,500 um2 | 3,024 um a side (9,144,576 um2) | sign-off `goals`, `runs/signoff_flow_k.rst` |
| scan | four chains | four chains of 2,905 to 2,912 flops; shift simulation passes | `make check-scan-shift` on run flow_k |
| reset, four-state | no control output unknown after reset | passes on the synthesised and the final netlist in functional, BIST and scan mode | `make check-reset-x` on run flow_k |
| spare cells | about 2%, every cell within 150 um | 167 groups (2.15%); farthest logic cell 129.8 um from a group | `make check-spares` on run flow_k |
| static IR drop, BIST mode | 2% (24 mV) | 20.24 mV VDD, 15.09 mV VSS (extracted wires); 20.28 and 15.12 mV on the rebuild since the check holds tie outputs constant | `make check-bist-ir` on run flow_k and on its rebuild |
| idle standard-cell power | at most 15% of full load | 12.02% of 114.33 mW (passes, extracted wires) | `make check-idle-power` on run flow_k |
| core clock after routing | 8.51 ns, no violation | setup +0.181 ns slow; hold passes in every mode at every corner (extracted) | sign-off `slack`, `runs/signoff_flow_k.rst` (seventh ECO round of commit dff6dba) |
| shift mode | test_clk 40 ns, no violation | setup and hold pass (least hold 7.1 ps at fast); test_clk port skew passes | sign-off `slack` and `clocks`, `runs/signoff_flow_k.rst` |
| routing | no router marker | none after the seventh ECO round's full reroute and its antenna round; the 28 port nets on TopMetal2 are the kit's bond pads (`tool:` row, tried again with signoff 1.6d on run flow_k) | `runs/eco_clock.rst`, `runs/routing.rst` |
| pin capacitance | every pin within its Liberty limit; each output pad's board load within its tables | every other pin within its limit in every mode at every corner, worst `u_core.u_mbist.ring_mismatch[6]_reg/Q` 0.5337 of 0.6 pF (slow); `spi_miso`'s pad 10.2505 pF against 10 pF (listed miss, `tool:` row) | `make check-capacitance` on the rebuild of run flow_k, `runs/pending_rows.rst` |
| antenna | clean | clean | sign-off `antenna`, `runs/signoff_flow_k.rst` |
| LVS | clean | clean | sign-off `lvs`, `runs/signoff_flow_k.rst` |
| DRC, density | clean | clean, density included (Metal4 fill of low tiles, `runs/fill_density.rst`); 825 Pad.fR markers inside the kit's pad cells are not counted by sign-off | sign-off `drc`, `runs/signoff_flow_k.rst` |
| static IR at full load | 1.6% | 0.72% (8.65 mV, VSS) worst; 0.90% scaled to 1.25 times full load | sign-off `ir`, `runs/signoff_flow_k.rst` |
| memory BIST on the final netlist | passes | sign-off's gate-level `test=bist` passes, and the directed fault bench detects every one of its seven stuck-at cases (simulation without delays) | sign-off `gatesim` and `make test-mbist-faults-gl` on run flow_k |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from run flow_k; the LEF matches the GDS; the Liberty's port slack agrees with the flat layout within 0.015 ps at every corner | `make handoff handoff-check`, `doc/pinout.rst` |

Figures marked as estimates rest on placement wire estimates or on the SRAMs' Liberty views, not on an extracted layout.

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file (`pipewort_chip` with the pads, `pipewort_core` and its units).
- `tb/`: the self-checking top-level testbench `pipewort_tb`.
- `model/`: the Python reference model and the generator of the bench's vectors in `tests/cases/`.
- `constraints/`: the SDC of each mode (`func`, `shift`, `bist`).
- `flow/`: the Yosys and OpenROAD scripts, one per stage (synthesis, floor plan and pads, scan, power grid, placement with spare cells, clock tree, global and detailed routing, seven ECO rounds on the routed database, finishing), the GDS stream and fill, driven by `flow/flow.mk` and `flow/finish.mk`; release 1.1's metal-only ECO (`flow/eco_synth_names.py`, `flow/eco_plan.py`, `flow/eco_sync_loss.tcl`, `flow/eco_timing.tcl`), driven by `flow/eco.mk`; release 1.2's planner `flow/eco_release12_plan.py` and the guard zones that keep its new wires off release 1.1's change (`flow/eco_guard.tcl`, `flow/eco_guard.py`, with the load check `flow/eco_guard_loads.py`), driven by `flow/release12.mk`.
- `eco/`: the RTL and bench patches of release 1.1 (`sync_loss.patch`) and release 1.2 (`restart_and_stop.patch`, applied after it).
- `scripts/`: the project's own checks (floor plan and scan targets, scan shift, four-state reset, idle power, spare cells, utilisation, clock skew, BIST-mode IR drop, output pad load, pin capacitance, signal wire layers).
- `signoff/`: the sign-off configurations of release 1.0 (`pipewort.toml`), release 1.1 (`pipewort_eco.toml`) and release 1.2 (`pipewort_release12.toml`), the settings they share, the locked limits and the pending list.
- `doc/`: the specification, the interface specification, the integration notes, the own checks and the design review.
- `runs/`: the table of runs, their records and the layout picture.

## Tools

The project needs the installed tools below, on PATH. Nothing is downloaded.

- `signoff` (the sign-off command; only `SIGNOFF PASS` is a sign-off)
- SymbiYosys (`sby`) with ABC, for `make proof-regs-window`
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout
- the IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME/platforms/ihp-sg13g2`

## Commands

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/pipewort.toml --only lock,design,bench,coverage,mutants`, the `design` and `bench` of release 1.1's and release 1.2's configurations on their patched copies (`make eco-ci release12-ci`), the flow through detailed placement (`make place`), `signoff run --early` on the placed database, the floor plan check and the output pad load check, each also shown to fail on a bad input (`make check-floorplan-bad`, `make check-pad-load-bad`).

    make signoff

rebuilds release 1.0 from a clean checkout to its finished database and GDS, applies release 1.1's ECO (`make eco-gds`) and release 1.2's on it (`make release12-gds`), then runs `signoff run signoff/pipewort_release12.toml --record` and, beside it, release 1.2's hand-off views, the timing of the paths through its change and every own check with its bad input on its database and netlist (`make release12-handoff release12-timing release12-checks check-floorplan check-floorplan-bad`; their output goes to `build/own_checks.log` and is printed at the end). It takes hours. `make signoff-eco` does the same for release 1.1 alone and `make signoff-release` for release 1.0 alone, each with its own configuration.

Other targets: `make models` (cell models for the project's own simulations), `make lint`, `make picture`, `make congestion-map` and `make drop-map` (the layout picture, the global route's congestion map and the IR drop map), `make density-report` (whole-die, lowest and highest 800 um window density of each layer of the finished GDS, a report beside sign-off's density deck; `make density-report-bad` shows it refusing a GDS without a die boundary), the stages `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `eco2`, `eco3`, `eco4`, `eco5`, `finish`, `gds`, `handoff` with `handoff-check` and `pinout`, the own checks `layout-checks`, `sim-checks` and their parts (among them `check-wire-layers` and `check-capacitance`), release 1.1's stages `eco-source`, `eco-synth`, `eco-plan`, `eco-sync-loss`, `eco-timing`, `eco-gds`, `eco-handoff` and `eco-checks` (with `ECO_BUILD` for another folder and `ECO_PLAN_ARGS` for the planner's options), release 1.2's `release12-source` and `release12-synth` (its patched copy and its resynthesis with release 1.0's flop names), `release12-plan`, `release12-eco`, `release12-timing`, `release12-gds`, `release12-handoff`, `release12-checks` and `release12-signoff` (its metal-only change on release 1.1's database and what follows it), `make wire-correlation` (wire estimates against extraction on a routed layout), `make test-mbist-faults` and `make test-mbist-faults-gl` (the directed BIST fault bench on the RTL and on the final netlist), `make proof-regs-window` (a SymbiYosys proof) and `make regress` (the real-signal regression, about 40 minutes, outside CI).
