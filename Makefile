SHELL := /bin/bash
TOP := pipewort_chip
CONFIG := signoff/pipewort.toml
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IO_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export TMPDIR := /tmp

.PHONY: all models lint ci ci-signoff early test-mbist-faults signoff signoff-eco signoff-release proof-regs-window

all: place

# SIMULATION MODELS
# Cells and pads are simulated from their Liberty functions; the clock gate has its own model in sim/.
models: build/models/sg13g2_cells.v build/models/sg13g2_io.v

build/models/sg13g2_cells.v: $(STDCELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(STDCELL_LIB); write_verilog -noattr $@"

# Verilator applies a pull-up only to a three-state driver that drives the
# port itself: behind the intermediate wire that read_liberty gives, a
# released spi_miso read 0. opt_clean -purge joins the two.
build/models/sg13g2_io.v: $(IO_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(IO_LIB); opt_clean -purge; write_verilog -noattr $@"

lint: models
	verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps -f sim/kit_models.f $(RTL) --top-module $(TOP)

# CONTINUOUS INTEGRATION
ci: ci-signoff eco-ci release12-ci place early check-floorplan check-floorplan-bad check-pad-load check-pad-load-bad

ci-signoff: models
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

early: place
	signoff run $(CONFIG) --early build/flow/place.odb

# FULL SIGN-OFF
# Release 1.2: rebuilds release 1.0 from a clean checkout to its finished
# database and GDS, applies release 1.1's ECO (flow/eco.mk) and release 1.2's
# ECO on it (flow/release12.mk), then runs release 1.2's sign-off
# configuration with SIGNOFF_ARGS and, beside it, release 1.2's hand-off
# views, the timing of the paths through its change and every own check and
# its bad input on its database and netlist, whose output goes to
# build/own_checks.log and is printed at the end. Every step runs even after
# a failure, and the target fails if any of them failed.
# SIGNOFF_ARGS passes options to the sign-off command, such as "-j 8 --record".
SIGNOFF_ARGS ?= --record
signoff: models
	$(MAKE) gds eco-gds release12-gds
	status=0; \
	$(MAKE) -k release12-handoff release12-timing release12-checks check-floorplan check-floorplan-bad \
	  > build/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(RELEASE12_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || { status=1; echo "own checks: FAIL"; }; \
	cat build/own_checks.log; \
	exit $$status

# Release 1.1 alone: the same on its ECO database, with its configuration.
signoff-eco: models
	$(MAKE) gds eco-gds
	status=0; \
	$(MAKE) -k eco-handoff eco-timing eco-checks check-floorplan check-floorplan-bad > build/own_checks_eco.log 2>&1 & checks=$$!; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || { status=1; echo "own checks: FAIL"; }; \
	cat build/own_checks_eco.log; \
	exit $$status

# Release 1.0 alone: its configuration and own checks on its own database.
signoff-release: models
	$(MAKE) gds handoff
	status=0; \
	$(MAKE) -k layout-checks layout-checks-bad sim-checks test-mbist-faults-gl check-floorplan check-floorplan-bad \
	  > build/own_checks_release.log 2>&1 & checks=$$!; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || { status=1; echo "own checks: FAIL"; }; \
	cat build/own_checks_release.log; \
	exit $$status

-include flow/flow.mk
-include flow/finish.mk
-include flow/eco.mk
-include flow/release12.mk
-include scripts/sim_checks.mk
-include scripts/layout_checks.mk
-include scripts/regress.mk
-include scripts/mbist_faults_gl.mk

# DIRECTED TESTS
# The BIST fault bench corrupts read data of chosen macros, which the top-level bench cannot reach.
test-mbist-faults: models
	mkdir -p build/tests/mbist_fault
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  -f sim/kit_models.f $(RTL) tests/mbist_fault_tb.sv --top-module mbist_fault_tb -Mdir build/tests/mbist_fault
	build/tests/mbist_fault/Vmbist_fault_tb

# PROOFS
# The register unit's window requests are one-hot once reset has acted.
proof-regs-window:
	sby -f -d build/proof/regs_window tb/regs_window_proof.sby prove
