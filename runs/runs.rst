====
Runs
====

``runs/signoff.csv`` holds the figures of each configuration's last release run, written by ``signoff run signoff/NAME.toml --record`` and named by the configuration (``pipewort``, ``pipewort_eco``, ``pipewort_release12``). Each row below is one run of the flow. WNS and TNS are setup slack at the slow corner in the functional mode, hold is the worst hold slack at the fast corner, overflow is global-route overflow and area is the synthesised standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - first placement
     - bfb1a8b
     - detailed placement
     - -11.70
     - -20,692
     - not run
     - not run
     - not run
     - 956,118
   * - decode registered
     - 4606f0f
     - detailed placement
     - -8.95
     - -12,106
     - not run
     - not run
     - not run
     - 956,793
   * - timing repair, CI rehearsal
     - 339bb55
     - detailed placement
     - -1.00
     - -47.9
     - not run
     - not run
     - not run
     - 956,096
   * - held dump and prefix carries
     - e1f565d
     - detailed placement
     - -0.21
     - -24.7
     - not run
     - not run
     - not run
     - 971,442
   * - test-mode nets and long wires buffered
     - 625a2ed
     - detailed placement
     - -0.36
     - -28.0
     - not run
     - not run
     - not run
     - 971,442
   * - first clock tree (3.0 ns skew)
     - 625a2ed
     - clock tree, repair
     - -0.52
     - -30.7
     - -0.26
     - not run
     - not run
     - 971,442
   * - balanced clock tree
     - 8648dac
     - global route
     - -1.39 (clock tree stage)
     - -111.7
     - 0.06
     - 0
     - not run
     - 971,442
   * - first route, stopped
     - 8648dac
     - detailed route, pass 11 (no database)
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 108 router markers
     - 971,442
   * - second route, DPL-0036
     - 1a5aa75
     - detailed route, pass 7 (no database)
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 1,145 router markers
     - 971,442
   * - third route
     - 4c961df
     - detailed route, pass 8
     - -7.26 (sign-off, slow)
     - not read
     - -0.33 (sign-off, fast)
     - 0
     - 1,079 router markers
     - 971,442
   * - fourth route (core 2,298.24 um, a trial)
     - baa88f1 with a cell growth of 1.63
     - detailed route, pass 7, then stopped in antenna repair
     - -1.43 (clock tree stage)
     - -25.7
     - 0.07 (clock tree stage)
     - 0
     - 0 router markers
     - 971,535
   * - fifth route
     - baa88f1
     - detailed route, pass 7, before antenna repair
     - -7.19 (sign-off, slow)
     - not read
     - -1.38 (sign-off, fast)
     - 0
     - 0 router markers
     - 971,535
   * - fp_a, SG row split, SB west (trial)
     - d374c53 with the uncommitted split floor plan
     - global route with repair
     - -2.82 (global route)
     - -736
     - -1.21 (global route, slow)
     - 0
     - not run
     - 971,535
   * - fp_b, SB centred (trial)
     - as fp_a
     - global route with repair
     - -3.51 (global route)
     - -572
     - -0.33 (global route, slow)
     - 0
     - not run
     - 971,535
   * - fp_c, SB centred, no capture placement (trial)
     - as fp_a
     - global route with repair
     - -2.51 (global route)
     - -123
     - -2.08 (global route, slow)
     - 0
     - not run
     - 971,535
   * - fp_d, fitted wires and slew target (trial)
     - cfcf6b9 flow on the RTL of 966c5bb
     - global route, stopped in repair (signal 11)
     - -3.38 (first global route)
     - -479
     - -0.82 (first global route, slow)
     - 0
     - not run
     - 971,535
   * - fp_e, band 560 um (trial)
     - as fp_d
     - detailed placement
     - -1.68 (placement)
     - -215
     - not run
     - not run
     - not run
     - 971,535
   * - flow_f, band 430 um, band-crossing registers
     - RTL of 7bfcf5d, flow of d76b036
     - global route with repair
     - -2.11 (global route)
     - -261
     - -0.73 (global route, slow)
     - 0
     - not run
     - 1,010,568
   * - flow_h, register bank gates, logic mapped at 60% of the period
     - RTL of 33c1815, flow of 33d90fb
     - global route with repair
     - -2.45 (global route; -1.80 before repair)
     - -308
     - -1.23 (global route, slow)
     - 0
     - not run
     - 1,011,866
   * - flow_h repeated at the same commit (baseline of this series)
     - RTL and flow of 33d90fb
     - first global route (probe)
     - -1.80 (global route, before repair)
     - -235
     - -1.38 (global route)
     - 0
     - not run
     - 1,011,866
   * - flow_b, code NCO carry mapped alone, clocks on Metal3 to Metal5, Metal1 reduced by 0.8
     - RTL of 33c1815, flow of d573797
     - detailed route with antenna repair
     - -2.22 (extracted route stage; -1.48 at global route after repair)
     - -35.0
     - -0.26 (extracted route stage)
     - 0
     - 0 router markers
     - 1,015,413
   * - flow_c, as flow_b without the Metal1 reduction
     - RTL of 33c1815, flow of d573797 less one line
     - global route with repair
     - -1.98 (global route)
     - -36.0
     - -0.73 (global route)
     - 0
     - not run
     - 1,015,413
   * - flow_b with the ECO stage, every wire routed again from the guides (``runs/eco_sixth.rst``)
     - flow_b and ECO stage of cf13618
     - ECO detailed route with antenna repair, GDS
     - -0.79 (extracted ECO stage)
     - -6.72
     - +0.03 (extracted ECO stage, slow)
     - 0
     - 0 router markers, 1 antenna net
     - 1,015,413
   * - flow_d, core of 2,298.24 um (``CELL_GROWTH=1.53``), ECO stage with sign-off's capacitance scaling (``runs/flow_d.rst``)
     - flow of 52d46c6, fill of 011926b
     - ECO detailed route with antenna repair, GDS
     - -0.753 (sign-off and ECO stage agree)
     - -14.0
     - +0.001 (sign-off, every item passes)
     - 0
     - 0 router markers, 0 antenna nets
     - 1,015,413
   * - flow_e, flow_d through the second ECO stage (``runs/eco_second.rst``)
     - flow of 2ad42ef
     - second ECO detailed route with antenna repair, GDS
     - -0.065 (sign-off)
     - -0.167
     - -0.043 (sign-off, fast)
     - 0
     - 0 router markers, 0 antenna nets
     - 1,015,413
   * - flow_f, flow_e through the third ECO round (``runs/eco_second.rst``)
     - flow of b19be9f
     - third ECO detailed route with antenna repair, GDS
     - -0.019 (sign-off)
     - -0.036
     - every hold item passes (sign-off)
     - 0
     - 0 router markers, 0 antenna nets
     - 1,015,413
   * - flow_i, flow_f through the fourth ECO round (``runs/eco_fourth.rst``)
     - flow of 0c7d951
     - fourth ECO detailed route with antenna repair, GDS
     - -0.000399 (sign-off)
     - -0.0004
     - every hold item passes (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC: one M4Fil.h window
     - 1,015,413
   * - flow_j, flow_i through the fifth ECO round (``runs/eco_fifth.rst``)
     - flow of 216efe3
     - fifth ECO detailed route with antenna repair, GDS
     - +0.0796 (sign-off)
     - 0
     - every hold item passes (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC clean
     - 1,015,413
   * - flow_k, flow_j's fifth round through the sixth and seventh ECO rounds: detour nets of the clock tree routed again, early subtrees delayed (``runs/eco_clock.rst``)
     - flow of 6be4e86
     - seventh ECO detailed route with antenna repair, GDS
     - +0.181 (sign-off)
     - 0
     - every hold item passes (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC clean
     - 1,015,413
   * - release run: ``make signoff`` in a clean clone, the same stages as flow_k with 14 routing threads from the third ECO round (``runs/release.rst``)
     - flow of 8b2f3da (flow inputs as 6be4e86)
     - seventh ECO detailed route with antenna repair, GDS; every stage report and the GDS the same as flow_k's
     - +0.181 (sign-off)
     - 0
     - every hold item passes (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC clean
     - 1,015,413
   * - release 1.1 ECO, first plan: ``make signoff`` in the release run's clean clone, resumed from its stamps (``runs/eco_s2.rst``)
     - ce8d226
     - ECO on release 1.0's finished database (23 spares, 62 nets routed again), GDS, hand-off views, own checks; sign-off stopped by the kernel for memory after 402 s
     - -2.722 (sign-off)
     - -508.5 (sign-off, 308 endpoints)
     - every hold item passes (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC not run
     - 1,015,413
   * - release 1.1 ECO, third plan (``runs/eco_s2.rst``)
     - 9e19750
     - ECO routed (26 spares, 62 nets routed again); timed with ``make eco-timing``
     - -0.796 (paths through the change)
     - not measured
     - +0.527 (paths through the change)
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC not run
     - 1,015,413
   * - release 1.1 ECO, fourth plan (``runs/eco_s2.rst``)
     - 8ec3ad4
     - ECO routed (25 spares, 64 nets routed again); timed with ``make eco-timing``; sign-off of slack, electrical, frozen, antenna and routing
     - -0.446 ns
     - not measured
     - +0.486 ns
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC not run
     - 1,015,413
   * - release 1.1: the fourth plan, ``make signoff`` in the release run's clean clone, resumed from its stamps (``runs/eco_s2.rst``)
     - 6bf887c
     - ECO (25 spares, 64 nets routed again), GDS, hand-off views, own checks, whole sign-off with ``--record``: SIGNOFF OPEN on the two ``tool:`` rows and setup
     - -0.446 (sign-off)
     - -17.53 (sign-off, 84 endpoints)
     - every hold item passes, least 7.1 ps (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC clean
     - 1,015,413
   * - release 1.1 ECO, fifth plan, ``ECO_PLAN_ARGS="--buffer-clears 0,1,2,3,5"`` (``runs/eco_s2.rst``)
     - 33ca176
     - ECO routed (31 spares, 70 nets routed again); timed with ``make eco-timing``
     - -0.420 (sign-off slack group); -0.095 through the spare cells
     - not measured
     - +0.492 (paths through the change)
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC not run
     - 1,015,413
   * - release 1.2's RTL (the patch of commit faa54bd) through the release's own flow, ``FLOW_BUILD=build/flow12`` (``runs/release_1_2.rst``)
     - faa54bd
     - global route
     - -6.594
     - -44.922
     - -2.194 (global route)
     - 0
     - not run
     - 1,017,614
   * - rebuild of release 1.0 from the committed files on a new machine, ``make gds`` (``runs/pending_rows.rst``)
     - 3e92189 (flow inputs as 6be4e86)
     - seventh ECO detailed route with antenna repair, GDS; sign-off of routing, slack and electrical
     - +0.181 (sign-off)
     - 0
     - +0.007 (sign-off)
     - 0
     - routing open on ``top_layer`` alone; sign-off DRC not run
     - 1,015,413
   * - rebuild of release 1.1 on that database, ``make eco-gds`` (``runs/pending_rows.rst``)
     - 3e92189
     - ECO (25 spares, 64 nets routed again, 27 kept nets moved), GDS; sign-off of routing, slack and electrical
     - -0.446 (sign-off)
     - -17.53 (sign-off, 84 endpoints)
     - +0.007 (sign-off)
     - 0
     - routing open on ``top_layer`` alone; sign-off DRC not run
     - 1,015,413
   * - release 1.2 ECO on release 1.1's rebuilt database, ``make -o build/eco/flow/final.odb release12-eco ROUTE_THREADS=14`` (``runs/release_1_2.rst``)
     - ca1196e
     - ECO routed (25 spares and 5 antenna inputs, 97 nets routed again, 19 kept nets moved); sign-off of equiv, frozen, slack, electrical, routing and antenna
     - -0.465 (sign-off; release 1.1's clear); +0.178 through release 1.2's cells
     - -19.1 (sign-off, 89 endpoints)
     - +0.007 (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC not run
     - 1,015,413
   * - release 1.2's release run on that database, ``make -o build/eco/flow/final.odb release12-signoff`` (``runs/release_1_2.rst``)
     - 484ed32 (with 4461ce2's ``--record``)
     - whole sign-off with ``--record``, hand-off views, own checks: SIGNOFF OPEN on the two ``tool:`` rows and release 1.1's listed setup items
     - -0.465 (sign-off; release 1.1's clear)
     - -19.1 (sign-off, 89 endpoints)
     - +0.007 (sign-off)
     - 0
     - clean (sign-off ``drc``, 8,502 s)
     - 1,015,413
   * - release 1.2 ECO with guard zones beside release 1.1's change, bands of one pitch, 2.52 um and 1.26 um, from release 1.1's database (``runs/release_1_2.rst``)
     - 8761a76 (the band of one pitch before it, uncommitted); c6c1703 takes 1.26 um
     - ECO routed three times; sign-off of equiv, frozen and slack on each
     - -0.4353, -0.4367 and -0.43073 (sign-off; release 1.1's clear)
     - -16.98 (83), -17.01 (84) and -16.55 (83 endpoints)
     - +0.008, +0.007 and +0.008 (sign-off)
     - 0
     - 0 router markers, 0 antenna nets on each; sign-off DRC not run
     - 1,015,413
   * - release 1.2's release run on the 1.26 um layout, ``make -o ... release12-signoff`` (``runs/release_1_2.rst``)
     - c6c1703
     - whole sign-off with ``--record``, hand-off views, layout checks, scan shift and reset (the first start stopped for want of memory after 23 groups; idle power and the BIST fault bench not run to the end): SIGNOFF OPEN pipewort_release12 (not signed off) on the two ``tool:`` rows and release 1.1's listed setup items
     - -0.43073 (sign-off; release 1.1's clear)
     - -16.55 (sign-off, 83 endpoints)
     - +0.008 (sign-off)
     - 0
     - clean (sign-off ``drc``, 7,078 s)
     - 1,015,413
