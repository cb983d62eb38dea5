# GATE-LEVEL SIMULATION CHECKS
# Each -bad target feeds a faulty copy of the good input, and its check must fail.

SIM_NETLIST ?= $(FLOW_BUILD)/final.v
SIM_SYNTH_NETLIST ?= $(FLOW_BUILD)/synth.v
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt
POWER_DB ?= $(FLOW_BUILD)/final.odb
POWER_CORNER ?= typ
SIM_CHECKS ?= $(FLOW_BUILD)/simchecks
SIM_PACKAGE ?= rtl/pipewort_pkg.sv
SIM_BENCH ?= tb/pipewort_tb.sv

SIM_NAME = $(basename $(notdir $(SIM_NETLIST)))
SIM_WORK = $(SIM_CHECKS)/$(SIM_NAME)
SIM_MODELS = build/models/sg13g2_cells.v build/models/sg13g2_io.v sim/kit_models.f sim/sg13g2_slgcp_1.v \
  scripts/physical_cells.v

# The C++ of the whole netlist is compiled at -O1 to keep the build short.
VERILATOR_GATES = verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  -f sim/kit_models.f scripts/physical_cells.v

.PHONY: sim-checks check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad \
  check-idle-power check-idle-power-bad

sim-checks: check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad \
  check-idle-power check-idle-power-bad

# SCAN SHIFT
# The chain lengths come from the stitching report and must agree with the
# netlist to the cycle.
define scan_shift_model
	@mkdir -p $(@D)
	$(VERILATOR_GATES) $(1) scripts/scan_shift_tb.sv --top-module scan_shift_tb -Mdir $(@D) \
	  > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)
endef

define scan_shift_run
	@lengths=$$(awk '$$1 == "chain" && $$3 == "length" {printf "+length%s=%s ", $$2, $$4}' $(SCAN_REPORT)); \
	  test "$$(echo $$lengths | wc -w)" -eq 4 || { echo "no four chain lengths in $(SCAN_REPORT)"; exit 1; }; \
	  echo "$(1)/Vscan_shift_tb $$lengths"; \
	  $(1)/Vscan_shift_tb $$lengths > $(1).log 2>&1; \
	  echo "exit $$?" >> $(1).log
	@grep -v "^- " $(1).log | tail -12
endef

$(SIM_WORK)/scan/Vscan_shift_tb: $(SIM_NETLIST) scripts/scan_shift_tb.sv $(SIM_MODELS)
	$(call scan_shift_model,$(SIM_NETLIST))

check-scan-shift: $(SIM_WORK)/scan/Vscan_shift_tb
	$(call scan_shift_run,$(SIM_WORK)/scan)
	@grep -q "^SCAN PASS" $(SIM_WORK)/scan.log && grep -q "^exit 0" $(SIM_WORK)/scan.log \
	  && ! grep -q "SCAN FAIL" $(SIM_WORK)/scan.log

# Chains 0 and 3 swap their first flops. Where their lengths agree, only
# their own markers tell them apart.
$(SIM_WORK)/scan_bad.v: $(SIM_NETLIST) scripts/netlist_edit.py
	@mkdir -p $(@D)
	python3 scripts/netlist_edit.py swap-scan --chains 0,3 $< $@

$(SIM_WORK)/scan_bad/Vscan_shift_tb: $(SIM_WORK)/scan_bad.v scripts/scan_shift_tb.sv $(SIM_MODELS)
	$(call scan_shift_model,$(SIM_WORK)/scan_bad.v)

check-scan-shift-bad: $(SIM_WORK)/scan_bad/Vscan_shift_tb
	$(call scan_shift_run,$(SIM_WORK)/scan_bad)
	@grep -q "^SCAN FAIL chain 0 cycle" $(SIM_WORK)/scan_bad.log \
	  && grep -q "^SCAN FAIL chain 3 cycle" $(SIM_WORK)/scan_bad.log \
	  && ! grep -q "SCAN PASS" $(SIM_WORK)/scan_bad.log
	@echo "scan shift check failed on the swapped chains, as it must"

# FOUR-STATE RESET
# Icarus starts every register unknown. The Liberty models have no delays and
# capture by nonblocking assignment, so a clock tree cannot race the data.
XCHECK_MODES = func bist scan

define xcheck_model
$(SIM_CHECKS)/xcheck/$(basename $(notdir $(1))).vvp: $(1) scripts/reset_xcheck_tb.v $(SIM_MODELS)
	@mkdir -p $$(@D)
	iverilog -g2012 -o $$@ -s reset_xcheck_tb scripts/reset_xcheck_tb.v -f sim/kit_models.f \
	  scripts/physical_cells.v $(1) > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
endef

$(eval $(call xcheck_model,$(SIM_SYNTH_NETLIST)))
$(eval $(call xcheck_model,$(SIM_NETLIST)))
$(eval $(call xcheck_model,$(SIM_WORK)_reset_bad.v))

define xcheck_run
	@for model in $(1); do for mode in $(2); do \
	  vvp -n $$model +mode=$$mode > $$model.$$mode.log 2>&1; \
	  echo "exit $$?" >> $$model.$$mode.log; \
	  echo "$$model $$mode"; grep -v "finish called" $$model.$$mode.log | tail -3; \
	done; done
endef

check-reset-x: $(SIM_CHECKS)/xcheck/$(basename $(notdir $(SIM_SYNTH_NETLIST))).vvp \
    $(SIM_CHECKS)/xcheck/$(SIM_NAME).vvp
	$(call xcheck_run,$^,$(XCHECK_MODES))
	@for model in $^; do for mode in $(XCHECK_MODES); do \
	  grep -q "^XCHECK PASS" $$model.$$mode.log && grep -q "^exit 0" $$model.$$mode.log \
	    && ! grep -q "XCHECK FAIL" $$model.$$mode.log || { echo "FAIL $$model $$mode"; exit 1; }; \
	done; done

$(SIM_WORK)_reset_bad.v: $(SIM_NETLIST) scripts/netlist_edit.py
	@mkdir -p $(@D)
	python3 scripts/netlist_edit.py tie-reset --port host_irq $< $@

check-reset-x-bad: $(SIM_CHECKS)/xcheck/$(SIM_NAME)_reset_bad.vvp
	$(call xcheck_run,$<,func)
	@grep -q "^XCHECK FAIL .*host_irq is x" $<.func.log && ! grep -q "XCHECK PASS" $<.func.log
	@echo "reset check failed on the untied host_irq register, as it must"

# IDLE POWER
# The bench's workload run on the netlist gives both windows. A first run
# finds them, and one run for each window records its activity in SAIF.
$(SIM_WORK)/power/Vpower_window_tb: $(SIM_NETLIST) $(SIM_PACKAGE) $(SIM_BENCH) \
    scripts/power_window_tb.sv $(SIM_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR_GATES) --trace-saif --trace-underscore $(SIM_NETLIST) $(SIM_PACKAGE) $(SIM_BENCH) \
	  scripts/power_window_tb.sv --top-module power_window_tb -Mdir $(@D) \
	  > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)

POWER_RUN = $(SIM_WORK)/power/Vpower_window_tb +test=workload +period_ns=8.51

$(SIM_WORK)/windows.txt: $(SIM_WORK)/power/Vpower_window_tb
	$(POWER_RUN) > $(SIM_WORK)/workload_run.log 2>&1 || (tail -20 $(SIM_WORK)/workload_run.log; exit 1)
	@grep -v "^- " $(SIM_WORK)/workload_run.log | tail -8
	@grep -q "^BENCH PASS" $(SIM_WORK)/workload_run.log || { echo "workload run failed on the netlist"; exit 1; }
	grep -E "^FIGURE (workload|idle)_(from|to)_ns [0-9]+$$" $(SIM_WORK)/workload_run.log | cut -d" " -f2- > $@.new
	@test "$$(wc -l < $@.new)" -eq 4 || { echo "the workload run printed no four window figures"; exit 1; }
	mv $@.new $@

window_time = $$(awk '$$1 == "$(1)" {print $$2}' $(SIM_WORK)/windows.txt)

$(SIM_WORK)/workload.saif $(SIM_WORK)/idle.saif &: $(SIM_WORK)/windows.txt
	rm -f $(SIM_WORK)/workload.saif $(SIM_WORK)/idle.saif
	$(POWER_RUN) +window_from_ns=$(call window_time,workload_from_ns) +window_to_ns=$(call window_time,workload_to_ns) \
	  +saif=$(SIM_WORK)/workload.saif > $(SIM_WORK)/workload_window.log 2>&1 & \
	$(POWER_RUN) +window_from_ns=$(call window_time,idle_from_ns) +window_to_ns=$(call window_time,idle_to_ns) \
	  +saif=$(SIM_WORK)/idle.saif > $(SIM_WORK)/idle_window.log 2>&1; \
	idle=$$?; wait $$!; workload=$$?; \
	test $$idle -eq 0 -a $$workload -eq 0 || { echo "a window run failed"; exit 1; }
	@grep -q "^WINDOW END" $(SIM_WORK)/workload_window.log && grep -q "^WINDOW END" $(SIM_WORK)/idle_window.log
	@! grep -q "BENCH FAIL" $(SIM_WORK)/workload_window.log $(SIM_WORK)/idle_window.log

# idle_power.tcl reads the window times and files from the environment.
define idle_power_run
POWER_DB=$(POWER_DB) POWER_CORNER=$(POWER_CORNER) POWER_WORK=$(1) IDLE_LIMIT=0.15 \
	  SAIF_SCOPE=power_window_tb/bench/dut \
	  WORKLOAD_SAIF=$(SIM_WORK)/workload.saif \
	  WORKLOAD_FROM_NS=$(call window_time,workload_from_ns) WORKLOAD_TO_NS=$(call window_time,workload_to_ns) \
	  IDLE_SAIF=$(SIM_WORK)/$(2).saif \
	  IDLE_FROM_NS=$(call window_time,$(2)_from_ns) IDLE_TO_NS=$(call window_time,$(2)_to_ns) \
	  openroad -exit -no_init -threads 3 scripts/idle_power.tcl > $(1).log 2>&1
endef

check-idle-power: $(SIM_WORK)/workload.saif $(SIM_WORK)/idle.saif $(POWER_DB)
	@mkdir -p $(SIM_WORK)/power_$(POWER_CORNER)
	$(call idle_power_run,$(SIM_WORK)/power_$(POWER_CORNER),idle) || (tail -20 $(SIM_WORK)/power_$(POWER_CORNER).log; exit 1)
	@tail -6 $(SIM_WORK)/power_$(POWER_CORNER).log
	@grep -q "^IDLE POWER PASS" $(SIM_WORK)/power_$(POWER_CORNER).log

# The bad case takes the full-load window for the idle one.
check-idle-power-bad: $(SIM_WORK)/workload.saif $(POWER_DB)
	@mkdir -p $(SIM_WORK)/power_bad
	! $(call idle_power_run,$(SIM_WORK)/power_bad,workload)
	@tail -6 $(SIM_WORK)/power_bad.log
	@grep -q "^IDLE POWER FAIL" $(SIM_WORK)/power_bad.log
	@echo "idle power check failed on the full-load window, as it must"
