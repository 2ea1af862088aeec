# pepino_rfc build

DESIGN := pepino_rfc
BUILD := build
RESULTS := $(BUILD)/$(DESIGN)
LIBRARY := $(BUILD)/lib
STAMPS := $(RESULTS)/stamps
LOGS := $(RESULTS)/logs
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LANES ?=
FUNC_SDC := constraints/pepino_rfc_func.sdc
SHIFT_SDC := constraints/pepino_rfc_shift.sdc
RTL_FILES := $(shell scripts/design_files.py files)
RTL_INCLUDES := $(shell scripts/design_files.py inc)
STAMP := scripts/content_stamp.sh

include tools/tools.mk

export RESULTS_DIR := $(abspath $(RESULTS))
export LIBRARY_DIR := $(abspath $(LIBRARY))
export FUNC_SDC := $(abspath $(FUNC_SDC))
export MACRO_LEF
export TMPDIR := /tmp

.PHONY: all library check-library synth floorplan place cts hold global-route route final gds check-route picture \
	check-floorplan clean-flow FORCE
all: gds

# A recipe that fails leaves no target behind, so a stage that stops after
# writing its checkpoint runs again
.DELETE_ON_ERROR:

# Every stage has a key file that holds the hash of its inputs' contents. A
# key is rewritten only when that hash changes, so a stage reruns on new
# content and never on a new date alone.

# Restricted library
$(STAMPS)/library.key: FORCE
	@$(STAMP) $@ library/make_library.tcl

$(LIBRARY)/liberty_SS.list: $(STAMPS)/library.key
	mkdir -p $(LIBRARY)
	tclsh library/make_library.tcl $(LIBRARY)

library: $(LIBRARY)/liberty_SS.list

check-library:
	tclsh library/make_library.tcl --check

# Synthesis
$(STAMPS)/synth.key: $(STAMPS)/library.key FORCE
	@$(STAMP) $@ $(RTL_FILES) $(wildcard design.json) $(SYNTH_SCRIPT) $(SYNTH_HELPERS) tools/tools.mk $(FUNC_SDC) \
		library/cells.txt $(STAMPS)/library.key -- LANES=$(LANES)

$(RESULTS)/1_synth.v: $(STAMPS)/synth.key | $(LIBRARY)/liberty_SS.list
	$(run_synth)

synth: $(RESULTS)/1_synth.v

# Floorplan and placement, one script and one checkpoint a stage
FLOW_INPUTS := flow/settings.tcl flow/load.tcl $(FUNC_SDC) tools/tools.mk

define flow_stage
$(STAMPS)/$(1).key: $(STAMPS)/$(2).key FORCE
	@$(STAMP) $$@ flow/$(1).tcl $(FLOW_INPUTS) $(STAMPS)/$(2).key

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).key | $(3)
	$$(call run_stage,$(1))
endef

$(eval $(call flow_stage,floorplan,synth,$(RESULTS)/1_synth.v))
$(eval $(call flow_stage,macros,floorplan,$(RESULTS)/floorplan.odb))
$(eval $(call flow_stage,pins,macros,$(RESULTS)/macros.odb))
$(eval $(call flow_stage,pdn,pins,$(RESULTS)/pins.odb))
$(eval $(call flow_stage,scan_swap,pdn,$(RESULTS)/pdn.odb))
$(eval $(call flow_stage,global_place,scan_swap,$(RESULTS)/scan_swap.odb))
$(eval $(call flow_stage,scan_stitch,global_place,$(RESULTS)/global_place.odb))
$(eval $(call flow_stage,place,scan_stitch,$(RESULTS)/scan_stitch.odb))

# Clock tree, hold, routing and the final layout
$(eval $(call flow_stage,cts,place,$(RESULTS)/place.odb))
$(eval $(call flow_stage,hold,cts,$(RESULTS)/cts.odb))
$(eval $(call flow_stage,global_route,hold,$(RESULTS)/hold.odb))
$(eval $(call flow_stage,detail_route,global_route,$(RESULTS)/global_route.odb))
$(eval $(call flow_stage,final,detail_route,$(RESULTS)/detail_route.odb))

floorplan: $(RESULTS)/scan_swap.odb

place: $(RESULTS)/place.odb
	cat $(RESULTS)/place_timing.rpt

cts: $(RESULTS)/cts.odb
	head -5 $(RESULTS)/cts_timing.rpt

hold: $(RESULTS)/hold.odb
	cat $(RESULTS)/hold.rpt

global-route: $(RESULTS)/global_route.odb
	cat $(RESULTS)/global_route.rpt

route: $(RESULTS)/detail_route.odb

final: $(RESULTS)/final.odb
	cat $(RESULTS)/final_timing.rpt

# GDS of the final layout: the DEF's wires with the cells' own layouts
CELL_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LR]_*.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_*.gds)

$(RESULTS)/final.gds: $(RESULTS)/final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$(RESULTS_DIR)/final.def -rd gds_file=$(abspath $@) \
		-rd lyt_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		-rd lef_files="$$(cat $(LIBRARY_DIR)/lef.list | tr '\n' ' ') $(MACRO_LEF)" \
		-rd cell_gds="$(CELL_GDS)" -r flow/merge_gds.py > $(LOGS)/gds.log 2>&1 \
		|| { tail -20 $(LOGS)/gds.log; exit 1; }
	tail -3 $(LOGS)/gds.log

gds: $(RESULTS)/final.gds

# Gates of the routed flow, with the pending list
check-route: $(RESULTS)/final.odb scripts/check_route.tcl
	FINAL_DEF=$(RESULTS_DIR)/final.def FINAL_SPEF=$(RESULTS_DIR)/final.spef \
		ROUTER_DRC=$(RESULTS_DIR)/detail_route_drc.rpt PENDING=$(abspath signoff/pending) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_route.tcl

# Picture and floorplan check, both with OpenROAD
PICTURE := runs/pepino_rfc_placed.png

$(PICTURE): $(RESULTS)/place.odb scripts/picture.tcl
	LEF_LIST=$(LIBRARY_DIR)/lef.list DEF_FILE=$(RESULTS_DIR)/place.def IMAGE_FILE=$(abspath $@) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/picture.tcl \
		> $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

picture: $(PICTURE)

check-floorplan: $(RESULTS)/place.odb
	SYNTH_NETLIST=$(RESULTS_DIR)/1_synth.v PLACED_DEF=$(RESULTS_DIR)/place.def \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(RESULTS)

# Verification, sign-off and CI
include verify.mk

# Hand-off views and the layout checks
include handoff.mk
