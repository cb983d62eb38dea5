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
