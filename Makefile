# Pepino-RFC build. DESIGN names the level: pepino_rfc (release 1.0, flat),
# pepino_lane (the lane block) or pepino_rfc_x4 (the four-lane top).

DESIGN ?= pepino_rfc
LEVELS := pepino_rfc pepino_lane pepino_rfc_x4
ifeq ($(filter $(DESIGN),$(LEVELS)),)
$(error DESIGN must be one of $(LEVELS))
endif
BUILD := build
RESULTS := $(BUILD)/$(DESIGN)
LIBRARY := $(BUILD)/lib
STAMPS := $(RESULTS)/stamps
LOGS := $(RESULTS)/logs
THREADS := 8
# The lane's flow runs at four threads in CI too, so that its runs repeat exactly
ifeq ($(DESIGN),pepino_lane)
THREADS := 4
endif
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LANES ?=
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

# Release 1.0 keeps its flow and description where they were released
ifeq ($(DESIGN),pepino_rfc)
FLOW_DIR := flow
DESIGN_JSON := design.json
else
FLOW_DIR := flow/$(DESIGN)
DESIGN_JSON := designs/$(DESIGN).json
endif
RTL_FILES := $(shell scripts/design_files.py files $(DESIGN_JSON))
RTL_INCLUDES := $(shell scripts/design_files.py inc $(DESIGN_JSON))

# The top synthesizes without the lane's RTL, but for the block's own module,
# which stays a black box, and its layout reads the lane block's views from
# the lane's own build
LANE_FILES := $(shell scripts/design_files.py files designs/pepino_lane.json)
LANE_VIEWS := $(BUILD)/pepino_lane/views
ifeq ($(DESIGN),pepino_rfc_x4)
SYNTH_FILES := $(filter-out $(filter-out rtl/pepino_lane.sv,$(LANE_FILES)),$(RTL_FILES))
BLOCK_LEF := $(LANE_VIEWS)/pepino_lane.lef
BLOCK_LIBERTY := $(LANE_VIEWS)/pepino_lane_SS.lib
BLOCK_GDS := $(LANE_VIEWS)/pepino_lane.gds
else
SYNTH_FILES := $(RTL_FILES)
BLOCK_LEF :=
BLOCK_LIBERTY :=
BLOCK_GDS :=
endif
STAMP := scripts/content_stamp.sh

include tools/tools.mk

export RESULTS_DIR := $(abspath $(RESULTS))
export LIBRARY_DIR := $(abspath $(LIBRARY))
export FUNC_SDC := $(abspath $(FUNC_SDC))
export SHIFT_SDC := $(abspath $(SHIFT_SDC))
export MACRO_LEF
export BLOCK_LEF := $(abspath $(BLOCK_LEF))
export BLOCK_LIBERTY := $(abspath $(BLOCK_LIBERTY))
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

# Restricted library, shared by every level
LIBRARY_KEY := $(LIBRARY)/stamps/library.key

$(LIBRARY_KEY): FORCE
	@$(STAMP) $@ library/make_library.tcl

$(LIBRARY)/liberty_SS.list: $(LIBRARY_KEY)
	mkdir -p $(LIBRARY)
	tclsh library/make_library.tcl $(LIBRARY)

library: $(LIBRARY)/liberty_SS.list

check-library:
	tclsh library/make_library.tcl --check

# Synthesis
$(STAMPS)/synth.key: $(LIBRARY_KEY) FORCE
	@$(STAMP) $@ $(SYNTH_FILES) $(wildcard $(DESIGN_JSON)) $(SYNTH_SCRIPT) $(SYNTH_HELPERS) tools/tools.mk $(FUNC_SDC) \
		library/cells.txt $(LIBRARY_KEY) -- LANES=$(LANES)

$(RESULTS)/1_synth.v: $(STAMPS)/synth.key | $(LIBRARY)/liberty_SS.list
	$(run_synth)

synth: $(RESULTS)/1_synth.v

# Floorplan and placement, one script and one checkpoint a stage
FLOW_INPUTS := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) tools/tools.mk $(BLOCK_LEF) $(BLOCK_LIBERTY)

# Release 1.0's hold stage repairs scan shift as a second mode
ifeq ($(DESIGN),pepino_rfc)
STAGE_INPUTS_hold := $(SHIFT_SDC)
endif

define flow_stage
$(STAMPS)/$(1).key: $(STAMPS)/$(2).key FORCE
	@$(STAMP) $$@ $(FLOW_DIR)/$(1).tcl $(FLOW_INPUTS) $(STAGE_INPUTS_$(1)) $(STAMPS)/$(2).key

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
# The top repairs setup on its routed layout before the final stage, and its
# last route is the repair's
ifeq ($(DESIGN),pepino_rfc_x4)
$(eval $(call flow_stage,eco,detail_route,$(RESULTS)/detail_route.odb))
$(eval $(call flow_stage,final,eco,$(RESULTS)/eco.odb))
LAST_ROUTE := eco
else
$(eval $(call flow_stage,final,detail_route,$(RESULTS)/detail_route.odb))
LAST_ROUTE := detail_route
endif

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

# A top with hardened blocks reads each block's own GDS into its layout
MERGE_GDS := $(if $(BLOCK_GDS),$(FLOW_DIR)/merge_gds.py,flow/merge_gds.py)

$(RESULTS)/final.gds: $(RESULTS)/final.odb $(MERGE_GDS) $(BLOCK_GDS)
	klayout -zz -rd def_file=$(RESULTS_DIR)/final.def -rd gds_file=$(abspath $@) \
		-rd lyt_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		-rd lef_files="$$(cat $(LIBRARY_DIR)/lef.list | tr '\n' ' ') $(MACRO_LEF) $(BLOCK_LEF)" \
		-rd cell_gds="$(CELL_GDS)" -rd block_gds="$(abspath $(BLOCK_GDS))" -r $(MERGE_GDS) > $(LOGS)/gds.log 2>&1 \
		|| { tail -20 $(LOGS)/gds.log; exit 1; }
	tail -3 $(LOGS)/gds.log

gds: $(RESULTS)/final.gds

# Gates of the routed flow, with the pending list
check-route: $(RESULTS)/final.odb scripts/check_route.tcl
	FINAL_DEF=$(RESULTS_DIR)/final.def FINAL_SPEF=$(RESULTS_DIR)/final.spef FLOW_SETTINGS=$(FLOW_DIR)/settings.tcl \
		ROUTER_DRC=$(RESULTS_DIR)/$(LAST_ROUTE)_drc.rpt PENDING=$(abspath signoff/pending) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_route.tcl

# Picture and floorplan check, both with OpenROAD
PICTURE := runs/$(DESIGN)_placed.png
# The lane is a quarter of release 1.0's width, so it is drawn at twice the scale
PICTURE_RESOLUTION := $(if $(filter pepino_lane,$(DESIGN)),0.3,0.6)

$(PICTURE): $(RESULTS)/place.odb scripts/picture.tcl
	LEF_LIST=$(LIBRARY_DIR)/lef.list MACRO_LEF="$(MACRO_LEF) $(BLOCK_LEF)" DEF_FILE=$(RESULTS_DIR)/place.def IMAGE_FILE=$(abspath $@) \
		PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/picture.tcl \
		> $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# Macros and regions of the final layout, drawn by KLayout. PICTURE_DEF
# takes a final DEF built elsewhere, such as the signed-off layout's.
LAYOUT_PICTURE := runs/$(DESIGN)_layout.png
PICTURE_DEF ?=

$(LAYOUT_PICTURE): $(or $(PICTURE_DEF),$(RESULTS)/final.odb) scripts/picture_regions.py $(FLOW_DIR)/settings.tcl \
		| $(LIBRARY)/liberty_SS.list
	mkdir -p $(LOGS)
	klayout -zz -rd def_file=$(or $(PICTURE_DEF),$(RESULTS_DIR)/final.def) -rd image_file=$(abspath $@) \
		-rd lef_files="$$(cat $(LIBRARY_DIR)/lef.list | tr '\n' ' ') $(MACRO_LEF)" \
		-rd settings_file=$(FLOW_DIR)/settings.tcl -r scripts/picture_regions.py > $(LOGS)/picture_regions.log 2>&1 \
		|| { tail -20 $(LOGS)/picture_regions.log; exit 1; }
	tail -1 $(LOGS)/picture_regions.log

# The region picture knows release 1.0's macro and fence names
ifeq ($(DESIGN),pepino_rfc)
picture: $(PICTURE) $(LAYOUT_PICTURE)
else
picture: $(PICTURE)
endif

# The four-lane top and the lane have checks of their own
FLOORPLAN_CHECK := $(if $(filter pepino_rfc_x4,$(DESIGN)),scripts/check_floorplan_x4.tcl,scripts/check_floorplan.tcl)
ifeq ($(DESIGN),pepino_lane)
FLOORPLAN_CHECK := scripts/check_floorplan_lane.tcl
endif

check-floorplan: $(RESULTS)/place.odb
	SYNTH_NETLIST=$(RESULTS_DIR)/1_synth.v PLACED_DEF=$(RESULTS_DIR)/place.def \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOORPLAN_CHECK)

clean-flow:
	rm -rf $(RESULTS)

# Verification, sign-off and CI
include verify.mk

# Hand-off views and the layout checks
include handoff.mk
