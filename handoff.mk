# Hand-off views for SoC integration, and the own checks of a layout

include tools/handoff.mk

.PHONY: handoff check-views audit-cells check-utilization check-clocks check-outline check-layout

# Views of one layout stage, final unless HANDOFF_STAGE names another
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_STAGE ?= final
HANDOFF_LAYOUT := $(RESULTS)/$(HANDOFF_STAGE)
PLACED_STAGES := floorplan macros pins pdn scan_swap global_place scan_stitch place
HANDOFF_TREE := $(if $(filter $(PLACED_STAGES),$(HANDOFF_STAGE)),0,1)
VIEWS_SDC := $(HANDOFF_WORK)/views.sdc

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.lef .v .spef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc) \
	$(HANDOFF)/pin_order.txt $(HANDOFF)/scan_chains.txt
# Only a routed stage has a GDS
ifeq ($(HANDOFF_STAGE),final)
HANDOFF_VIEWS += $(HANDOFF)/$(DESIGN).gds
endif

VIEW_ENV = VIEW_DIR=$(abspath $(HANDOFF)) LAYOUT_DEF=$(abspath $(HANDOFF_LAYOUT)).def \
	VIEWS_SDC=$(abspath $(VIEWS_SDC)) CLOCK_TREE=$(HANDOFF_TREE)

# The key changes with the layout's content and the stage, so views of one
# stage are never taken for another's
$(HANDOFF_WORK)/layout.key: $(HANDOFF_LAYOUT).odb FORCE
	@$(STAMP) $@ $(HANDOFF_LAYOUT).def -- $(HANDOFF_STAGE) $(HANDOFF_TREE)

# write_timing_model counts the driving cell of the clock port into every
# arc, so the models are written from the functional constraints without
# their set_driving_cell lines.
$(VIEWS_SDC): $(FUNC_SDC)
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $< || { echo "$<: no set_driving_cell line to take out"; exit 1; }
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@ || { echo "$@: a driving cell is still set"; rm -f $@; exit 1; }

# Abstract, netlist and parasitics
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef &: $(HANDOFF_WORK)/layout.key flow/views.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	rm -f $(HANDOFF)/$(DESIGN).gds
	VIEW=layout $(VIEW_ENV) $(call run_view,$(HANDOFF_WORK)/layout.log)
	grep '^parasitics' $(HANDOFF_WORK)/layout.log

# Timing models, one corner a session
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN).spef $(VIEWS_SDC) flow/views.tcl
	VIEW=$* $(VIEW_ENV) $(call run_view,$(HANDOFF_WORK)/$*.log)

# Constraints by mode, as read on this layout
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(HANDOFF)/$(DESIGN).spef flow/views.tcl
	VIEW=$* MODE_SDC=$(abspath $<) $(VIEW_ENV) $(call run_view,$(HANDOFF_WORK)/$*.log)

# The layout session clears an older stage's GDS, so the copy follows it
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_LAYOUT).gds $(HANDOFF)/$(DESIGN).spef
	cp $< $@

$(HANDOFF)/pin_order.txt: $(RESULTS)/pin_order.txt
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/scan_chains.txt: $(RESULTS)/scan_chains.rpt
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS)
	{ echo "# $(DESIGN) views of $(HANDOFF_LAYOUT).def, stage $(HANDOFF_STAGE)"; \
		cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.tmp
	mv $@.tmp $@

handoff: $(HANDOFF)/manifest.txt
	python3 scripts/check_views.py $(HANDOFF) $(DESIGN)
	cat $<

check-views:
	python3 scripts/check_views.py $(HANDOFF) $(DESIGN)

# Own checks of a layout, final unless CHECK_STAGE names another stage. The
# utilization is judged on the floorplan, which holds the netlist as
# synthesized.
CHECK_STAGE ?= final
UTILIZATION_STAGE ?= floorplan
run_check = openroad -no_init -no_splash -threads $(THREADS) -exit scripts/$(1).tcl

audit-cells: $(RESULTS)/$(CHECK_STAGE).odb
	LAYOUT_DEF=$(RESULTS_DIR)/$(CHECK_STAGE).def $(call run_check,audit_cells)

check-utilization: $(RESULTS)/$(UTILIZATION_STAGE).odb
	LAYOUT_DEF=$(RESULTS_DIR)/$(UTILIZATION_STAGE).def $(call run_check,check_utilization)

# Both corners run, and either failing fails the target. The flow's SPEF
# is read where the stage wrote one.
check-clocks: $(RESULTS)/$(CHECK_STAGE).odb
	status=0; for corner in SS FF; do \
		CORNER=$$corner LAYOUT_DEF=$(RESULTS_DIR)/$(CHECK_STAGE).def SPEF_FILE=$(wildcard $(RESULTS_DIR)/$(CHECK_STAGE).spef) \
			$(call run_check,check_clocks) || status=1; \
	done; exit $$status

check-outline: $(RESULTS)/$(CHECK_STAGE).odb
	LAYOUT_DEF=$(RESULTS_DIR)/$(CHECK_STAGE).def $(call run_check,check_outline)

check-layout: audit-cells check-utilization check-clocks check-outline
