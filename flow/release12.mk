# RELEASE 1.2 SOURCES
# Release 1.2 mends the short-RLM restart and the clock gates that closed on
# a unit with work in flight. Its RTL and bench change is a second patch,
# applied after release 1.1's to a copy under RELEASE12_BUILD.

RELEASE12_BUILD ?= build/release12
RELEASE12_PATCHES := eco/sync_loss.patch eco/restart_and_stop.patch
RELEASE12_SOURCE := $(RELEASE12_BUILD)/src
RELEASE12_STAMPS := $(RELEASE12_BUILD)/stamps
RELEASE12_CONFIG := signoff/pipewort_release12.toml

$(RELEASE12_STAMPS)/source.hash: $(RELEASE12_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*) FORCE
	$(content_stamp)

# PATCHED COPY
$(RELEASE12_BUILD)/design.json: $(RELEASE12_STAMPS)/source.hash
	rm -rf $(RELEASE12_SOURCE)
	mkdir -p $(RELEASE12_SOURCE)
	cp -r rtl tb design.json $(RELEASE12_SOURCE)/
	for patch in $(RELEASE12_PATCHES); do \
	  patch -d $(RELEASE12_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(RELEASE12_SOURCE)/design.json $(RELEASE12_SOURCE)/ $@

.PHONY: release12-source release12-ci
release12-source: $(RELEASE12_BUILD)/design.json

# CI PART OF RELEASE 1.2
release12-ci: models $(RELEASE12_BUILD)/design.json
	signoff run $(RELEASE12_CONFIG) --only design,bench --out build/signoff/release12_ci

# RESYNTHESIS
# As for release 1.1: the release's synthesis script on the patched copy, with
# the numbered flops named after release 1.0's netlist.
RELEASE12_SYNTH := $(RELEASE12_BUILD)/synth

$(RELEASE12_SYNTH)/synth.v: $(RELEASE12_BUILD)/design.json $(FLOW_STAMPS)/synth.hash $(FLOW_BUILD)/synth.v $(ECO_STAMPS)/names.hash
	@mkdir -p $(RELEASE12_SYNTH)/logs
	FLOW_BUILD=$(RELEASE12_SYNTH) DESIGN_JSON=$(RELEASE12_BUILD)/design.json TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl \
	  > $(RELEASE12_SYNTH)/logs/synth.log 2>&1 || (tail -20 $(RELEASE12_SYNTH)/logs/synth.log; exit 1)
	@grep logic_cells $(RELEASE12_SYNTH)/reports/synth_cells.txt
	mv $@ $(RELEASE12_SYNTH)/synth_numbered.v
	python3 flow/eco_synth_names.py $(FLOW_BUILD)/synth.v $(RELEASE12_SYNTH)/synth_numbered.v $@ \
	  > $(RELEASE12_SYNTH)/reports/synth_names.txt || (cat $(RELEASE12_SYNTH)/reports/synth_names.txt; rm -f $@; exit 1)
	@tail -1 $(RELEASE12_SYNTH)/reports/synth_names.txt

.PHONY: release12-synth
release12-synth: $(RELEASE12_SYNTH)/synth.v

# GATE-LEVEL CHANGE
# flow/eco_release12_plan.py maps release 1.2's change onto the spare cells
# of release 1.1's finished database (RELEASE12_START), and the ECO stage of
# release 1.1 applies the plan: spares joined, the changed nets routed and
# nothing else.
RELEASE12_START ?= $(ECO_FLOW)
RELEASE12_FLOW ?= $(RELEASE12_BUILD)/flow

$(RELEASE12_STAMPS)/plan.hash: flow/eco_release12_plan.py flow/eco_plan.py FORCE
	$(content_stamp)

$(RELEASE12_FLOW)/plan.tcl: $(RELEASE12_SYNTH)/synth.v $(RELEASE12_START)/final.odb $(RELEASE12_STAMPS)/plan.hash
	@mkdir -p $(RELEASE12_FLOW)/reports
	python3 flow/eco_release12_plan.py --final $(RELEASE12_START)/final.v --def $(RELEASE12_START)/final.def \
	  --patched $(RELEASE12_SYNTH)/synth.v --plan $@ \
	  > $(RELEASE12_FLOW)/reports/eco_plan.txt || (cat $(RELEASE12_FLOW)/reports/eco_plan.txt; rm -f $@; exit 1)
	@tail -1 $(RELEASE12_FLOW)/reports/eco_plan.txt

# GUARDED NETS
# Release 1.1's change on the same database: every net that its plan
# connects, and every net on a path through it with less than
# RELEASE12_GUARD_SLACK of setup slack at the slow corner, extracted. Release
# 1.2's new wires keep out of a band of RELEASE12_GUARD_BAND (um) beside these
# nets' wires on their own layer (flow/eco_guard.tcl), so that release 1.1's
# clear is not slowed. The band is 1.26 um, three Metal5 tracks: the
# extraction's full reach (2.52 um, RELEASE12_GUARD_BAND empty) leaves the
# router so little room that it moves guarded nets to clear its markers
# (runs/release_1_2.rst).
# RELEASE12_GUARD_REACH=adjacent also keeps them off the layers just above
# and below.
RELEASE12_GUARD_SLACK ?= 0.5
RELEASE12_GUARD_REACH ?= same
RELEASE12_GUARD_BAND ?= 1.26
RELEASE12_GUARD := $(RELEASE12_BUILD)/guard

$(RELEASE12_STAMPS)/guard.hash: flow/eco_timing.tcl flow/eco_guard.tcl flow/eco_guard.py FORCE
	@mkdir -p $(dir $@)
	@(cat $(filter-out FORCE,$^); echo "$(RELEASE12_GUARD_SLACK) $(RELEASE12_GUARD_REACH) $(RELEASE12_GUARD_BAND)") | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE12_GUARD)/guard_nets.txt: $(RELEASE12_START)/final.odb $(ECO_FLOW)/plan.tcl $(RELEASE12_STAMPS)/guard.hash
	@mkdir -p $(RELEASE12_GUARD)/logs
	FLOW_BUILD=$(RELEASE12_GUARD) ECO_TIMING_DATABASE=$(RELEASE12_START)/final.odb ECO_TIMING_STEP=after \
	  ECO_TIMING_CORNER=slow ECO_PLAN=$(ECO_FLOW)/plan.tcl ECO_TIMING_GUARD=$@ ECO_GUARD_SLACK=$(RELEASE12_GUARD_SLACK) \
	  $(OPENROAD) -threads 4 flow/eco_timing.tcl \
	  > $(RELEASE12_GUARD)/logs/guard_nets.log 2>&1 || { tail -20 $(RELEASE12_GUARD)/logs/guard_nets.log; rm -f $@; exit 1; }
	@grep "^ECO guarded nets" $(RELEASE12_GUARD)/logs/guard_nets.log

.PHONY: release12-guard
release12-guard: $(RELEASE12_GUARD)/guard_nets.txt

$(RELEASE12_FLOW)/final.odb: $(RELEASE12_FLOW)/plan.tcl $(ECO_STAMPS)/eco.hash $(RELEASE12_GUARD)/guard_nets.txt
	@mkdir -p $(RELEASE12_FLOW)/logs
	FLOW_BUILD=$(RELEASE12_FLOW) ECO_START=$(RELEASE12_START)/final.odb ECO_START_DEF=$(RELEASE12_START)/final.def \
	  ECO_PLAN=$(RELEASE12_FLOW)/plan.tcl ECO_GUARD_NETS=$(RELEASE12_GUARD)/guard_nets.txt ECO_GUARD_REACH=$(RELEASE12_GUARD_REACH) \
	  ECO_GUARD_BAND=$(RELEASE12_GUARD_BAND) \
	  FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_sync_loss.tcl \
	  > $(RELEASE12_FLOW)/logs/eco.log 2>&1 || (tail -20 $(RELEASE12_FLOW)/logs/eco.log; exit 1)
	@! grep -h "Error\|\[ERROR\|\[WARNING STA.*not found" $(RELEASE12_FLOW)/logs/eco.log
	@cat $(RELEASE12_FLOW)/reports/eco_change.txt | head -2

$(RELEASE12_FLOW)/final.v $(RELEASE12_FLOW)/final_pg.v $(RELEASE12_FLOW)/final.def: $(RELEASE12_FLOW)/final.odb ;

.PHONY: release12-plan release12-eco release12-timing
release12-plan: $(RELEASE12_FLOW)/plan.tcl
release12-eco: $(RELEASE12_FLOW)/final.odb

# Paths through the change before and after it, extracted, each corner in a
# session of its own; then the guarded nets' wire capacitance before and
# after, at the slow corner (flow/eco_guard_loads.py).
release12-timing: $(RELEASE12_FLOW)/final.odb $(RELEASE12_GUARD)/guard_nets.txt
	@for step in before after; do for corner in slow fast; do \
	  database=$$([ $$step = before ] && echo $(RELEASE12_START)/final.odb || echo $(RELEASE12_FLOW)/final.odb); \
	  FLOW_BUILD=$(RELEASE12_FLOW) ECO_TIMING_DATABASE=$$database ECO_TIMING_STEP=$$step ECO_TIMING_CORNER=$$corner \
	    ECO_PLAN=$(RELEASE12_FLOW)/plan.tcl $(OPENROAD) -threads 4 flow/eco_timing.tcl \
	    > $(RELEASE12_FLOW)/logs/eco_timing_$${step}_$$corner.log 2>&1 || { tail -20 $(RELEASE12_FLOW)/logs/eco_timing_$${step}_$$corner.log; exit 1; }; \
	  grep "^ECO timing" $(RELEASE12_FLOW)/logs/eco_timing_$${step}_$$corner.log; \
	done; done
	python3 flow/eco_guard_loads.py $(RELEASE12_FLOW)/eco_timing_before_slow.spef $(RELEASE12_FLOW)/eco_timing_after_slow.spef \
	  $(RELEASE12_GUARD)/guard_nets.txt > $(RELEASE12_FLOW)/reports/guard_loads.txt || { tail -30 $(RELEASE12_FLOW)/reports/guard_loads.txt; exit 1; }
	@tail -2 $(RELEASE12_FLOW)/reports/guard_loads.txt

# GDS
# As for release 1.1: the release's seal ring, and fill drawn again over the
# whole die from the new stream.
$(RELEASE12_FLOW)/stream.gds: $(RELEASE12_FLOW)/final.odb $(FLOW_BUILD)/sealring.gds $(FLOW_STAMPS)/stream.hash
	$(KLAYOUT) -zz -r flow/stream.py -rd design=$(RELEASE12_FLOW)/final.def \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd seal=$(FLOW_BUILD)/sealring.gds \
	  -rd top=$(TOP) -rd out=$@ -rd tech=$(KIT_TECH)/sg13g2.lyt \
	  > $(RELEASE12_FLOW)/logs/stream.log 2>&1 || (tail -20 $(RELEASE12_FLOW)/logs/stream.log; exit 1)
	@grep "^stream:" $(RELEASE12_FLOW)/logs/stream.log

$(RELEASE12_FLOW)/final.gds: $(RELEASE12_FLOW)/stream.gds $(FLOW_STAMPS)/fill.hash
	$(PYTHON_EXE) flow/fill.py $< $(TOP) $@ $(FILL_WORKERS) \
	  > $(RELEASE12_FLOW)/logs/fill.log 2>&1 || (tail -20 $(RELEASE12_FLOW)/logs/fill.log; exit 1)
	@cat $(RELEASE12_FLOW)/logs/fill.log

.PHONY: release12-gds release12-handoff release12-checks release12-signoff
release12-gds: $(RELEASE12_FLOW)/final.gds

# HAND-OFF VIEWS
RELEASE12_HANDOFF ?= $(RELEASE12_BUILD)/handoff
release12-handoff: $(RELEASE12_FLOW)/final.gds
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_SOURCE=$(RELEASE12_FLOW) HANDOFF_DIR=$(RELEASE12_HANDOFF) \
	  HANDOFF_LOGS=$(RELEASE12_FLOW)/logs HANDOFF_CHECK=$(RELEASE12_FLOW)/handoff_check

# OWN CHECKS
# The release's checks and bad inputs on release 1.2's database and final
# netlist, against release 1.2's synthesis and bench.
RELEASE12_CHECK_VARIABLES = LAYOUT_DATABASE=$(RELEASE12_FLOW)/final.odb LAYOUT_CHECKS=$(RELEASE12_FLOW)/layout_checks \
  SIM_NETLIST=$(RELEASE12_FLOW)/final.v SIM_SYNTH_NETLIST=$(RELEASE12_SYNTH)/synth.v \
  SCAN_REPORT=$(FLOW_BUILD)/reports/scan_chains.txt \
  POWER_DB=$(RELEASE12_FLOW)/final.odb SIM_CHECKS=$(RELEASE12_FLOW)/simchecks \
  SIM_PACKAGE=$(RELEASE12_SOURCE)/rtl/pipewort_pkg.sv SIM_BENCH=$(RELEASE12_SOURCE)/tb/pipewort_tb.sv

release12-checks: $(RELEASE12_FLOW)/final.odb
	$(MAKE) --no-print-directory -k layout-checks layout-checks-bad sim-checks test-mbist-faults-gl $(RELEASE12_CHECK_VARIABLES)

# SIGN-OFF
release12-signoff: models $(RELEASE12_FLOW)/final.gds
	signoff run $(RELEASE12_CONFIG) $(SIGNOFF_ARGS)
