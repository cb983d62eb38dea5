# Pipewort-RLR

Pipewort-RLR is the Galileo E1 return-link acknowledgment receiver of a 406 MHz distress beacon. It acquires and tracks up to six satellites, decodes the I/NAV pages of E1-B, rebuilds the short return-link message from the SAR field of each page and raises `host_ack` when an acknowledgment for the beacon's 60-bit identifier arrives. It is one flat block with a pad ring in IHP SG13G2 at 117.5 MHz, with nine SRAM macros and 56 pads.

![Layout](runs/route.png)

The picture is the finished database of the sixth route (run flow_b, flow of commit d573797) before its ECO stage, with the cells coloured by unit (`make picture`). The congestion map of its global route is in `runs/congestion.png` (`make congestion-map`).

**The design is not signed off.** The flow runs from RTL through routing, an ECO stage on the routed database, GDS and hand-off views (`make signoff`). The last whole sign-off run (`runs/signoff_sixth_eco.rst`, recorded in `runs/signoff.csv`) is on the sixth route (run flow_b) after the ECO stage of commit cf13618, and ends in SIGNOFF FAIL: setup misses by 1.32 ns at the slow corner on 292 endpoints (tracking channels' code paths), one clock net breaks the antenna rule, 1,072 Metal3 fill pieces lie off the 5 nm grid, and clock-pin slew and a few slews at SRAM inputs exceed their limits. LVS, power, IR drop, gate-level simulation, mutants and equivalence pass, and hold passes but for 0.24 ps in shift mode. The fill is now on the grid (commit 011926b). Sign-off's DRC on the new fill found no item in every deck that had ended, and one deck was still running when this was written. Clock skew and utilisation miss their targets. Run flow_d, with the largest core that the die goal allows and the ECO stage's new capacitance scaling, reads setup -0.75 ns with hold, antenna and utilisation met on sign-off's timing groups (`runs/flow_d.rst`), but its placed utilisation fails the floor-plan check and its whole sign-off was not run. Every open item stands in `signoff/pending` with its figure. One of them is a fault of the sign-off command rather than of the design (a `tool:` row): the port nets counted on TopMetal2, where only the kit's bond pads stand (`runs/routing.rst`).

**RTL freeze** is declared at commit e1f565d. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| logic cells (synthesised, no buffers or ties) | planned 32,000 (corrected to the measured count), ceiling 64,000 | 60,397 at `COLUMNS` = 24, 11,634 flops | synthesis at commit d1c3ea4 (run flow_b) |
| acquisition pass length | at most 16,368 cycles | 16,368 cycles | bench run `test=workload` (`FIGURE acq_pass_cycles`) at commit 33c1815 |
| bench | every run passes, under 40 s | 7 of 7 runs pass (13 of 13 items); the runs took 42 s in all, over the 40 s note | sign-off `bench`, `runs/signoff_sixth_eco.rst` |
| mutants | 85% of 30 over all modules and 70% of 20 in control logic | 26 of 30 and 16 of 20, passes | sign-off `mutants`, `runs/signoff_sixth_eco.rst` |
| coverage | 90% of lines and branches | passes (3 of 3 items) | sign-off `coverage`, `runs/signoff_sixth_eco.rst` |
| real-signal regression | acknowledgment from samples to `host_ack` | passes: 11.1 s of signal, 1.31e9 core cycles in 2,322 s; the wrong identifier fails as it must | `make regress`, `runs/regress.rst` |
| core clock, placed | 8.51 ns, correlated wire estimates | WNS -0.50 ns, TNS -16.8 ns | placement of flow_b (commit d1c3ea4), `runs/global_route_layers.rst` |
| core clock after the clock tree | 8.51 ns | WNS -0.18 ns, TNS -0.37 ns, hold +0.07 ns (estimated wires) | clock tree stage of flow_b |
| core clock at global route | no worse than about -0.3 ns before detailed routing | WNS -1.48 ns, TNS -26.2 ns, hold -0.33 ns after repair (-5.24 ns before it, from detoured nets); no overflow | global route stage of flow_b, `runs/global_route_layers.rst` |
| clock skew | 0.6 ns | 1.52 ns slow, 0.66 ns fast (miss) | `make check-skew` on the ECO database of the sixth route |
| core utilisation | 53% +/- 2 | 55.62% routed (miss); run flow_d, with the largest core that the die goal allows, reads 54.05% routed but 49.5% placed, below the floor-plan check | `make check-utilisation` on the ECO database of the sixth route, `runs/flow_d.rst` |
| die | square, at most 9,171,500 um2 | 2,993.76 um a side (8,962,600 um2) | sign-off `goals`, `runs/signoff_sixth_eco.rst` |
| scan | four chains | four chains of 2,904 to 2,913 flops; shift simulation passes | `make check-scan-shift` on the sixth route |
| reset, four-state | no control output unknown after reset | passes on the synthesised and the final netlist in functional, BIST and scan mode | `make check-reset-x` on the sixth route |
| spare cells | about 2%, every cell within 150 um | 158 groups; farthest logic cell 129.4 um from a group | `make check-spares` on the ECO database of the sixth route |
| static IR drop, BIST mode | 2% (24 mV) | 15.8 mV VDD, 11.6 mV VSS | `make check-bist-ir` on the ECO database of the sixth route |
| idle standard-cell power | at most 15% of full load | 11.08% (passes) | `make check-idle-power` on the ECO database of the sixth route |
| core clock after routing | 8.51 ns, no violation | setup -1.321 ns slow (292 endpoints, 50.8 ns); hold passes at every corner in func and bist, -0.24 ps in shift at fast (extracted) | sign-off `slack`, `runs/signoff_sixth_eco.rst` (ECO stage of commit cf13618) |
| shift mode | test_clk 40 ns, no violation | hold -0.24 ps at fast on one sample FIFO synchroniser input; setup passes; test_clk port skew passes | sign-off `slack` and `clocks`, `runs/signoff_sixth_eco.rst` |
| routing | no router marker | none after the ECO stage's full reroute and two antenna rounds; the 28 port nets on TopMetal2 are the kit's bond pads (`tool:` row, tried again with signoff 1.6d) | ECO stage, `runs/eco_sixth.rst`, `runs/routing.rst` |
| antenna | clean | one clock net of the SPI unit at ratio 248 against 200 on Metal2 (fail) | sign-off `antenna`, `runs/signoff_sixth_eco.rst` |
| LVS | clean | clean | sign-off `lvs`, `runs/signoff_sixth_eco.rst` |
| DRC, density | clean | 1,072 Metal3 fill pieces off the 5 nm grid, otherwise clean, density within limits; the fill is now rounded to the grid and its sign-off DRC is in `runs/signoff_sixth_eco.rst` | sign-off `drc` |
| static IR at full load | 1.6% | 0.69% VDD (8.23 mV), 7.63 mV VSS; 0.86% scaled to 1.25 times full load; map in `runs/ir_drop.png` | sign-off `ir`, `runs/signoff_sixth_eco.rst` |
| memory BIST on the final netlist | passes | sign-off's gate-level `test=bist` passes, and the directed fault bench detects every one of its seven stuck-at cases (simulation without delays) | sign-off `gatesim` and `make test-mbist-faults-gl`, `runs/signoff_sixth_eco.rst` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the ECO database of the sixth route; the LEF matches the GDS; the Liberty's port slack agrees within 5 ps at slow, and misses by 23 ps at typical and 11 ps at fast on `spi_miso` | `make handoff handoff-check`, `doc/pinout.rst` |

Figures marked as estimates rest on placement wire estimates or on the SRAMs' Liberty views, not on an extracted layout.

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file (`pipewort_chip` with the pads, `pipewort_core` and its units).
- `tb/`: the self-checking top-level testbench `pipewort_tb`.
- `model/`: the Python reference model and the generator of the bench's vectors in `tests/cases/`.
- `constraints/`: the SDC of each mode (`func`, `shift`, `bist`).
- `flow/`: the Yosys and OpenROAD scripts, one per stage (synthesis, floor plan and pads, scan, power grid, placement with spare cells, clock tree, global and detailed routing, three ECO rounds on the routed database, finishing), the GDS stream and fill, driven by `flow/flow.mk` and `flow/finish.mk`.
- `scripts/`: the project's own checks (floor plan and scan targets, scan shift, four-state reset, idle power, spare cells, utilisation, clock skew, BIST-mode IR drop).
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

It runs `signoff run signoff/pipewort.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement (`make place`), `signoff run --early` on the placed database and the floor plan check, which is also shown to fail on a bad input (`make check-floorplan-bad`).

    make signoff

rebuilds the level from a clean checkout to the GDS and the hand-off views, runs `signoff run signoff/pipewort.toml`, and then every own check with its bad input. It takes hours.

Other targets: `make models` (cell models for the project's own simulations), `make lint`, `make picture`, `make congestion-map` and `make drop-map` (the layout picture, the global route's congestion map and the IR drop map), the stages `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `eco2`, `eco3`, `finish`, `gds`, `handoff` with `handoff-check` and `pinout`, the own checks `layout-checks`, `sim-checks` and their parts, `make wire-correlation` (wire estimates against extraction on a routed layout), `make test-mbist-faults` and `make test-mbist-faults-gl` (the directed BIST fault bench on the RTL and on the final netlist), `make proof-regs-window` (a SymbiYosys proof) and `make regress` (the real-signal regression, about 40 minutes, outside CI).
