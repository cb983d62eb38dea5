# LAYOUT CHECKS
# Spare-cell reach, utilisation, clock skew and BIST-mode IR drop, each on
# LAYOUT_DATABASE (the finished layout unless given). A check exits non-zero
# on a miss and when it cannot run. The checks do not rebuild the database.
# Each -bad target writes a broken copy under LAYOUT_CHECKS and must see its
# check fail for the stated reason.

LAYOUT_DATABASE ?= $(FLOW_BUILD)/final.odb
LAYOUT_CHECKS ?= $(FLOW_BUILD)/layout_checks

define layout_check
	@mkdir -p $(LAYOUT_CHECKS)
	set -o pipefail; CHECK_DATABASE=$(LAYOUT_DATABASE) CHECK_REPORTS=$(LAYOUT_CHECKS) \
	  $(OPENROAD) scripts/$(1).tcl 2>&1 | tee $(LAYOUT_CHECKS)/$(1).log
endef

check-spares:
	$(call layout_check,check_spares)

check-utilisation:
	$(call layout_check,check_utilisation)

# Each mode and corner runs in a session of its own, and all run before the
# verdict.
check-skew:
	@mkdir -p $(LAYOUT_CHECKS)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  CHECK_DATABASE=$(LAYOUT_DATABASE) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OPENROAD) scripts/check_skew.tcl \
	    > $(LAYOUT_CHECKS)/check_skew_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -A 60 "mode) at the" $(LAYOUT_CHECKS)/check_skew_$${mode}_$$corner.log || tail -20 $(LAYOUT_CHECKS)/check_skew_$${mode}_$$corner.log; \
	done; done; exit $$status

check-bist-ir:
	$(call layout_check,bist_ir)

# Signal wires of the routed database stay on Metal1 to TopMetal1. This stands
# in for sign-off's routing layer item, which counts the kit's bond pads.
check-wire-layers:
	$(call layout_check,check_wire_layers)

# Capacitance of every pin in every mode at the slow, typical and fast
# corners. It stands in for sign-off's capacitance items, which are on the
# pending list whole because of one pad. Each mode and corner runs in a
# session of its own, and all run before the verdict.
check-capacitance:
	@mkdir -p $(LAYOUT_CHECKS)
	status=0; for corner in slow typ fast; do for mode in func shift bist; do \
	  CHECK_DATABASE=$(LAYOUT_DATABASE) CHECK_REPORTS=$(LAYOUT_CHECKS) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    $(OPENROAD) -threads 2 scripts/check_capacitance.tcl > $(LAYOUT_CHECKS)/check_capacitance_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E "^($$mode mode|FAIL|capacitance check)" $(LAYOUT_CHECKS)/check_capacitance_$${mode}_$$corner.log \
	    || tail -20 $(LAYOUT_CHECKS)/check_capacitance_$${mode}_$$corner.log; \
	done; done; \
	if [ $$status = 0 ]; then echo "capacitance check, every mode and corner: PASS"; else echo "capacitance check, every mode and corner: FAIL"; fi; \
	exit $$status

# The pad load check reads the constraints, the chip top and the IO Liberty,
# not the database.
check-pad-load:
	@mkdir -p $(LAYOUT_CHECKS)
	set -o pipefail; python3 scripts/check_pad_load.py 2>&1 | tee $(LAYOUT_CHECKS)/check_pad_load.log

# BAD INPUTS
# Spares: the groups in the west half of the core are deleted.
check-spares-bad:
	@mkdir -p $(LAYOUT_CHECKS)
	CHECK_DATABASE=$(LAYOUT_DATABASE) BAD_DATABASE=$(LAYOUT_CHECKS)/spares_bad.odb \
	  $(OPENROAD) tests/cases/spares_bad.tcl > $(LAYOUT_CHECKS)/spares_bad_edit.log 2>&1
	! CHECK_DATABASE=$(LAYOUT_CHECKS)/spares_bad.odb $(OPENROAD) scripts/check_spares.tcl \
	  > $(LAYOUT_CHECKS)/check_spares_bad.log 2>&1
	grep "spare check: FAIL" $(LAYOUT_CHECKS)/check_spares_bad.log

# Utilisation: every third logic cell is deleted.
check-utilisation-bad:
	@mkdir -p $(LAYOUT_CHECKS)
	CHECK_DATABASE=$(LAYOUT_DATABASE) BAD_DATABASE=$(LAYOUT_CHECKS)/utilisation_bad.odb \
	  $(OPENROAD) tests/cases/utilisation_bad.tcl > $(LAYOUT_CHECKS)/utilisation_bad_edit.log 2>&1
	! CHECK_DATABASE=$(LAYOUT_CHECKS)/utilisation_bad.odb $(OPENROAD) scripts/check_utilisation.tcl \
	  > $(LAYOUT_CHECKS)/check_utilisation_bad.log 2>&1
	grep "utilisation check: FAIL" $(LAYOUT_CHECKS)/check_utilisation_bad.log

# Skew: a detour of six delay cells behind one leaf buffer of the core
# clock's tree, and in a second copy behind one of the sample clock's.
check-skew-bad:
	@mkdir -p $(LAYOUT_CHECKS)
	CHECK_DATABASE=$(LAYOUT_DATABASE) BAD_DATABASE=$(LAYOUT_CHECKS)/skew_bad.odb \
	  $(OPENROAD) tests/cases/skew_bad.tcl > $(LAYOUT_CHECKS)/skew_bad_edit.log 2>&1
	! CHECK_DATABASE=$(LAYOUT_CHECKS)/skew_bad.odb CHECK_CORNER=slow $(OPENROAD) scripts/check_skew.tcl \
	  > $(LAYOUT_CHECKS)/check_skew_bad.log 2>&1
	grep "skew check (func, slow): FAIL" $(LAYOUT_CHECKS)/check_skew_bad.log
	grep "^latest" $(LAYOUT_CHECKS)/check_skew_bad.log
	CHECK_DATABASE=$(LAYOUT_DATABASE) BAD_DATABASE=$(LAYOUT_CHECKS)/skew_bad_sample.odb \
	  BAD_BUFFER='clkbuf_*sample_clk_root' \
	  $(OPENROAD) tests/cases/skew_bad.tcl > $(LAYOUT_CHECKS)/skew_bad_sample_edit.log 2>&1
	! CHECK_DATABASE=$(LAYOUT_CHECKS)/skew_bad_sample.odb CHECK_CORNER=slow $(OPENROAD) scripts/check_skew.tcl \
	  > $(LAYOUT_CHECKS)/check_skew_bad_sample.log 2>&1
	grep "skew check (func, slow): FAIL" $(LAYOUT_CHECKS)/check_skew_bad_sample.log
	grep -E "^sample_clk: .* skew [1-9]" $(LAYOUT_CHECKS)/check_skew_bad_sample.log

# BIST IR: each rail fed at one pad only.
check-bist-ir-bad:
	@mkdir -p $(LAYOUT_CHECKS)/bist_ir_bad
	! CHECK_DATABASE=$(LAYOUT_DATABASE) CHECK_REPORTS=$(LAYOUT_CHECKS)/bist_ir_bad \
	  CHECK_SOURCES=tests/cases/bist_ir_one_pad $(OPENROAD) scripts/bist_ir.tcl \
	  > $(LAYOUT_CHECKS)/bist_ir_bad.log 2>&1
	grep "VDD feed points 1," $(LAYOUT_CHECKS)/bist_ir_bad.log
	grep "FAIL VDD drop" $(LAYOUT_CHECKS)/bist_ir_bad.log

# Wire layers: one signal net gains a TopMetal2 segment.
check-wire-layers-bad:
	@mkdir -p $(LAYOUT_CHECKS)
	! CHECK_DATABASE=$(LAYOUT_DATABASE) CHECK_EDIT=tests/cases/wire_layers_bad.tcl \
	  $(OPENROAD) scripts/check_wire_layers.tcl > $(LAYOUT_CHECKS)/check_wire_layers_bad.log 2>&1
	grep "^FAIL net host_ack has wire on TopMetal2" $(LAYOUT_CHECKS)/check_wire_layers_bad.log
	grep "wire layer check: FAIL" $(LAYOUT_CHECKS)/check_wire_layers_bad.log

# Capacitance: a 1 pF wire load on the net of the SPI request flop, and in a
# second run a 16 pF board load on host_ack, whose pad's tables end at 15 pF.
check-capacitance-bad:
	@mkdir -p $(LAYOUT_CHECKS)
	! CHECK_DATABASE=$(LAYOUT_DATABASE) CHECK_REPORTS=$(LAYOUT_CHECKS) CHECK_EDIT=tests/cases/capacitance_bad.tcl \
	  $(OPENROAD) -threads 2 scripts/check_capacitance.tcl > $(LAYOUT_CHECKS)/check_capacitance_bad.log 2>&1
	grep "^FAIL u_core.u_spi.req_reg/Q .* (max_capacitance)$$" $(LAYOUT_CHECKS)/check_capacitance_bad.log
	grep "^capacitance check: FAIL$$" $(LAYOUT_CHECKS)/check_capacitance_bad.log
	! CHECK_DATABASE=$(LAYOUT_DATABASE) CHECK_REPORTS=$(LAYOUT_CHECKS) CHECK_EDIT=tests/cases/capacitance_bad.tcl \
	  BAD_PORT=host_ack $(OPENROAD) -threads 2 scripts/check_capacitance.tcl > $(LAYOUT_CHECKS)/check_capacitance_bad_pad.log 2>&1
	grep "^FAIL u_pad_host_ack/pad 16\.[0-9]* pF over 15\.0000 pF (sg13g2_IOPadOut16mA tables)$$" \
	  $(LAYOUT_CHECKS)/check_capacitance_bad_pad.log
	grep "^capacitance check: FAIL$$" $(LAYOUT_CHECKS)/check_capacitance_bad_pad.log

# Pad load: spi_miso carries 12 pF, over the 10 pF tables of its tri-state pad.
check-pad-load-bad:
	@mkdir -p $(LAYOUT_CHECKS)
	! python3 scripts/check_pad_load.py --sdc tests/cases/pad_load_bad.sdc \
	  > $(LAYOUT_CHECKS)/check_pad_load_bad.log 2>&1
	grep -E "^spi_miso .* FAIL$$" $(LAYOUT_CHECKS)/check_pad_load_bad.log
	grep "^PAD LOAD CHECK FAIL$$" $(LAYOUT_CHECKS)/check_pad_load_bad.log

.PHONY: layout-checks layout-checks-bad check-spares check-utilisation check-skew check-bist-ir \
  check-spares-bad check-utilisation-bad check-skew-bad check-bist-ir-bad check-pad-load check-pad-load-bad \
  check-wire-layers check-wire-layers-bad check-capacitance check-capacitance-bad
layout-checks: check-spares check-utilisation check-skew check-bist-ir check-pad-load check-wire-layers \
  check-capacitance
layout-checks-bad: check-spares-bad check-utilisation-bad check-skew-bad check-bist-ir-bad check-pad-load-bad \
  check-wire-layers-bad check-capacitance-bad
