# Pipewort-RLR

Pipewort-RLR is the Galileo E1 return-link acknowledgment receiver of a 406 MHz distress beacon. It acquires and tracks up to six satellites, decodes the I/NAV pages of E1-B, rebuilds the short return-link message from the SAR field of each page and raises `host_ack` when an acknowledgment for the beacon's 60-bit identifier arrives. It is one flat block with a pad ring in IHP SG13G2 at 117.5 MHz, with nine SRAM macros and 56 pads.

![Placed layout](runs/place.png)

The picture is the placed database of the trial netlist from the CI rehearsal of commit 339bb55 (pad ring, macro rows, standard cells).

**The design is not signed off.** The flow runs through detailed placement; clock tree, routing and the GDS are not built yet, and the open items are listed in `signoff/pending`.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| logic cells (synthesised, no buffers or ties) | planned 32,000 (corrected to the measured count), ceiling 64,000 | 57,810 at `COLUMNS` = 24 | CI rehearsal of commit 339bb55, `runs/trial_netlist.rst` |
| acquisition pass length | at most 16,368 cycles | 16,368 cycles | bench run `test=workload` (`FIGURE acq_pass_cycles`), CI rehearsal of commit 339bb55 |
| bench | every run passes | 7 of 7 runs pass | `signoff --only bench` at commit 8d0b67e |
| mutants | 26 of 30 and 14 of 20 caught | 20 of 30 and 14 of 20 | `runs/mutants.rst`, commit 8d0b67e |
| core clock | 8.51 ns at 1.08 V, 125 C (trial bar: placed WNS no worse than -0.43 ns) | placed WNS -1.00 ns, TNS -47.9 ns, ideal clocks | CI rehearsal of commit 339bb55 |
| core utilisation | 53% | 54% after placement | CI rehearsal of commit 339bb55 |
| die | square | 2,872.8 um, core 2,147.0 um | CI rehearsal of commit 339bb55 |
| scan | four chains | four chains of 2,676 to 2,681 flops, two lockup latches | CI rehearsal of commit 339bb55 |
| hold at the fast corner | no violation | not run (no clock tree) | |
| clock skew | 0.6 ns | not run (no clock tree) | |
| static IR drop | 1.6% at full load | not run | |
| idle standard-cell power | at most 15% of full load | not run | |
| DRC, LVS, antenna, density | clean | not run (no GDS) | |
| spare cells | about 2%, every cell within 150 um | not placed yet | |
| memory BIST on the final netlist | passes | RTL only: bench run `test=bist` passes | |

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file (`pipewort_chip` with the pads, `pipewort_core` and its units).
- `tb/`: the self-checking top-level testbench `pipewort_tb`.
- `model/`: the Python reference model and the generator of the bench's vectors in `tests/cases/`.
- `constraints/`: the SDC of each mode (`func`, `shift`, `bist`).
- `flow/`: the Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk`.
- `scripts/`: the project's own checks (floor plan and scan targets).
- `signoff/`: the sign-off configuration, the locked limits and the pending list.
- `doc/`: the specification, the interface specification, the integration notes and the design review.
- `runs/`: the table of runs, their records and the layout picture.

## Tools

The project needs the installed tools below, on PATH. Nothing is downloaded.

- `signoff` (the sign-off command; only `SIGNOFF PASS` is a sign-off)
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout
- the IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME/platforms/ihp-sg13g2`

## Commands

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/pipewort.toml --only lock,design,bench,mutants`, the flow through detailed placement (`make place`), `signoff run --early` on the placed database and the floor plan check, which is also shown to fail on a bad input (`make check-floorplan-bad`).

Other targets: `make models` (cell models for the project's own simulations), `make lint`, `make synth`, `make floorplan`, `make pdn`, `make place`, `make test-mbist-faults` (the directed BIST fault bench).
