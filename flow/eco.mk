# RELEASE 1.1 ECO
# The sync-loss clear of release 1.1 is a metal-only change on release 1.0's
# finished database, which FLOW_BUILD holds. The RTL and bench change is the
# patch in eco/, applied to a copy of rtl/, tb/ and design.json under
# ECO_BUILD. The patched RTL is synthesised as the release was, and
# flow/eco_plan.py derives the gate-level change from it.

ECO_BUILD ?= build/eco
ECO_PATCH := eco/sync_loss.patch
ECO_SOURCE := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_HANDOFF ?= $(ECO_BUILD)/handoff
ECO_CONFIG := signoff/pipewort_eco.toml

$(ECO_STAMPS)/source.hash: $(ECO_PATCH) design.json $(RTL_FILES) $(wildcard tb/*) FORCE
	$(content_stamp)

# ECO_PLAN_ARGS passes options to flow/eco_plan.py (such as
# "--buffer-clears 0,1,2,3,5"); they are part of the plan's stamp.
ECO_PLAN_ARGS ?=

$(ECO_STAMPS)/plan.hash: flow/eco_plan.py FORCE
	@mkdir -p $(dir $@)
	@(cat flow/eco_plan.py; echo "$(ECO_PLAN_ARGS)") | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/eco.hash: flow/eco_sync_loss.tcl flow/eco_kept_wires.py flow/libraries.tcl FORCE
	$(content_stamp)

# PATCHED COPY
# design.json of the copy names the copy's files; the bench's test data stay
# in tests/cases.
$(ECO_BUILD)/design.json: $(ECO_STAMPS)/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SOURCE)/design.json $(ECO_SOURCE)/ $@

# RESYNTHESIS
# The release's synthesis script on the patched copy; flow/eco_synth_names.py
# then names the flops that synthesis leaves numbered after the release
# netlist's, since equivalence pairs registers by name.
$(ECO_STAMPS)/names.hash: flow/eco_synth_names.py FORCE
	$(content_stamp)

$(ECO_SYNTH)/synth.v: $(ECO_BUILD)/design.json $(FLOW_STAMPS)/synth.hash $(FLOW_BUILD)/synth.v $(ECO_STAMPS)/names.hash
	@mkdir -p $(ECO_SYNTH)/logs
	FLOW_BUILD=$(ECO_SYNTH) DESIGN_JSON=$(ECO_BUILD)/design.json TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl \
	  > $(ECO_SYNTH)/logs/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/logs/synth.log; exit 1)
	@grep logic_cells $(ECO_SYNTH)/reports/synth_cells.txt
	mv $@ $(ECO_SYNTH)/synth_numbered.v
	python3 flow/eco_synth_names.py $(FLOW_BUILD)/synth.v $(ECO_SYNTH)/synth_numbered.v $@ \
	  > $(ECO_SYNTH)/reports/synth_names.txt || (cat $(ECO_SYNTH)/reports/synth_names.txt; rm -f $@; exit 1)
	@tail -1 $(ECO_SYNTH)/reports/synth_names.txt

# GATE-LEVEL CHANGE
$(ECO_FLOW)/plan.tcl: $(ECO_SYNTH)/synth.v $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/synth.v $(ECO_STAMPS)/plan.hash
	@mkdir -p $(ECO_FLOW)/reports
	python3 flow/eco_plan.py --final $(FLOW_BUILD)/final.v --synth $(FLOW_BUILD)/synth.v \
	  --patched $(ECO_SYNTH)/synth.v --def $(FLOW_BUILD)/final.def --plan $@ $(ECO_PLAN_ARGS) \
	  > $(ECO_FLOW)/reports/eco_plan.txt || (cat $(ECO_FLOW)/reports/eco_plan.txt; rm -f $@; exit 1)
	@tail -2 $(ECO_FLOW)/reports/eco_plan.txt

# ECO STAGE
# Spares joined, the changed nets routed and nothing else; it writes the
# database and netlists as the finishing stage does.
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/plan.tcl $(ECO_STAMPS)/eco.hash
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_BUILD=$(ECO_FLOW) ECO_START=$(FLOW_BUILD)/final.odb ECO_START_DEF=$(FLOW_BUILD)/final.def \
	  ECO_PLAN=$(ECO_FLOW)/plan.tcl FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_sync_loss.tcl \
	  > $(ECO_FLOW)/logs/eco.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/eco.log; exit 1)
	@! grep -h "Error\|\[ERROR\|\[WARNING STA.*not found" $(ECO_FLOW)/logs/eco.log
	@cat $(ECO_FLOW)/reports/eco_change.txt | head -2

$(ECO_FLOW)/final.v $(ECO_FLOW)/final_pg.v $(ECO_FLOW)/final.def: $(ECO_FLOW)/final.odb ;

# Paths through the change before and after it, extracted, each corner in a
# session of its own.
eco-timing: $(ECO_FLOW)/final.odb
	@for step in before after; do for corner in slow fast; do \
	  database=$$([ $$step = before ] && echo $(FLOW_BUILD)/final.odb || echo $(ECO_FLOW)/final.odb); \
	  FLOW_BUILD=$(ECO_FLOW) ECO_TIMING_DATABASE=$$database ECO_TIMING_STEP=$$step ECO_TIMING_CORNER=$$corner \
	    ECO_PLAN=$(ECO_FLOW)/plan.tcl $(OPENROAD) -threads 4 flow/eco_timing.tcl \
	    > $(ECO_FLOW)/logs/eco_timing_$${step}_$$corner.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/eco_timing_$${step}_$$corner.log; exit 1; }; \
	  grep "^ECO timing" $(ECO_FLOW)/logs/eco_timing_$${step}_$$corner.log; \
	done; done

# GDS
# The seal ring is the release's, since the die is the same. Fill is drawn
# again over the whole die from the new stream, which changes it only where
# the new wires stand.
$(ECO_FLOW)/stream.gds: $(ECO_FLOW)/final.odb $(FLOW_BUILD)/sealring.gds $(FLOW_STAMPS)/stream.hash
	$(KLAYOUT) -zz -r flow/stream.py -rd design=$(ECO_FLOW)/final.def \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd seal=$(FLOW_BUILD)/sealring.gds \
	  -rd top=$(TOP) -rd out=$@ -rd tech=$(KIT_TECH)/sg13g2.lyt \
	  > $(ECO_FLOW)/logs/stream.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/stream.log; exit 1)
	@grep "^stream:" $(ECO_FLOW)/logs/stream.log

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/stream.gds $(FLOW_STAMPS)/fill.hash
	$(PYTHON_EXE) flow/fill.py $< $(TOP) $@ $(FILL_WORKERS) \
	  > $(ECO_FLOW)/logs/fill.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/fill.log; exit 1)
	@cat $(ECO_FLOW)/logs/fill.log

.PHONY: eco-source eco-synth eco-plan eco-sync-loss eco-timing eco-gds eco-handoff eco-checks eco-ci
eco-source: $(ECO_BUILD)/design.json
eco-synth: $(ECO_SYNTH)/synth.v
eco-plan: $(ECO_FLOW)/plan.tcl
eco-sync-loss: $(ECO_FLOW)/final.odb
eco-gds: $(ECO_FLOW)/final.gds

# HAND-OFF VIEWS OF THE ECO
eco-handoff: $(ECO_FLOW)/final.gds
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_SOURCE=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF) \
	  HANDOFF_LOGS=$(ECO_FLOW)/logs HANDOFF_CHECK=$(ECO_FLOW)/handoff_check

# OWN CHECKS ON THE ECO DATABASE
# The same checks and bad inputs as the release's, on the ECO's database and
# final netlist; the scan report and the synthesised netlist that the checks
# compare with are the release's, since the ECO adds no flop.
ECO_CHECK_VARIABLES = LAYOUT_DATABASE=$(ECO_FLOW)/final.odb LAYOUT_CHECKS=$(ECO_FLOW)/layout_checks \
  SIM_NETLIST=$(ECO_FLOW)/final.v SIM_SYNTH_NETLIST=$(ECO_SYNTH)/synth.v SCAN_REPORT=$(FLOW_BUILD)/reports/scan_chains.txt \
  POWER_DB=$(ECO_FLOW)/final.odb SIM_CHECKS=$(ECO_FLOW)/simchecks \
  SIM_PACKAGE=$(ECO_SOURCE)/rtl/pipewort_pkg.sv SIM_BENCH=$(ECO_SOURCE)/tb/pipewort_tb.sv

eco-checks: $(ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory -k layout-checks layout-checks-bad sim-checks test-mbist-faults-gl $(ECO_CHECK_VARIABLES)

# CI PART OF THE ECO
eco-ci: models $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff/eco_ci
