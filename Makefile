# ============================================================================
# Makefile
# Girasol-DET implementation flow
# ============================================================================

SHELL    := /bin/bash
DESIGN   := girasol_det
LEVEL    ?= $(DESIGN)
RELEASE  := build/$(DESIGN)
RESULTS  := build/$(LEVEL)
WORK     := build/flow
STAMPS   := $(RESULTS)/stamps
LOGS     := $(RESULTS)/logs

YOSYS    ?= yosys
OPENROAD ?= openroad
STA      ?= sta
PYTHON   ?= python3
FLOW_HOME ?= /opt/orfs/flow

# Run time and peak memory of every stage
TIMED     = /usr/bin/time -a -o $(LOGS)/run_times.txt -f "$@ %e s %M kB"

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Settings of a level other than the release
LEVEL_FILE := $(wildcard flow/levels/$(LEVEL).tcl)

export LEVEL
export RESULTS
export RTL_FILES

.PHONY: all ci synth floorplan pdn place ci-flow check-floorplan check-floorplan-fault unit clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changes. Its
# stamp holds the checksums and is rewritten only when they differ, so make
# compares the stamp's date and never the inputs' own dates.
INPUTS_synth     = design.json $(RTL_FILES) flow/settings.tcl $(LEVEL_FILE) flow/synth.tcl flow/common.tcl \
                   scripts/cell_report.tcl
INPUTS_floorplan = $(RESULTS)/1_synth.v flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/floorplan.tcl \
                   flow/pins.tcl flow/south_pins.tcl constraints/func.sdc constraints/period.sdc constraints/common.sdc
INPUTS_pdn       = $(RESULTS)/2_floorplan.odb flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/pdn.tcl
INPUTS_global    = $(RESULTS)/3_pdn.odb flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/place_global.tcl \
                   flow/scan.tcl constraints/func.sdc constraints/period.sdc constraints/common.sdc
INPUTS_place     = $(RESULTS)/4_1_global.odb flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/place.tcl \
                   constraints/func.sdc constraints/period.sdc constraints/common.sdc constraints/flow.sdc

$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.v
$(STAMPS)/pdn.sum:       $(RESULTS)/2_floorplan.odb
$(STAMPS)/global.sum:    $(RESULTS)/3_pdn.odb
$(STAMPS)/place.sum:     $(RESULTS)/4_1_global.odb

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS) $(LOGS)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:     $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn:       $(RESULTS)/3_pdn.odb
place:     $(RESULTS)/4_place.odb

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sum
	$(TIMED) $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null \
	    || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	$(OPENROAD) -no_init -exit scripts/cell_report.tcl \
	    > $(LOGS)/1_synth_cells.log 2>&1 || { tail -20 $(LOGS)/1_synth_cells.log; exit 1; }
	@sed -n '/^CELLS/,$$p' $(LOGS)/1_synth_cells.log

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(TIMED) $(OPENROAD) -no_init -exit flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
	    || { tail -30 $(LOGS)/2_floorplan.log; exit 1; }

$(RESULTS)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(TIMED) $(OPENROAD) -no_init -exit flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 \
	    || { tail -30 $(LOGS)/3_pdn.log; exit 1; }

$(RESULTS)/4_1_global.odb: $(STAMPS)/global.sum
	$(TIMED) $(OPENROAD) -no_init -exit flow/place_global.tcl > $(LOGS)/4_1_global.log 2>&1 \
	    || { tail -30 $(LOGS)/4_1_global.log; exit 1; }

$(RESULTS)/4_place.odb: $(STAMPS)/place.sum
	$(TIMED) $(OPENROAD) -no_init -exit flow/place.tcl > $(LOGS)/4_place.log 2>&1 \
	    || { tail -30 $(LOGS)/4_place.log; exit 1; }
	@sed -n '/^CELLS/,$$p' $(LOGS)/4_place.log

# Clock tree and global routing
INPUTS_cts    = $(RESULTS)/4_place.odb flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/corners.tcl flow/cts.tcl scripts/port_skew.tcl scripts/clock_groups.tcl \
                flow/scan.tcl scripts/hold_buffers.tcl constraints/func.sdc constraints/period.sdc constraints/common.sdc constraints/flow.sdc
INPUTS_groute = $(RESULTS)/5_cts.odb flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/corners.tcl flow/groute.tcl scripts/port_skew.tcl scripts/clock_groups.tcl \
                flow/scan.tcl scripts/hold_buffers.tcl constraints/func.sdc constraints/period.sdc constraints/common.sdc constraints/flow.sdc

$(STAMPS)/cts.sum:    $(RESULTS)/4_place.odb
$(STAMPS)/groute.sum: $(RESULTS)/5_cts.odb

.PHONY: cts groute
cts:    $(RESULTS)/5_cts.odb
groute: $(RESULTS)/5_1_groute.odb

$(RESULTS)/5_cts.odb: $(STAMPS)/cts.sum
	$(TIMED) $(OPENROAD) -no_init -exit flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 \
	    || { tail -30 $(LOGS)/5_cts.log; exit 1; }
	@grep "^MEMORY CLOCK" $(LOGS)/5_cts.log
	@sed -n '/^CELLS/,/^$$/p' $(LOGS)/5_cts.log
	HOLD_DB=$@ $(OPENROAD) -no_init -exit scripts/hold_buffers.tcl > $(LOGS)/5_cts_hold.log 2>&1 \
	    || { tail -20 $(LOGS)/5_cts_hold.log; exit 1; }
	@grep "^HOLD" $(LOGS)/5_cts_hold.log | tee $(RESULTS)/reports/5_cts_hold_buffers.txt | head -9

$(RESULTS)/5_1_groute.odb: $(STAMPS)/groute.sum
	$(TIMED) $(OPENROAD) -no_init -exit flow/groute.tcl > $(LOGS)/5_1_groute.log 2>&1 \
	    || { tail -30 $(LOGS)/5_1_groute.log; exit 1; }
	@grep "^CHECK" $(LOGS)/5_1_groute.log
	HOLD_DB=$@ $(OPENROAD) -no_init -exit scripts/hold_buffers.tcl > $(LOGS)/5_1_groute_hold.log 2>&1 \
	    || { tail -20 $(LOGS)/5_1_groute_hold.log; exit 1; }
	@grep "^HOLD" $(LOGS)/5_1_groute_hold.log | tee $(RESULTS)/reports/5_1_groute_hold_buffers.txt | head -9

# Detailed routing, Vt recovery, footprint-neutral ECO, filler and the final views
INPUTS_route  = $(RESULTS)/5_1_groute.odb flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/droute.tcl
INPUTS_vt     = $(RESULTS)/5_2_route.odb flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/corners.tcl flow/extract.tcl flow/vt.tcl \
                constraints/func.sdc constraints/period.sdc constraints/common.sdc constraints/flow.sdc
INPUTS_eco    = $(RESULTS)/5_3_vt.odb flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/corners.tcl flow/extract.tcl flow/eco.tcl \
                flow/scan.tcl scripts/clock_groups.tcl scripts/port_skew.tcl \
                constraints/func.sdc constraints/period.sdc constraints/common.sdc constraints/flow.sdc
INPUTS_final  = $(RESULTS)/5_4_eco.odb flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/finish.tcl
INPUTS_gds    = $(RESULTS)/6_final.def

$(STAMPS)/route.sum: $(RESULTS)/5_1_groute.odb
$(STAMPS)/vt.sum:    $(RESULTS)/5_2_route.odb
$(STAMPS)/eco.sum:   $(RESULTS)/5_3_vt.odb
$(STAMPS)/final.sum: $(RESULTS)/5_4_eco.odb
$(STAMPS)/gds.sum:   $(RESULTS)/6_final.odb

.PHONY: route vt eco final gds
route: $(RESULTS)/5_2_route.odb
vt:    $(RESULTS)/5_3_vt.odb
eco:   $(RESULTS)/5_4_eco.odb
final: $(RESULTS)/6_final.odb
gds:   $(RESULTS)/6_final.gds

# One detailed route took 19.7 GB of the machine's 48, so the routes of the
# levels take turns by a lock while their other stages run side by side
$(RESULTS)/5_2_route.odb: $(STAMPS)/route.sum
	flock build/route.lock $(TIMED) $(OPENROAD) -no_init -exit flow/droute.tcl > $(LOGS)/5_2_route.log 2>&1 \
	    || { tail -30 $(LOGS)/5_2_route.log; exit 1; }
	@grep "^CHECK" $(LOGS)/5_2_route.log

$(RESULTS)/5_3_vt.odb: $(STAMPS)/vt.sum
	$(TIMED) $(OPENROAD) -no_init -exit flow/vt.tcl > $(LOGS)/5_3_vt.log 2>&1 \
	    || { tail -30 $(LOGS)/5_3_vt.log; exit 1; }
	@grep "^VT" $(LOGS)/5_3_vt.log

$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.sum
	$(TIMED) $(OPENROAD) -no_init -exit flow/eco.tcl > $(LOGS)/5_4_eco.log 2>&1 \
	    || { tail -30 $(LOGS)/5_4_eco.log; exit 1; }
	@grep "^ECO" $(LOGS)/5_4_eco.log

$(RESULTS)/6_final.odb: $(STAMPS)/final.sum
	$(TIMED) $(OPENROAD) -no_init -exit flow/finish.tcl > $(LOGS)/6_final.log 2>&1 \
	    || { tail -30 $(LOGS)/6_final.log; exit 1; }
	@sed -n '/^CELLS/,/^$$/p' $(LOGS)/6_final.log

$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.odb

# The GDS is streamed by the flow's own KLayout script, where it lies, from a
# run-time technology file whose LEF paths count from the DEF's folder. The
# memories have no layout and stay empty cells.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
KIT_GDS       = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS)/6_final.gds: $(STAMPS)/gds.sum
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(RESULTS)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(RESULTS) \
	    > $(LOGS)/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(RESULTS)/6_final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(RESULTS)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(LOGS)/6_gds.log 2>&1 \
	    || { tail -30 $(LOGS)/6_gds.log; exit 1; }
	@if grep -q "\[ERROR\]" $(LOGS)/6_gds.log; then grep "\[ERROR\]" $(LOGS)/6_gds.log | head; rm -f $@; exit 1; fi
	@grep "WARNING.*fakeram\|No orphan" $(LOGS)/6_gds.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Through global placement, with every check that the stages make on the way,
# then the floorplan check on the placed database and on its own bad case
ci-flow: $(RESULTS)/4_1_global.odb
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(RESULTS)/4_1_global.odb LEGALIZED=0
	$(MAKE) --no-print-directory check-floorplan-fault

FLOORPLAN_DB ?= $(RESULTS)/4_place.odb
SOUTH_PINS   ?= flow/south_pins.tcl

LEGALIZED    ?= 1

check-floorplan:
	SOUTH_PINS=$(SOUTH_PINS) FLOORPLAN_DB=$(FLOORPLAN_DB) LEGALIZED=$(LEGALIZED) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log; \
	    test $${PIPESTATUS[0]} -eq 0

# The same check against a pin list with two pins swapped must fail
check-floorplan-fault: $(RESULTS)/4_1_global.odb
	@mkdir -p $(WORK)
	@if $(MAKE) --no-print-directory check-floorplan SOUTH_PINS=tests/cases/south_pins_swapped.tcl \
	        FLOORPLAN_DB=$(RESULTS)/4_1_global.odb LEGALIZED=0 > $(WORK)/check_floorplan_fault_$(LEVEL).log 2>&1; then \
	    echo "check_floorplan passed a swapped pin list"; exit 1; \
	elif grep "^FAIL south_order" $(WORK)/check_floorplan_fault_$(LEVEL).log; then \
	    echo "check_floorplan failed on the swapped pin list, as it must"; \
	else \
	    tail -5 $(WORK)/check_floorplan_fault_$(LEVEL).log; echo "check_floorplan failed, but not on the pin order"; exit 1; \
	fi

# A level whose chains return to the west edge must fail the check on the
# release's placed database, whose chains end in the east
SCAN_FAULT_DB ?= $(RELEASE)/4_1_global.odb

.PHONY: check-floorplan-scan-fault
check-floorplan-scan-fault: $(RESULTS)/2_floorplan.odb
	@mkdir -p $(WORK)
	@if $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(SCAN_FAULT_DB) LEGALIZED=0 \
	        > $(WORK)/check_floorplan_scan_fault_$(LEVEL).log 2>&1; then \
	    echo "check_floorplan passed chains that end in the east"; exit 1; \
	elif grep "^FAIL scan_west" $(WORK)/check_floorplan_scan_fault_$(LEVEL).log; then \
	    echo "check_floorplan failed on chains that end in the east, as it must"; \
	else \
	    tail -5 $(WORK)/check_floorplan_scan_fault_$(LEVEL).log; echo "check_floorplan failed, but not on the chain ends"; exit 1; \
	fi

# The flow's Vt budget must stop a stage whose cells are a third SLVT
.PHONY: check-vt-budget-fault
check-vt-budget-fault: $(RESULTS)/4_1_global.odb
	@mkdir -p $(WORK)
	@VT_DB=$(RESULTS)/4_1_global.odb $(OPENROAD) -no_init -exit tests/cases/vt_budget_slvt_heavy.tcl \
	        > $(WORK)/vt_budget_fault_$(LEVEL).log 2>&1; status=$$?; \
	    grep "^VT BUDGET FAULT" $(WORK)/vt_budget_fault_$(LEVEL).log; \
	    if [ $$status -ne 0 ] || ! grep -q "caught: Vt budget missed" $(WORK)/vt_budget_fault_$(LEVEL).log; then \
	        echo "the Vt budget check did not stop the bad input"; exit 1; fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# From a clean checkout to GDS of release 1.0 and the speed grade, then ECO 1
# and ECO 2, the sign-off command on ECO 2 and the grade and their own checks.
# RECORD=1 renews runs/signoff.csv.
.PHONY: signoff vt-count
signoff:
	RECORD=$(RECORD) scripts/signoff.sh; status=$$?; \
	    $(MAKE) --no-print-directory layout LAYOUT_ODB=$(ECO2)/6_final.odb LAYOUT_PNG=$(ECO2)/layout_final.png; \
	    $(MAKE) --no-print-directory g1250-layout; exit $$status

vt-count: $(RESULTS)/6_final.odb
	$(PYTHON) scripts/vt_count.py $(RESULTS)/6_final.v

# ----------------------------------------------------------------------------
# One unit alone
# ----------------------------------------------------------------------------

# make unit UNIT=fusion_layer: synthesis and register-to-register depth
UNIT ?= fusion_layer

unit:
	@mkdir -p $(WORK)/units/$(UNIT)
	RTL_FILES="$(wildcard $(RTL_FILES))" SYNTH_TOP=$(UNIT) SYNTH_OUT=$(WORK)/units/$(UNIT) \
	    $(YOSYS) -q -l $(WORK)/units/$(UNIT)/synth.log -c flow/synth.tcl > /dev/null
	UNIT=$(UNIT) UNIT_NETLIST=$(WORK)/units/$(UNIT)/1_synth.v \
	    $(STA) -no_init -exit scripts/unit_timing.tcl > $(WORK)/units/$(UNIT)/timing.log 2>&1
	@grep "cells$$\|Chip area" $(WORK)/units/$(UNIT)/synth_stat.txt | tail -2
	@grep "^UNIT" $(WORK)/units/$(UNIT)/timing.log

clean-flow:
	rm -rf $(RESULTS)/stamps $(RESULTS)/logs $(RESULTS)/reports $(RESULTS)/*.odb $(RESULTS)/*.v $(WORK)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Cells coloured by unit, with the placement of each unit printed.
# LAYOUT_ODB and LAYOUT_PNG pick another database and picture.
LAYOUT_ODB ?= $(RESULTS)/6_final.odb
LAYOUT_PNG ?= $(RESULTS)/layout_final.png

.PHONY: layout
layout: $(LAYOUT_ODB)
	$(OPENROAD) -python -no_init scripts/layout_png.py $(LAYOUT_ODB) $(LAYOUT_PNG)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, routed database, LEF abstract, Liberty models at SS and FF, netlist,
# SPEF, the SDC of each mode and the Vt counts, all from the final database.
# For the files of another run, copied into DIR, mark them old so that no
# stage is made again: make views RESULTS=DIR -o DIR/6_final.odb -o DIR/6_final.gds
VIEWS        = $(RESULTS)/views
VIEW_CHECK   = $(VIEWS)/check
VIEW_MODES   = func shift
VIEW_CORNERS = SS FF
INPUTS_views = $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds flow/settings.tcl $(LEVEL_FILE) flow/common.tcl flow/corners.tcl \
               flow/extract.tcl flow/views.tcl flow/views_sdc.tcl flow/views_model.tcl scripts/port_skew.tcl \
               scripts/clock_groups.tcl flow/scan.tcl \
               scripts/vt_count.py constraints/func.sdc constraints/shift.sdc constraints/period.sdc constraints/common.sdc constraints/views.sdc

$(STAMPS)/views.sum: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds

.PHONY: views check-views check-views-fault
views: $(VIEWS)/views.txt

$(VIEWS)/views.txt: $(STAMPS)/views.sum
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.odb $(VIEWS)/$(DESIGN).odb
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	$(TIMED) $(OPENROAD) -no_init -exit flow/views.tcl > $(LOGS)/7_views.log 2>&1 \
	    || { tail -30 $(LOGS)/7_views.log; exit 1; }
	for mode in $(VIEW_MODES); do \
	    VIEWS_MODE=$$mode $(TIMED) $(OPENROAD) -no_init -exit flow/views_sdc.tcl > $(LOGS)/7_views_sdc_$$mode.log 2>&1 \
	        || { tail -30 $(LOGS)/7_views_sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(VIEW_CORNERS); do \
	    VIEWS_CORNER=$$corner $(TIMED) $(OPENROAD) -no_init -exit flow/views_model.tcl > $(LOGS)/7_views_model_$$corner.log 2>&1 \
	        || { tail -30 $(LOGS)/7_views_model_$$corner.log; exit 1; }; \
	    grep "^PORT SKEW" $(LOGS)/7_views_model_$$corner.log; \
	done
	$(PYTHON) scripts/vt_count.py --units $(VIEWS)/$(DESIGN).v > $(VIEWS)/$(DESIGN)_vt.txt; \
	    test $$? -le 1 || { cat $(VIEWS)/$(DESIGN)_vt.txt; exit 1; }
	@grep "^VT" $(VIEWS)/$(DESIGN)_vt.txt
	@cd $(VIEWS) && stat -c "%12s  %n" $(DESIGN).* $(DESIGN)_* reports/* | tee views.txt

# Flat figures of the block at one corner, for the model check
$(VIEW_CHECK)/flat_%.tsv: $(VIEWS)/views.txt scripts/check_views.tcl
	@mkdir -p $(VIEW_CHECK)
	CHECK_ROLE=flat CHECK_CORNER=$* CHECK_DB=$(RESULTS)/6_final.odb CHECK_SPEF=$(VIEWS)/$(DESIGN).spef CHECK_OUT=$@ \
	    $(OPENROAD) -no_init -exit scripts/check_views.tcl > $(VIEW_CHECK)/flat_$*.log 2>&1 \
	    || { tail -20 $(VIEW_CHECK)/flat_$*.log; exit 1; }

VIEW_LEF      ?= $(VIEWS)/$(DESIGN).lef
VIEW_MODEL_SS ?= $(VIEWS)/$(DESIGN)_SS.lib
VIEW_MODEL_FF ?= $(VIEWS)/$(DESIGN)_FF.lib
VIEW_WORK     ?= $(VIEW_CHECK)

# LEF against the final DEF and the interface; each model in its wrapper
# against the flat block at its own corner
check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/flat_$(corner).tsv)
	@status=0; \
	$(PYTHON) scripts/check_views.py lef --lef $(VIEW_LEF) --def $(RESULTS)/6_final.def \
	    --interface doc/interface.rst || status=1; \
	for corner in $(VIEW_CORNERS); do \
	    model=$(VIEW_MODEL_SS); test $$corner = SS || model=$(VIEW_MODEL_FF); \
	    $(PYTHON) scripts/check_views.py model --corner $$corner --liberty $$model \
	        --flat $(VIEW_CHECK)/flat_$$corner.tsv --work $(VIEW_WORK) --sta $(STA) || status=1; \
	done; \
	exit $$status

# The check must fail on a LEF with one pin moved, for the pin's place, and on
# the SS model checked as the FF one, for its clock-to-output. The views are
# up to date by then, so the inner runs take the final database as old.
VIEW_OLD = -o $(RESULTS)/6_final.odb -o $(RESULTS)/6_final.gds

check-views-fault: $(VIEW_CHECK)/flat_FF.tsv
	@mkdir -p $(VIEW_CHECK)/fault
	$(PYTHON) tests/cases/views_lef_pin_moved.py $(VIEWS)/$(DESIGN).lef $(VIEW_CHECK)/fault/pin_moved.lef
	@if $(MAKE) --no-print-directory $(VIEW_OLD) check-views VIEW_LEF=$(VIEW_CHECK)/fault/pin_moved.lef VIEW_WORK=$(VIEW_CHECK)/fault \
	        > $(VIEW_CHECK)/fault/lef.log 2>&1; then \
	    echo "check_views passed a LEF with a moved pin"; exit 1; \
	elif grep "^FAIL place" $(VIEW_CHECK)/fault/lef.log; then \
	    echo "check_views failed on the moved pin, as it must"; \
	else \
	    tail -5 $(VIEW_CHECK)/fault/lef.log; echo "check_views failed, but not on the pin's place"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory $(VIEW_OLD) check-views VIEW_MODEL_FF=$(VIEW_MODEL_SS) VIEW_WORK=$(VIEW_CHECK)/fault \
	        > $(VIEW_CHECK)/fault/model.log 2>&1; then \
	    echo "check_views passed the SS model as the FF one"; exit 1; \
	elif sed -n '/CHECK VIEWS LEF/,$$p' $(VIEW_CHECK)/fault/model.log | grep "^FAIL clock_to_output"; then \
	    echo "check_views failed on the SS model taken as FF, as it must"; \
	else \
	    tail -5 $(VIEW_CHECK)/fault/model.log; echo "check_views failed, but not on the clock-to-output"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------------

# Release 1.0's sources and stages above stay as they are. The ECO's RTL and
# testbench are a patched copy in its own folder, and its stage edits release
# 1.0's final database. The release's own finish, GDS and view steps then run
# on the ECO's folder, with its stage taken as given (-o).
ECO1       := build/girasol_det_eco1
ECO1_PATCH := eco/girasol_det_eco1.patch
ECO1_RTL    = $(addprefix $(ECO1)/src/,$(RTL_FILES))
ECO1_MAKE   = $(MAKE) --no-print-directory RESULTS=$(ECO1)
ECO1_TIMED  = /usr/bin/time -a -o $(ECO1)/logs/run_times.txt -f "$@ %e s %M kB"

INPUTS_eco1_src   = $(ECO1_PATCH) $(RTL_FILES) tb/girasol_det_tb.sv
INPUTS_eco1_synth = $(ECO1)/src/patched flow/settings.tcl flow/synth.tcl flow/common.tcl
INPUTS_eco1_stage = $(RESULTS)/6_final.odb eco/eco1.tcl eco/route_loop.py eco/route_nets.py eco/check_region.tcl \
                    flow/settings.tcl flow/common.tcl

# The ECO's own rules stand only in the release's make. The sub-make that
# runs the release's steps in the ECO's folder would otherwise see two rules
# for the same files.
ifeq ($(RESULTS),$(RELEASE))

$(ECO1)/stamps/eco1_synth.sum: $(ECO1)/src/patched
$(ECO1)/stamps/eco1_stage.sum: $(RESULTS)/6_final.odb

$(ECO1)/stamps/%.sum: FORCE
	@mkdir -p $(ECO1)/stamps $(ECO1)/logs
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

.PHONY: eco1-src eco1-synth eco1-stage eco1 eco1-views eco1-check-views
eco1-src:   $(ECO1)/src/patched
eco1-synth: $(ECO1)/1_synth.v
eco1-stage: $(ECO1)/5_4_eco.odb

$(ECO1)/src/patched: $(ECO1)/stamps/eco1_src.sum
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r rtl tb $(ECO1)/src/
	patch -s -p1 -d $(ECO1)/src < $(ECO1_PATCH)
	touch $@

# The patched RTL synthesized as the release was: the sign-off's reference
# netlist for the ECO's equivalence proof
$(ECO1)/1_synth.v: $(ECO1)/stamps/eco1_synth.sum
	RTL_FILES="$(ECO1_RTL)" RESULTS=$(ECO1) $(ECO1_TIMED) $(YOSYS) -q -l $(ECO1)/logs/1_synth.log -c flow/synth.tcl \
	    > /dev/null || { tail -20 $(ECO1)/logs/1_synth.log; exit 1; }

# The edit, then the routing of the touched nets with every other wire held
$(ECO1)/5_4_eco.odb: $(ECO1)/stamps/eco1_stage.sum
	@mkdir -p $(ECO1)/reports
	RESULTS=$(ECO1) RELEASE=$(RESULTS) $(ECO1_TIMED) $(OPENROAD) -no_init -exit eco/eco1.tcl \
	    > $(ECO1)/logs/eco1_edit.log 2>&1 || { tail -30 $(ECO1)/logs/eco1_edit.log; exit 1; }
	RESULTS=$(ECO1) $(ECO1_TIMED) $(PYTHON) eco/route_loop.py > $(ECO1)/logs/eco1_route.log 2>&1 \
	    || { tail -30 $(ECO1)/logs/eco1_route.log; exit 1; }
	@grep -h "^ECO1" $(ECO1)/logs/eco1_edit.log $(ECO1)/logs/eco1_route.log

# Filler, final database and GDS by the release's own steps, then the timing
# around the changed logic before and after
eco1: $(ECO1)/5_4_eco.odb $(ECO1)/1_synth.v
	$(ECO1_MAKE) -o $(ECO1)/5_4_eco.odb gds
	$(MAKE) --no-print-directory eco1-report

.PHONY: eco1-report
eco1-report: $(ECO1)/reports/eco1_timing.txt $(ECO1)/reports/release_timing.txt
	@grep -H "^REPORT" $^

$(ECO1)/reports/eco1_timing.txt: $(ECO1)/6_final.odb eco/eco_report.tcl
	REPORT_DB=$< REPORT_SPEF=$(ECO1)/reports/eco1_final.spef $(OPENROAD) -no_init -exit eco/eco_report.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(ECO1)/reports/release_timing.txt: $(RESULTS)/6_final.odb eco/eco_report.tcl
	@mkdir -p $(ECO1)/reports
	REPORT_DB=$< REPORT_SPEF=$(ECO1)/reports/release_final.spef $(OPENROAD) -no_init -exit eco/eco_report.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

endif

eco1-views: eco1
	$(ECO1_MAKE) -o $(ECO1)/6_final.odb -o $(ECO1)/6_final.gds views

eco1-check-views: eco1-views
	$(ECO1_MAKE) -o $(ECO1)/6_final.odb -o $(ECO1)/6_final.gds check-views check-views-fault

# ----------------------------------------------------------------------------
# ECO 2
# ----------------------------------------------------------------------------

# Release 1.1's function with STATUS and COMMIT read at one edge, at 889 ps.
# Its RTL and testbench are ECO 1's patched copy with ECO 2's patch on top,
# and its stage edits release 1.1's final database (ECO 1's).
ECO2       := build/girasol_det_eco2
ECO2_PATCH := eco/girasol_det_eco2.patch
ECO2_RTL    = $(addprefix $(ECO2)/src/,$(RTL_FILES))
ECO2_MAKE   = $(MAKE) --no-print-directory RESULTS=$(ECO2)
ECO2_TIMED  = /usr/bin/time -a -o $(ECO2)/logs/run_times.txt -f "$@ %e s %M kB"

INPUTS_eco2_src   = $(ECO1_PATCH) $(ECO2_PATCH) $(RTL_FILES) tb/girasol_det_tb.sv
INPUTS_eco2_synth = $(ECO2)/src/patched flow/settings.tcl flow/synth.tcl flow/common.tcl
INPUTS_eco2_stage = $(ECO1)/6_final.odb eco/eco2.tcl eco/route_loop.py eco/route_nets.py eco/check_region.tcl \
                    flow/settings.tcl flow/common.tcl flow/corners.tcl flow/extract.tcl flow/eco.tcl \
                    constraints/func.sdc constraints/period.sdc constraints/common.sdc constraints/flow.sdc

# The registers that the changed fields feed, for the timing report
ECO2_REPORTED = $(foreach bit,0 4 16 17 18 19 20 21,u_apb_bridge.result_rdata[$(bit)])

ifeq ($(RESULTS),$(RELEASE))

$(ECO2)/stamps/eco2_synth.sum: $(ECO2)/src/patched
$(ECO2)/stamps/eco2_stage.sum: $(ECO1)/6_final.odb

$(ECO2)/stamps/%.sum: FORCE
	@mkdir -p $(ECO2)/stamps $(ECO2)/logs
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

.PHONY: eco2-src eco2-synth eco2-stage eco2 eco2-report
eco2-src:   $(ECO2)/src/patched
eco2-synth: $(ECO2)/1_synth.v
eco2-stage: $(ECO2)/5_4_eco.odb

$(ECO2)/src/patched: $(ECO2)/stamps/eco2_src.sum
	rm -rf $(ECO2)/src
	mkdir -p $(ECO2)/src
	cp -r rtl tb $(ECO2)/src/
	patch -s -p1 -d $(ECO2)/src < $(ECO1_PATCH)
	patch -s -p1 -d $(ECO2)/src < $(ECO2_PATCH)
	touch $@

# The patched RTL synthesized as the release was: the sign-off's reference
# netlist for the ECO's equivalence proof
$(ECO2)/1_synth.v: $(ECO2)/stamps/eco2_synth.sum
	RTL_FILES="$(ECO2_RTL)" RESULTS=$(ECO2) $(ECO2_TIMED) $(YOSYS) -q -l $(ECO2)/logs/1_synth.log -c flow/synth.tcl \
	    > /dev/null || { tail -20 $(ECO2)/logs/1_synth.log; exit 1; }

# The edit on release 1.1's final database and the routing of the touched
# nets with every other wire held. The new wires couple into release 1.1's
# paths, so the release's own footprint-neutral ECO step follows on the
# routed result, which takes the place of the Vt stage's database.
$(ECO2)/5_4_eco.odb: $(ECO2)/stamps/eco2_stage.sum
	@mkdir -p $(ECO2)/reports
	RESULTS=$(ECO2) RELEASE=$(ECO1) $(ECO2_TIMED) $(OPENROAD) -no_init -exit eco/eco2.tcl \
	    > $(ECO2)/logs/eco2_edit.log 2>&1 || { tail -30 $(ECO2)/logs/eco2_edit.log; exit 1; }
	ECO_NAME=eco2 RESULTS=$(ECO2) $(ECO2_TIMED) $(PYTHON) eco/route_loop.py > $(ECO2)/logs/eco2_route.log 2>&1 \
	    || { tail -30 $(ECO2)/logs/eco2_route.log; exit 1; }
	@grep -h "^ECO2" $(ECO2)/logs/eco2_edit.log $(ECO2)/logs/eco2_route.log | grep -v "read pin\|reroute"
	mv $(ECO2)/5_4_eco.odb $(ECO2)/5_3_vt.odb
	RESULTS=$(ECO2) $(ECO2_TIMED) $(OPENROAD) -no_init -exit flow/eco.tcl > $(ECO2)/logs/5_4_eco.log 2>&1 \
	    || { tail -30 $(ECO2)/logs/5_4_eco.log; exit 1; }
	@grep "^ECO" $(ECO2)/logs/5_4_eco.log

# Filler, final database and GDS by the release's own steps, then the timing
# around the changed fields before and after
eco2: $(ECO2)/5_4_eco.odb $(ECO2)/1_synth.v
	$(ECO2_MAKE) -o $(ECO2)/5_4_eco.odb gds
	$(MAKE) --no-print-directory eco2-report

eco2-report: $(ECO2)/reports/eco2_timing.txt $(ECO2)/reports/release_timing.txt
	@grep -H "^REPORT" $^

$(ECO2)/reports/eco2_timing.txt: $(ECO2)/6_final.odb eco/eco_report.tcl
	REPORT_DB=$< REPORT_SPEF=$(ECO2)/reports/eco2_final.spef REPORT_REGISTERS="$(ECO2_REPORTED)" \
	    $(OPENROAD) -no_init -exit eco/eco_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(ECO2)/reports/release_timing.txt: $(ECO1)/6_final.odb eco/eco_report.tcl
	@mkdir -p $(ECO2)/reports
	REPORT_DB=$< REPORT_SPEF=$(ECO2)/reports/release_final.spef REPORT_REGISTERS="$(ECO2_REPORTED)" \
	    $(OPENROAD) -no_init -exit eco/eco_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

endif

eco2-views: eco2
	$(ECO2_MAKE) -o $(ECO2)/6_final.odb -o $(ECO2)/6_final.gds views

eco2-check-views: eco2-views
	$(ECO2_MAKE) -o $(ECO2)/6_final.odb -o $(ECO2)/6_final.gds check-views check-views-fault

# ----------------------------------------------------------------------------
# Speed grade girasol_det_1250
# ----------------------------------------------------------------------------

# Release 1.1's function at 800 ps, from the same stages with the settings of
# flow/levels/girasol_det_1250.tcl. Its source is ECO 1's patched copy, with
# the grade's own patches in grade/ applied on top.
G1250         := build/girasol_det_1250
G1250_PATCHES := $(sort $(wildcard grade/*.patch))
G1250_RTL      = $(addprefix $(G1250)/src/,$(RTL_FILES))
G1250_MAKE     = $(MAKE) --no-print-directory LEVEL=girasol_det_1250 RTL_FILES="$(G1250_RTL)"
G1250_STAGES  := synth floorplan pdn place cts groute route vt eco final gds views check-views check-views-fault \
                 ci-flow check-floorplan check-floorplan-fault check-floorplan-scan-fault check-vt-budget-fault \
                 vt-count layout

INPUTS_g1250_src = $(ECO1_PATCH) $(ECO2_PATCH) $(RTL_FILES) tb/girasol_det_tb.sv $(G1250_PATCHES)

ifeq ($(RESULTS),$(RELEASE))

$(G1250)/stamps/g1250_src.sum: FORCE
	@mkdir -p $(G1250)/stamps
	@md5sum $(INPUTS_g1250_src) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: g1250_src inputs changed"; fi

.PHONY: g1250-src g1250 $(addprefix g1250-,$(G1250_STAGES))
g1250-src: $(G1250)/src/patched

$(G1250)/src/patched: $(G1250)/stamps/g1250_src.sum
	rm -rf $(G1250)/src
	mkdir -p $(G1250)/src
	cp -r rtl tb $(G1250)/src/
	patch -s -p1 -d $(G1250)/src < $(ECO1_PATCH)
	patch -s -p1 -d $(G1250)/src < $(ECO2_PATCH)
	for file in $(G1250_PATCHES); do patch -s -p1 -d $(G1250)/src < $$file || exit 1; done
	touch $@

g1250: g1250-gds

$(addprefix g1250-,$(G1250_STAGES)): $(G1250)/src/patched
	$(G1250_MAKE) $(patsubst g1250-%,%,$@)

endif
