# RELEASE 1.2 SOURCES
# Release 1.2 mends the short-RLM restart and the clock gates that closed on
# a unit with work in flight. Its RTL and bench change is a second patch,
# applied after release 1.1's to a copy under ECO2_BUILD.

ECO2_BUILD ?= build/eco2
ECO2_PATCHES := eco/sync_loss.patch eco/restart_and_stop.patch
ECO2_SOURCE := $(ECO2_BUILD)/src
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_CONFIG := signoff/pipewort_eco2.toml

$(ECO2_STAMPS)/source.hash: $(ECO2_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*) FORCE
	$(content_stamp)

# PATCHED COPY
$(ECO2_BUILD)/design.json: $(ECO2_STAMPS)/source.hash
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb design.json $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO2_SOURCE)/design.json $(ECO2_SOURCE)/ $@

.PHONY: eco2-source eco2-ci
eco2-source: $(ECO2_BUILD)/design.json

# CI PART OF RELEASE 1.2
eco2-ci: models $(ECO2_BUILD)/design.json
	signoff run $(ECO2_CONFIG) --only design,bench --out build/signoff/eco2_ci
