# FINISHING, GDS AND HAND-OFF
# The finishing stage takes the seventh ECO round's checkpoint, or an earlier
# one with FINISH_INPUT=eco6, eco5, eco4, eco3, eco2, eco or route. Every script and the input
# checkpoint are tracked by a content stamp, as in the flow's own stages.

FINISH_INPUT ?= eco7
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
# The views are read from HANDOFF_SOURCE, the flow's own folder unless
# another finished run is named; such a run is read and never rebuilt.
# Logs go to FLOW_BUILD, and what the hand-off check needs to HANDOFF_CHECK.
HANDOFF_SOURCE ?= $(FLOW_BUILD)
HANDOFF_CHECK ?= $(FLOW_BUILD)/handoff_check
HANDOFF_LOGS ?= $(FLOW_BUILD)/logs
export HANDOFF_SOURCE
export HANDOFF_CHECK

handoff: $(HANDOFF_SOURCE)/final.gds
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_CHECK)
	cp $(HANDOFF_SOURCE)/final.gds $(HANDOFF_DIR)/pipewort_chip.gds
	cp $(HANDOFF_SOURCE)/final.v $(HANDOFF_DIR)/pipewort_chip.v
	cp $(HANDOFF_SOURCE)/final_pg.v $(HANDOFF_DIR)/pipewort_chip_pg.v
	@mkdir -p $(HANDOFF_LOGS)
	FLOW_THREADS=$(FINISH_THREADS) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/handoff.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/handoff.log; exit 1)
	@! grep -h "Error\|\[ERROR\|\[WARNING STA.*not found" $(HANDOFF_LOGS)/handoff.log
	for corner in slow typ fast; do \
	  $(MAKE) --no-print-directory handoff-timing CORNER=$$corner MODE=func || exit 1; \
	done
	for mode in shift bist; do \
	  $(MAKE) --no-print-directory handoff-timing CORNER=slow MODE=$$mode || exit 1; \
	done
	$(MAKE) --no-print-directory pinout PINOUT_DATABASE=$(HANDOFF_SOURCE)/final.odb PINOUT_FILE=$(HANDOFF_DIR)/pinout.rst
	ls -l $(HANDOFF_DIR)

# One session for each corner and mode. The func sessions write the Liberty
# view of their corner and the reference of the Liberty check, and the slow
# sessions the SDC of their mode.
handoff-timing:
	@mkdir -p $(HANDOFF_LOGS)
	CORNER=$(CORNER) MODE=$(MODE) FLOW_THREADS=$(FINISH_THREADS) $(OPENROAD) flow/timing_model.tcl \
	  > $(HANDOFF_LOGS)/handoff_$(MODE)_$(CORNER).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/handoff_$(MODE)_$(CORNER).log; exit 1)
	@! grep -h "Error\|\[ERROR\|\[WARNING STA.*not found" $(HANDOFF_LOGS)/handoff_$(MODE)_$(CORNER).log
	@if [ $(MODE) = func ]; then test -s $(HANDOFF_DIR)/pipewort_chip_$(CORNER).lib; fi
	@if [ $(MODE) = func ]; then test -s $(HANDOFF_CHECK)/port_slack_$(CORNER).txt; fi
	@if [ $(CORNER) = slow ]; then test -s $(HANDOFF_DIR)/$(MODE).sdc; fi

# HAND-OFF CHECK
# The LEF against the GDS's die box and labels, and each corner's Liberty
# view, timed as a black box, against the flat layout's port slacks. Every
# part runs, and the target fails if any of them failed.
STREAM_MAP := $(KIT_TECH)/sg13g2.map

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); box = top.dbbox(); \
	  print("die", box.left, box.bottom, box.right, box.top); \
	  print("\n".join(f"label {layout.get_info(index).layer}/{layout.get_info(index).datatype} {text.text_string} {text.text_dpos.x} {text.text_dpos.y}" \
	    for index in layout.layer_indexes() for text in top.shapes(index).each(db.Shapes.STexts)))' \
	  $(HANDOFF_DIR)/pipewort_chip.gds > $(HANDOFF_CHECK)/gds_labels.txt
	status=0; \
	CHECK_LEF=$(HANDOFF_DIR)/pipewort_chip.lef GDS_LABELS=$(HANDOFF_CHECK)/gds_labels.txt STREAM_MAP=$(STREAM_MAP) \
	  $(OPENROAD) flow/handoff.tcl > $(HANDOFF_CHECK)/lef_check.log 2>&1 || status=1; \
	grep "^FAIL\|^die\|LEF CHECK" $(HANDOFF_CHECK)/lef_check.log || status=1; \
	for corner in slow typ fast; do \
	  CHECK_LIBERTY=$(HANDOFF_DIR)/pipewort_chip_$$corner.lib CORNER=$$corner FLOW_THREADS=1 \
	    $(OPENROAD) flow/timing_model.tcl > $(HANDOFF_CHECK)/liberty_check_$$corner.log 2>&1 || status=1; \
	  grep "^FAIL\|^PASS\|^NOT COMPARED\|corner:\|LIBERTY CHECK" $(HANDOFF_CHECK)/liberty_check_$$corner.log || status=1; \
	done; \
	exit $$status

# The bad LEF has the bond pad of spi_miso moved 10 um along the east edge,
# and the slow corner is checked against the fast view, the fault that a
# session with several corners loaded made.
handoff-check-bad:
	@mkdir -p $(HANDOFF_CHECK)/bad
	awk '/PIN spi_miso/ { pin = 1 } pin && /^ *RECT/ { $$3 += 10; $$5 += 10; pin = 0 } { print }' \
	  $(HANDOFF_DIR)/pipewort_chip.lef > $(HANDOFF_CHECK)/bad/pipewort_chip.lef
	! CHECK_LEF=$(HANDOFF_CHECK)/bad/pipewort_chip.lef GDS_LABELS=$(HANDOFF_CHECK)/gds_labels.txt STREAM_MAP=$(STREAM_MAP) \
	  $(OPENROAD) flow/handoff.tcl > $(HANDOFF_CHECK)/bad/lef_check.log 2>&1
	grep "^FAIL pin spi_miso" $(HANDOFF_CHECK)/bad/lef_check.log
	grep "^LEF CHECK FAIL" $(HANDOFF_CHECK)/bad/lef_check.log
	! CHECK_LIBERTY=$(HANDOFF_DIR)/pipewort_chip_fast.lib CORNER=slow FLOW_THREADS=1 \
	  $(OPENROAD) flow/timing_model.tcl > $(HANDOFF_CHECK)/bad/liberty_check.log 2>&1
	grep "^FAIL port" $(HANDOFF_CHECK)/bad/liberty_check.log
	grep "^LIBERTY CHECK FAIL" $(HANDOFF_CHECK)/bad/liberty_check.log

# PINOUT
# doc/pinout.rst is generated from the finished database and committed.
PINOUT_DATABASE ?= $(FLOW_BUILD)/final.odb
PINOUT_FILE ?= doc/pinout.rst

pinout:
	PINOUT_DATABASE=$(PINOUT_DATABASE) PINOUT_FILE=$(PINOUT_FILE) $(OPENROAD) scripts/pinout.tcl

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

.PHONY: finish gds handoff handoff-timing handoff-check handoff-check-bad pinout finish-bad picture
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# LAYOUT PICTURE AND CONGESTION MAP
# The README's picture is drawn from the finished database, and the
# congestion map from the gcell usage that the global router leaves in its
# checkpoint. Both are generated by flow/picture.tcl and flow/picture.py and
# committed.
PICTURE_DATABASE ?= $(FLOW_BUILD)/final.odb
PICTURE ?= runs/route.png
CONGESTION_DATABASE ?= $(FLOW_BUILD)/groute.odb
CONGESTION_MAP ?= runs/congestion.png
PICTURE_WORK ?= $(FLOW_BUILD)/picture

picture: $(PICTURE_DATABASE)
	@mkdir -p $(PICTURE_WORK)
	PICTURE_KIND=layout PICTURE_DATABASE=$< PICTURE_BOXES=$(PICTURE_WORK)/layout.txt \
	  $(OPENROAD) -threads 1 flow/picture.tcl > $(PICTURE_WORK)/layout.log 2>&1 || (tail -20 $(PICTURE_WORK)/layout.log; exit 1)
	@grep "^picture:" $(PICTURE_WORK)/layout.log
	$(PYTHON_EXE) flow/picture.py layout $(PICTURE_WORK)/layout.txt $(PICTURE)

congestion-map: $(CONGESTION_DATABASE)
	@mkdir -p $(PICTURE_WORK)
	PICTURE_KIND=congestion PICTURE_DATABASE=$< PICTURE_BOXES=$(PICTURE_WORK)/congestion.txt \
	  $(OPENROAD) -threads 1 flow/picture.tcl > $(PICTURE_WORK)/congestion.log 2>&1 || (tail -20 $(PICTURE_WORK)/congestion.log; exit 1)
	@grep "^picture:" $(PICTURE_WORK)/congestion.log
	$(PYTHON_EXE) flow/picture.py congestion $(PICTURE_WORK)/congestion.txt $(CONGESTION_MAP)

.PHONY: congestion-map

# IR DROP MAP
# Drawn from the per-pin voltages of the last sign-off run's ir group.
DROP_MAP_SOURCE ?= build/signoff/pipewort/ir
DROP_MAP ?= runs/ir_drop.png

drop-map:
	$(PYTHON_EXE) scripts/drop_map.py $(DROP_MAP_SOURCE)/VDD.voltage.csv $(DROP_MAP_SOURCE)/VSS.voltage.csv \
	  $$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(FLOW_BUILD)/final.def) 1.2 $(DROP_MAP)

.PHONY: drop-map

# DENSITY REPORT
# The lowest and highest 800 um window of each layer in the finished GDS,
# with the whole-die density; a report beside sign-off's density deck. The bad
# input is a small GDS without a die boundary, which the report must refuse.
DENSITY_GDS ?= $(FLOW_BUILD)/final.gds
DENSITY_REPORT ?= $(FLOW_BUILD)/reports/density_windows.txt

density-report: $(DENSITY_GDS)
	@mkdir -p $(dir $(DENSITY_REPORT))
	$(PYTHON_EXE) scripts/density_windows.py $(DENSITY_GDS) --out $(DENSITY_REPORT) --jobs 3

density-report-bad:
	@mkdir -p $(FLOW_BUILD)/reports
	$(PYTHON_EXE) tests/cases/density_bad.py $(FLOW_BUILD)/reports/density_bad.gds
	! $(PYTHON_EXE) scripts/density_windows.py $(FLOW_BUILD)/reports/density_bad.gds --jobs 1 \
	  > $(FLOW_BUILD)/reports/density_bad.txt 2>&1
	grep "^FAIL .* has no prBoundary" $(FLOW_BUILD)/reports/density_bad.txt

.PHONY: density-report density-report-bad

# WIRE CORRELATION
# The flow's placement and global-route wire estimates against extraction, for
# the nets of the worst 200 core clock endpoints of a routed layout.
CORRELATION_WORK ?= $(FLOW_BUILD)/correlation
CORRELATION_SPEF ?= $(FLOW_BUILD)/route.spef

wire-correlation: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/groute.odb $(FLOW_BUILD)/final.def
	@mkdir -p $(CORRELATION_WORK)
	CORRELATION_MODE=extract CORRELATION_OUT=$(CORRELATION_WORK) CORRELATION_DB=$(FLOW_BUILD)/route.odb \
	  CORRELATION_SPEF=$(CORRELATION_SPEF) \
	  $(OPENROAD) scripts/wire_correlation.tcl > $(CORRELATION_WORK)/extract.log 2>&1 || (tail -20 $(CORRELATION_WORK)/extract.log; exit 1)
	CORRELATION_MODE=groute CORRELATION_OUT=$(CORRELATION_WORK) CORRELATION_DB=$(FLOW_BUILD)/groute.odb \
	  $(OPENROAD) scripts/wire_correlation.tcl > $(CORRELATION_WORK)/groute.log 2>&1 || (tail -20 $(CORRELATION_WORK)/groute.log; exit 1)
	$(PYTHON_EXE) scripts/wire_correlation.py --tables $(CORRELATION_WORK) --def $(FLOW_BUILD)/final.def \
	  --spef $(CORRELATION_SPEF) | tee $(CORRELATION_WORK)/correlation.txt

.PHONY: wire-correlation
