# FINISHING, GDS AND HAND-OFF
# The finishing stage takes the routed checkpoint, or the ECO's when
# FINISH_INPUT=eco. Every script and the input checkpoint are tracked by a
# content stamp, as in the flow's own stages.

FINISH_INPUT ?= route
FINISH_THREADS ?= 3
FILL_WORKERS ?= 3
HANDOFF_DIR ?= build/handoff
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

export FINISH_INPUT
export HANDOFF_DIR

KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_TECH := $(KIT)/libs.tech/klayout/tech
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# The bond pad's layout is the platform's, since the kit has none in
# libs.ref; it matches the bond pad LEF that the floor plan places.
STREAM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach name,$(SRAM_NAMES),$(KIT)/libs.ref/sg13g2_sram/lef/$(name).lef)
STREAM_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
  $(foreach name,$(SRAM_NAMES),$(KIT)/libs.ref/sg13g2_sram/gds/$(name).gds)

$(FLOW_STAMPS)/finish_input.hash: $(FLOW_BUILD)/$(FINISH_INPUT).odb FORCE
	$(content_stamp)

$(FLOW_STAMPS)/stream.hash: flow/stream.py FORCE
	$(content_stamp)

$(FLOW_STAMPS)/fill.hash: flow/fill.py FORCE
	$(content_stamp)

$(FLOW_STAMPS)/handoff.hash: flow/handoff.tcl flow/timing_model.tcl flow/libraries.tcl \
    constraints/func.sdc FORCE
	$(content_stamp)

# FINISHING STAGE
# final.def and the netlists are written with final.odb.
$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/finish_input.hash $(FLOW_STAMPS)/finish.hash
	$(call run_stage,finish,$(FINISH_THREADS))
	@cat $(FLOW_BUILD)/reports/finish.txt

# The netlists are written with the database.
$(FLOW_BUILD)/final.v $(FLOW_BUILD)/final_pg.v $(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.odb ;

# SEAL RING
# The kit's script draws the ring at the die's size, from the DEF's die area.
$(FLOW_BUILD)/sealring.gds: $(FLOW_BUILD)/final.odb
	@awk '/^DIEAREA/ { if ($$3 != 0 || $$4 != 0) exit 1 }' $(FLOW_BUILD)/final.def || \
	  (echo "the die does not start at the origin"; exit 1)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT)/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz \
	  -r $(KIT_TECH)/scripts/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(FLOW_BUILD)/final.def) \
	  -rd height=$$(awk '/^DIEAREA/ { print $$8 / 1000 }' $(FLOW_BUILD)/final.def) \
	  -rd output=$@ > $(FLOW_BUILD)/logs/sealring.log 2>&1 || (cat $(FLOW_BUILD)/logs/sealring.log; exit 1)

# GDS
$(FLOW_BUILD)/stream.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/sealring.gds $(FLOW_STAMPS)/stream.hash
	$(KLAYOUT) -zz -r flow/stream.py -rd design=$(FLOW_BUILD)/final.def \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd seal=$(FLOW_BUILD)/sealring.gds \
	  -rd top=$(TOP) -rd out=$@ -rd tech=$(KIT_TECH)/sg13g2.lyt \
	  > $(FLOW_BUILD)/logs/stream.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/stream.log; exit 1)
	@grep "^stream:" $(FLOW_BUILD)/logs/stream.log

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/stream.gds $(FLOW_STAMPS)/fill.hash
	$(PYTHON_EXE) flow/fill.py $< $(TOP) $@ $(FILL_WORKERS) \
	  > $(FLOW_BUILD)/logs/fill.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/fill.log; exit 1)
	@cat $(FLOW_BUILD)/logs/fill.log

# HAND-OFF VIEWS
handoff: $(FLOW_BUILD)/final.gds $(FLOW_STAMPS)/handoff.hash
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/pipewort_chip.gds
	cp $(FLOW_BUILD)/final.v $(HANDOFF_DIR)/pipewort_chip.v
	cp $(FLOW_BUILD)/final_pg.v $(HANDOFF_DIR)/pipewort_chip_pg.v
	cp constraints/func.sdc constraints/shift.sdc constraints/bist.sdc $(HANDOFF_DIR)/
	$(call run_stage,handoff,$(FINISH_THREADS))
	$(MAKE) --no-print-directory handoff-timing CORNER=slow
	$(MAKE) --no-print-directory handoff-timing CORNER=fast
	ls -l $(HANDOFF_DIR)

handoff-timing:
	CORNER=$(CORNER) FLOW_THREADS=$(FINISH_THREADS) $(OPENROAD) flow/timing_model.tcl \
	  > $(FLOW_BUILD)/logs/timing_model_$(CORNER).log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/timing_model_$(CORNER).log; exit 1)
	@! grep -h "\[ERROR" $(FLOW_BUILD)/logs/timing_model_$(CORNER).log
	test -s $(HANDOFF_DIR)/pipewort_chip_$(CORNER).lib

# BAD CASE
# A pad moved against its neighbour must stop the stage, and the gap that it
# leaves must be filled.
finish-bad: $(FLOW_STAMPS)/finish_input.hash
	@mkdir -p $(FLOW_BUILD)/logs
	! FINISH_EDIT=tests/cases/finish_bad.tcl FLOW_THREADS=$(FINISH_THREADS) $(OPENROAD) flow/finish.tcl \
	  > $(FLOW_BUILD)/logs/finish_bad.log 2>&1
	grep "pads abut without a filler between them: u_pad_test_scan_en u_pad_vss_south_0" \
	  $(FLOW_BUILD)/logs/finish_bad.log
	grep "filled with 2 I/O fillers" $(FLOW_BUILD)/logs/finish_bad.log

.PHONY: finish gds handoff handoff-timing finish-bad picture
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# LAYOUT PICTURE
# The README's picture of the finished DEF; generated, and committed with
# this rule and flow/picture.py.
picture: $(FLOW_BUILD)/final.def
	$(KLAYOUT) -zz -r flow/picture.py -rd design=$(FLOW_BUILD)/final.def \
	  -rd lefs="$(STREAM_LEFS)" -rd picture=runs/route.png
