# Pipewort-RLR

Pipewort-RLR is the Galileo E1 return-link acknowledgment receiver of a 406 MHz distress beacon. It acquires and tracks up to six satellites, decodes the I/NAV pages of E1-B, rebuilds the short return-link message from the SAR field of each page and raises `host_ack` when an acknowledgment for the beacon's 60-bit identifier arrives. It is one flat block with a pad ring in IHP SG13G2 at 117.5 MHz, with nine SRAM macros and 56 pads.

![Layout](runs/route.png)

The picture is the finished database of run flow_k (flow_d's route through seven ECO rounds, commit 6be4e86), with the cells coloured by unit (`make picture`). The congestion map of its global route is in `runs/congestion.png` (`make congestion-map`).

**The design is not signed off.** The flow runs from RTL through routing, seven ECO rounds on the routed database, GDS and hand-off views (`make signoff`). The last whole sign-off run (`runs/signoff_flow_k.rst`, recorded in `runs/signoff.csv`) is on run flow_k and ends in SIGNOFF OPEN with no failing group: setup +0.181 ns at the slow corner, hold, slew, clock-pin slew, antenna, LVS, DRC with density (825 markers inside the kit's pad cells not counted by sign-off), power, IR drop, gate-level simulation, mutants and equivalence pass. Two items stay open, and both are faults of the sign-off command rather than of the design (`tool:` rows in `signoff/pending`): the port nets counted on TopMetal2, where only the kit's bond pads stand (`runs/routing.rst`), and the `spi_miso` tri-state pad's own pin capacitance counted into its 10 pF board load, for which `make check-pad-load` stands in. While they stand, sign-off cannot end in SIGNOFF PASS. Every own check passes on run flow_k, clock skew included (0.581 ns at slow against 0.6 ns, `runs/eco_clock.rst`). One `make signoff` from a clean checkout has run to its end with `--record` (`runs/release.rst`, the release run): it rebuilt run flow_k's database byte for byte, its sign-off ends as flow_k's did, in SIGNOFF OPEN on the two `tool:` rows, and every own check passes. The figures below from run flow_k hold for it.

## Release 1.0

Release 1.0 is commit b926dd5, which holds the records of the release run (`runs/release.rst`) and of the regression on its RTL; the commit after it names it here, since a commit cannot name itself. It is **not signed off**: sign-off ends in SIGNOFF OPEN, with the two `tool:` rows of `signoff/pending` open and every other group passing or not applicable. The release run was `make signoff` in a clean clone (last started at commit 8b2f3da, whose flow inputs are the release's), with `--record`; `make handoff` built every hand-off view from its database, and the hand-off check, the pinout (`doc/pinout.rst`), the density (`runs/density.rst`), IR and power excerpts (`runs/release.rst`, `runs/ir_drop.png`) and the integration notes (`doc/integration.rst`) go with it. The real-signal regression ran again on the release's RTL in the release run's clone and passes, with the wrong identifier failing as it must (`runs/regress.rst`, 2,207 s).

**RTL freeze** is declared at commit e1f565d. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Targets and results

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
| static IR drop, BIST mode | 2% (24 mV) | 20.24 mV VDD, 15.09 mV VSS (extracted wires) | `make check-bist-ir` on run flow_k |
| idle standard-cell power | at most 15% of full load | 12.02% of 114.33 mW (passes, extracted wires) | `make check-idle-power` on run flow_k |
| core clock after routing | 8.51 ns, no violation | setup +0.181 ns slow; hold passes in every mode at every corner (extracted) | sign-off `slack`, `runs/signoff_flow_k.rst` (seventh ECO round of commit dff6dba) |
| shift mode | test_clk 40 ns, no violation | setup and hold pass (least hold 7.1 ps at fast); test_clk port skew passes | sign-off `slack` and `clocks`, `runs/signoff_flow_k.rst` |
| routing | no router marker | none after the seventh ECO round's full reroute and its antenna round; the 28 port nets on TopMetal2 are the kit's bond pads (`tool:` row, tried again with signoff 1.6d on run flow_k) | `runs/eco_clock.rst`, `runs/routing.rst` |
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
- `flow/`: the Yosys and OpenROAD scripts, one per stage (synthesis, floor plan and pads, scan, power grid, placement with spare cells, clock tree, global and detailed routing, seven ECO rounds on the routed database, finishing), the GDS stream and fill, driven by `flow/flow.mk` and `flow/finish.mk`.
- `scripts/`: the project's own checks (floor plan and scan targets, scan shift, four-state reset, idle power, spare cells, utilisation, clock skew, BIST-mode IR drop, output pad load).
- `signoff/`: the sign-off configuration, the locked limits and the pending list.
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

It runs `signoff run signoff/pipewort.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement (`make place`), `signoff run --early` on the placed database, the floor plan check and the output pad load check, each also shown to fail on a bad input (`make check-floorplan-bad`, `make check-pad-load-bad`).

    make signoff

rebuilds the level from a clean checkout to the GDS and the hand-off views, then runs `signoff run signoff/pipewort.toml` and, beside it, every own check with its bad input (their output goes to `build/own_checks.log` and is printed at the end). It takes hours.

Other targets: `make models` (cell models for the project's own simulations), `make lint`, `make picture`, `make congestion-map` and `make drop-map` (the layout picture, the global route's congestion map and the IR drop map), `make density-report` (whole-die, lowest and highest 800 um window density of each layer of the finished GDS, a report beside sign-off's density deck; `make density-report-bad` shows it refusing a GDS without a die boundary), the stages `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `eco2`, `eco3`, `eco4`, `eco5`, `finish`, `gds`, `handoff` with `handoff-check` and `pinout`, the own checks `layout-checks`, `sim-checks` and their parts, `make wire-correlation` (wire estimates against extraction on a routed layout), `make test-mbist-faults` and `make test-mbist-faults-gl` (the directed BIST fault bench on the RTL and on the final netlist), `make proof-regs-window` (a SymbiYosys proof) and `make regress` (the real-signal regression, about 40 minutes, outside CI).
