# Pipewort-RLR

Pipewort-RLR is the Galileo E1 return-link acknowledgment receiver of a 406 MHz distress beacon. It acquires and tracks up to six satellites, decodes the I/NAV pages of E1-B, rebuilds the short return-link message from the SAR field of each page and raises `host_ack` when an acknowledgment for the beacon's 60-bit identifier arrives. It is one flat block with a pad ring in IHP SG13G2 at 117.5 MHz, with nine SRAM macros and 56 pads.

![Layout](runs/route.png)

The picture is the finished database of release 1.1's ECO as the release run built it (release 1.0's database of run flow_k with 23 spare cells joined and 62 nets routed again, `runs/eco_s2.rst`), with the cells coloured by unit (`make picture`); the spare cells in use are grey like the other spares. The congestion map of release 1.0's global route is in `runs/congestion.png` (`make congestion-map`).

**The design is not signed off.** Release 1.0 (below) ends in SIGNOFF OPEN on two `tool:` rows. Release 1.1, a metal-only ECO that clears a channel's message state when it loses sync, is built and checked by `make signoff`, but it misses setup and its sign-off has not run to the end: the clear crosses the message unit in one core cycle through the kit's smallest cells, the spare cells, and the best of four attempts reads -0.446 ns at the slow corner with extracted wires. The miss is listed in `signoff/pending` with its figure and cause, and release 1.1 is not released.

## Release 1.1 (not released)

Release 1.1 is to fix design review row S2. In release 1.0 a channel that loses page sync or CS25 sync without a channel reset keeps its message state, so an RLM part counted before the loss can be joined to parts that arrive after the channel syncs again, perhaps on another satellite: a missed acknowledgment, or one built from two unrelated pages. In release 1.1 a loss of sync clears the channel's message state as a channel reset does (the message unit's section of the specification, the interface specification's channel registers, the reference model's `MessageChannel.sync_lost`, and review rows S2a to S2j of `doc/design_review.rst`).

- **Frozen release.** `rtl/`, `tb/` and release 1.0's scripts stay as they are, so `make` still rebuilds release 1.0's database exactly, and `make signoff-release` signs it off alone. The RTL and bench change is `eco/sync_loss.patch`, which make applies to a copy under `build/eco`.
- **Test first.** The patch's bench run `test=sync_loss` loses page sync after an RLM start page and then sends the rest of that message and a whole one. On release 1.0's RTL it fails with 40 checks (the stale part completes an acknowledgment); on the patched RTL it passes. Sign-off's gate-level simulation, which would run it on the ECO's netlist, has not run yet.
- **Metal only.** `flow/eco_plan.py` finds the registers whose fan-in gains the loop unit's sync registers in a synthesis of the patched RTL (327 register pins), moves the 42 reset-bit loads whose cones reach only those and the message clock gate's enable, and maps the new gates onto spare cells within 150 um of what they join. `flow/eco_sync_loss.tcl` joins them on release 1.0's finished database and routes the changed nets with every other wire kept; an antenna miss takes a spare input's gate area instead of a diode. Sign-off's `[frozen]` check holds the base layers, pins, pin order, outline and ports (`signoff/pipewort_eco.toml`).
- **Result.** The release run (`make signoff` in a clean clone at commit ce8d226, the first attempt) built the ECO and ran every own check on it: all pass, and each bad input fails. Its sign-off process was stopped by the kernel when the machine ran out of memory, with other runs beside it, so it wrote no verdict; by then setup had failed at -2.72 ns (308 endpoints, all through the clear), one reset-tree buffer stood at a fanout of 9, the `[frozen]` table had named the changed layers among the held ones, and the other twelve groups that had ended passed. Three later plans shortened the clear's path to -0.446 ns, measured with the same extraction and timer (`make eco-timing`, which gives sign-off's figure to the picosecond on the first attempt). On the fourth plan's database sign-off's `routing`, `electrical` and `antenna` groups leave only the two `tool:` rows open, its `frozen` group passes (no cell added, removed, resized or moved; 91 nets rerouted) and `equiv` fails on register matching: two flops that release 1.0's synthesis left unnamed get other names in the resynthesis. DRC, LVS, gate-level simulation and the rest of sign-off have not run on the ECO.
- **Review of release 1.0 fixed on the way.** The routing `tool:` row's stand-in is now `make check-wire-layers` on the finished database (it passes on release 1.0 and on the ECO); the floor plan check's own wire loop had never run on wires. Row F4 of the design review points at run flow_k's sign-off timing. `.ci/run` was rehearsed on a clean checkout with an empty HOME at commits 6634707 (24 min), ce8d226 (23 min 22 s) and 28955bd (25 min 48 s); all passed.

## Release 1.0

Release 1.0 is commit b926dd5, which holds the records of the release run (`runs/release.rst`) and of the regression on its RTL; the commit after it names it here, since a commit cannot name itself. It is **not signed off**: sign-off ends in SIGNOFF OPEN, with the two `tool:` rows of `signoff/pending` open and every other group passing or not applicable. The release run was `make signoff` in a clean clone (last started at commit 8b2f3da, whose flow inputs are the release's), with `--record`; `make handoff` built every hand-off view from its database, and the hand-off check, the pinout (`doc/pinout.rst`), the density (`runs/density.rst`), IR and power excerpts (`runs/release.rst`, `runs/ir_drop.png`) and the integration notes (`doc/integration.rst`) go with it. The real-signal regression ran again on the release's RTL in the release run's clone and passes, with the wrong identifier failing as it must (`runs/regress.rst`, 2,207 s).

**RTL freeze** is declared at commit e1f565d. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Targets and results

The table is release 1.0's, the database of run flow_k that its release run rebuilt. Release 1.1's figures are in `runs/eco_s2.rst`.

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
- `flow/`: the Yosys and OpenROAD scripts, one per stage (synthesis, floor plan and pads, scan, power grid, placement with spare cells, clock tree, global and detailed routing, seven ECO rounds on the routed database, finishing), the GDS stream and fill, driven by `flow/flow.mk` and `flow/finish.mk`; release 1.1's metal-only ECO (`flow/eco_plan.py`, `flow/eco_sync_loss.tcl`, `flow/eco_timing.tcl`), driven by `flow/eco.mk`.
- `eco/`: release 1.1's RTL and bench patch.
- `scripts/`: the project's own checks (floor plan and scan targets, scan shift, four-state reset, idle power, spare cells, utilisation, clock skew, BIST-mode IR drop, output pad load, signal wire layers).
- `signoff/`: the sign-off configurations of release 1.0 (`pipewort.toml`) and release 1.1 (`pipewort_eco.toml`), the settings they share, the locked limits and the pending list.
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

It runs `signoff run signoff/pipewort.toml --only lock,design,bench,coverage,mutants`, release 1.1's configuration's `design` and `bench` on the patched copy (`make eco-ci`), the flow through detailed placement (`make place`), `signoff run --early` on the placed database, the floor plan check and the output pad load check, each also shown to fail on a bad input (`make check-floorplan-bad`, `make check-pad-load-bad`).

    make signoff

rebuilds release 1.0 from a clean checkout to its finished database and GDS, applies release 1.1's ECO (`make eco-gds`), then runs `signoff run signoff/pipewort_eco.toml --record` and, beside it, the ECO's hand-off views, the timing of the paths through the change and every own check with its bad input on the ECO's database and netlist (their output goes to `build/own_checks.log` and is printed at the end). It takes hours. `make signoff-release` does the same for release 1.0 alone, with its own configuration.

Other targets: `make models` (cell models for the project's own simulations), `make lint`, `make picture`, `make congestion-map` and `make drop-map` (the layout picture, the global route's congestion map and the IR drop map), `make density-report` (whole-die, lowest and highest 800 um window density of each layer of the finished GDS, a report beside sign-off's density deck; `make density-report-bad` shows it refusing a GDS without a die boundary), the stages `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `eco2`, `eco3`, `eco4`, `eco5`, `finish`, `gds`, `handoff` with `handoff-check` and `pinout`, the own checks `layout-checks`, `sim-checks` and their parts (among them `check-wire-layers`), release 1.1's stages `eco-source`, `eco-synth`, `eco-plan`, `eco-sync-loss`, `eco-timing`, `eco-gds`, `eco-handoff` and `eco-checks` (with `ECO_BUILD` for another folder), `make wire-correlation` (wire estimates against extraction on a routed layout), `make test-mbist-faults` and `make test-mbist-faults-gl` (the directed BIST fault bench on the RTL and on the final netlist), `make proof-regs-window` (a SymbiYosys proof) and `make regress` (the real-signal regression, about 40 minutes, outside CI).
