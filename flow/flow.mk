# PLACE AND ROUTE FLOW
# Each stage writes a checkpoint under FLOW_BUILD. A stage reruns only when the
# content of one of its inputs changes: every input is tracked by a stamp that
# holds its hash, and a stamp is rewritten only when the hash differs.

FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
OPENROAD ?= openroad -exit -no_init
YOSYS ?= yosys

# FLOOR PLAN SETTINGS
export CORE_UTILISATION ?= 53
# Cell growth from the synthesised netlist: the run of this flow at a growth
# of 1.63 grew the cells by 1.35 to placement and by 1.54 to the clock tree
# stage. At 1.53 the core is 2,298.24 um, the largest step of the 30.24 um
# core grid under the die goal, and run flow_d read 49.5% placed and 54.05%
# routed. At 1.48 (2,268 um) the sixth route read 55.62% routed.
export CELL_GROWTH ?= 1.53
export CORE_MIN_SIDE ?= 2030
export MACRO_HALO ?= 20
export MACRO_SPACING ?= 20
export NORTH_BAND ?= 250
export SOUTH_BAND ?= 430
export SAMPLE_BUFFER_ALIGN ?= centre
export SPI_REGION_WIDTH ?= 150
export SIGNAL_LAYERS ?= Metal1-TopMetal1

# PLACEMENT AND SCAN SETTINGS
export PLACE_DENSITY ?= 0.55
export SCAN_CHAINS ?= 4

# CLOCK TREE AND ROUTING SETTINGS
export CTS_BUFFER_DISTANCE ?= 250
export HOLD_MARGIN ?= 0.08
export ROUTE_THREADS ?= 8
# Passes with few markers are short, so the router may run on while it
# converges; the third route stopped at the eighth with 1,079 markers.
export ROUTE_END_ITERATION ?= 14
# Setup margin of the ECO stage's repair, against the coupling that fill adds
export ECO_SETUP_MARGIN ?= 0.2

export FLOW_BUILD
export DESIGN_JSON

FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_SETTINGS := CORE_UTILISATION CELL_GROWTH CORE_MIN_SIDE MACRO_HALO MACRO_SPACING \
  NORTH_BAND SOUTH_BAND SAMPLE_BUFFER_ALIGN SPI_REGION_WIDTH SIGNAL_LAYERS PLACE_DENSITY SCAN_CHAINS
LATE_SETTINGS := CTS_BUFFER_DISTANCE HOLD_MARGIN ROUTE_END_ITERATION
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)

# A stamp's file holds a hash of its inputs and changes only when they do.
define content_stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/rtl.hash: FORCE
	@mkdir -p $(dir $@)
	@cat $(DESIGN_JSON) $(RTL_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/settings.hash: FORCE
	@mkdir -p $(dir $@)
	@echo "$(foreach name,$(FLOW_SETTINGS),$(name)=$($(name)))" | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings of the clock tree and later stages, which the earlier stages don't read
$(FLOW_STAMPS)/late_settings.hash: FORCE
	@mkdir -p $(dir $@)
	@echo "$(foreach name,$(LATE_SETTINGS),$(name)=$($(name)))" | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/constraints.hash: constraints/func.sdc FORCE
	$(content_stamp)

$(FLOW_STAMPS)/place.hash: flow/place.tcl flow/spares.tcl flow/libraries.tcl FORCE
	$(content_stamp)

$(FLOW_STAMPS)/eco.hash: flow/eco.tcl flow/spare_topup.tcl flow/libraries.tcl FORCE
	$(content_stamp)

$(FLOW_STAMPS)/eco_settings.hash: FORCE
	@mkdir -p $(dir $@)
	@echo "ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)" | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/eco_second.hash: flow/eco_second.tcl flow/spare_topup.tcl flow/libraries.tcl FORCE
	$(content_stamp)

$(FLOW_STAMPS)/eco_round.hash: flow/eco_round.tcl flow/spare_topup.tcl flow/libraries.tcl FORCE
	$(content_stamp)

$(FLOW_STAMPS)/%.hash: flow/%.tcl flow/libraries.tcl FORCE
	$(content_stamp)

FORCE:

# STAGES
$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/rtl.hash $(FLOW_STAMPS)/synth.hash
	@mkdir -p $(FLOW_BUILD)/logs
	TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > $(FLOW_BUILD)/logs/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/synth.log; exit 1)
	@grep logic_cells $(FLOW_BUILD)/reports/synth_cells.txt

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_STAMPS)/floorplan.hash \
    $(FLOW_STAMPS)/constraints.hash $(FLOW_STAMPS)/settings.hash
	$(call run_stage,floorplan)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_STAMPS)/scan.hash
	$(call run_stage,scan)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/scan.odb $(FLOW_STAMPS)/pdn.hash
	$(call run_stage,pdn)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_STAMPS)/place.hash
	$(call run_stage,place)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/late_settings.hash
	$(call run_stage,cts)

$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/cts.odb $(FLOW_STAMPS)/groute.hash $(FLOW_STAMPS)/late_settings.hash
	$(call run_stage,groute)

# Detailed routing runs on more threads than the other stages.
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/groute.odb $(FLOW_STAMPS)/route.hash
	$(call run_stage,route,$(ROUTE_THREADS))

# The ECO stage repairs what extraction shows on the routed database.
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_STAMPS)/eco.hash $(FLOW_STAMPS)/eco_settings.hash
	$(call run_stage,eco,$(ROUTE_THREADS))

# The second round sizes what the first round's buffers drive once their
# wires are extracted, and mends clock-pin, macro-input and fanout limits.
$(FLOW_BUILD)/eco2.odb: $(FLOW_BUILD)/eco.odb $(FLOW_STAMPS)/eco_second.hash $(FLOW_STAMPS)/eco_settings.hash
	$(call run_stage,eco_second,$(ROUTE_THREADS))

# Later rounds run flow/eco_round.tcl, each on the round before it, with the
# settings named below (the script's comments give their meaning).
# A third round repairs what the second round's reroute left.
ECO3_SETTINGS := ECO_INPUT=eco2 ECO_OUTPUT=eco3
$(FLOW_BUILD)/eco3.odb: $(FLOW_BUILD)/eco2.odb $(FLOW_STAMPS)/eco_round.hash $(FLOW_STAMPS)/eco_settings.hash \
    $(FLOW_STAMPS)/eco3_settings.hash
	$(call run_stage,eco_round,$(ROUTE_THREADS),$(ECO3_SETTINGS),eco3)

# A fourth round gives every input of an SRAM on a net near the slew limit
# one buffer, and sizes to a wider setup margin, since the third round's
# reroute lost 0.165 ns on the worst path and pushed six SRAM inputs over
# their limit. It also narrows the core clock's spread to 0.55 ns.
ECO4_SETTINGS := ECO_INPUT=eco3 ECO_OUTPUT=eco4 ECO_MACRO_MARGIN=0.25 ECO_MACRO_GROUP=1 \
  ECO_ROUND_SETUP_MARGIN=0.3 ECO_SKEW_SPAN=0.55
$(FLOW_BUILD)/eco4.odb: $(FLOW_BUILD)/eco3.odb $(FLOW_STAMPS)/eco_round.hash $(FLOW_STAMPS)/eco_settings.hash \
    $(FLOW_STAMPS)/eco4_settings.hash
	$(call run_stage,eco_round,$(ROUTE_THREADS),$(ECO4_SETTINGS),eco4)

# A fifth round sizes without pin swaps: after a swap the extracted network
# of a net still ends on the pin that it had. A copy of the round with the
# fourth round's settings read the worst path at +0.178 ns before its reroute
# and -0.024 ns after it; without pin swaps the round read +0.053 ns before
# and +0.080 ns after (runs/eco_fifth.rst).
ECO5_SETTINGS := ECO_INPUT=eco4 ECO_OUTPUT=eco5 ECO_MACRO_MARGIN=0.25 ECO_MACRO_GROUP=1 \
  ECO_ROUND_SETUP_MARGIN=0.3 ECO_SIZING_MOVES=sizeup
$(FLOW_BUILD)/eco5.odb: $(FLOW_BUILD)/eco4.odb $(FLOW_STAMPS)/eco_round.hash $(FLOW_STAMPS)/eco_settings.hash \
    $(FLOW_STAMPS)/eco5_settings.hash
	$(call run_stage,eco_round,$(ROUTE_THREADS),$(ECO5_SETTINGS),eco5)

# A sixth round gives the clock tree's detour nets new global routes with
# TopMetal1 open to the clock (ECO_DETOUR_ROUTE), since on run flow_j 976
# sinks hung on 24 tree nets that went round the north row, and the latest
# sink stood at 6.266 ns (runs/clock_tree.rst); it narrows the spread of the
# other sinks to 0.55 ns as the fourth round did, and sizes as the fifth.
ECO6_SETTINGS := ECO_INPUT=eco5 ECO_OUTPUT=eco6 ECO_MACRO_MARGIN=0.25 ECO_MACRO_GROUP=1 \
  ECO_ROUND_SETUP_MARGIN=0.3 ECO_SIZING_MOVES=sizeup ECO_SKEW_SPAN=0.55 ECO_DETOUR_ROUTE=1
$(FLOW_BUILD)/eco6.odb: $(FLOW_BUILD)/eco5.odb $(FLOW_STAMPS)/eco_round.hash $(FLOW_STAMPS)/eco_settings.hash \
    $(FLOW_STAMPS)/eco6_settings.hash
	$(call run_stage,eco_round,$(ROUTE_THREADS),$(ECO6_SETTINGS),eco6)

# A seventh round narrows the spread of every sink to 0.55 ns, none left out
# as a detour (ECO_DETOUR_LIMIT), and puts a delay cell in front of a subtree
# that master swaps leave short (ECO_SKEW_INSERT): after the sixth round the
# code memory's first SRAM and the register banks behind it stood at 4.62 ns
# against a latest sink of 5.53 ns.
ECO7_SETTINGS := ECO_INPUT=eco6 ECO_OUTPUT=eco7 ECO_MACRO_MARGIN=0.25 ECO_MACRO_GROUP=1 \
  ECO_ROUND_SETUP_MARGIN=0.3 ECO_SIZING_MOVES=sizeup ECO_SKEW_SPAN=0.55 ECO_DETOUR_LIMIT=10 ECO_SKEW_INSERT=1
$(FLOW_BUILD)/eco7.odb: $(FLOW_BUILD)/eco6.odb $(FLOW_STAMPS)/eco_round.hash $(FLOW_STAMPS)/eco_settings.hash \
    $(FLOW_STAMPS)/eco7_settings.hash
	$(call run_stage,eco_round,$(ROUTE_THREADS),$(ECO7_SETTINGS),eco7)

$(FLOW_STAMPS)/eco%_settings.hash: FORCE
	@mkdir -p $(dir $@)
	@echo "$(ECO$*_SETTINGS)" | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage fails on an error, and on a constraint whose object is not found.
# Arguments: script, threads, settings for its environment, log name.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	$(3) FLOW_THREADS=$(or $(2),4) $(OPENROAD) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(or $(4),$(1)).log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/$(or $(4),$(1)).log; exit 1)
	@! grep -h "Error\|\[ERROR\|\[WARNING STA.*not found" $(FLOW_BUILD)/logs/$(or $(4),$(1)).log
endef

# FLOOR PLAN CHECK
# The bad case turns a macro and moves a cell into a halo; the check must
# fail on both.
check-floorplan: $(FLOW_BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/logs
	! CHECK_EDIT=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1
	grep "FAIL .* has orientation R90" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep "FAIL .* stands within" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep "FAIL utilisation" $(FLOW_BUILD)/logs/check_floorplan_bad.log

.PHONY: synth floorplan scan pdn place cts groute route eco eco2 eco3 eco4 eco5 eco6 eco7 check-floorplan check-floorplan-bad FORCE
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/groute.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
eco2: $(FLOW_BUILD)/eco2.odb
eco3: $(FLOW_BUILD)/eco3.odb
eco4: $(FLOW_BUILD)/eco4.odb
eco5: $(FLOW_BUILD)/eco5.odb
eco6: $(FLOW_BUILD)/eco6.odb
eco7: $(FLOW_BUILD)/eco7.odb
