# MEMORY BIST FAULTS ON THE NETLIST
# The bench forces stuck-at bits on the macros' read data nets of the netlist
# that sim_checks.mk simulates, and is built the same way.
MBIST_GL_WORK = $(SIM_CHECKS)/mbist_fault_gl

.PHONY: test-mbist-faults-gl

$(MBIST_GL_WORK)/Vmbist_fault_gl_tb: $(SIM_NETLIST) tests/mbist_fault_gl_tb.sv $(SIM_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR_GATES) $(SIM_NETLIST) tests/mbist_fault_gl_tb.sv --top-module mbist_fault_gl_tb -Mdir $(@D) \
	  > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)

test-mbist-faults-gl: $(MBIST_GL_WORK)/Vmbist_fault_gl_tb
	$< > $(MBIST_GL_WORK).log 2>&1; echo "exit $$?" >> $(MBIST_GL_WORK).log
	@grep -v "^- " $(MBIST_GL_WORK).log
	@grep -q "^MBIST GL PASS" $(MBIST_GL_WORK).log && grep -q "^exit 0" $(MBIST_GL_WORK).log
