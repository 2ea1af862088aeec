# Equivalence of the routed netlist with the RTL
#
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder, resolved when the recipe
# runs, with its inputs one level down. The netlist's registers take back
# the names of synthesis, which the stage hints use.

MACRO_LIB_FLAGS := $(foreach lib,$(MACRO_LIBERTY),--lib $(lib))
BLACKBOX_FLAGS := $(foreach module,$(SYNTH_BLACKBOXES),--blackbox $(module))
# A hardened block is compared at its pins, its scan pins included, which
# the RTL wires to the top's ports as the layout does.
HELD_BUSES :=
# The lane has one clock, a synchronous reset asserted high, and no test_mode
ifeq ($(DESIGN),pepino_lane)
LEVEL_PORTS := --clock clk --constant scan_en=0 --reset rst=1
else
LEVEL_PORTS :=
endif

# $(call run_equivalence,NETLIST,STAGES[,FOLDER])
define run_equivalence
	mkdir -p $(RESULTS)
	set -e; folder=$$(cd $(RESULTS) && pwd -P)/$(or $(3),equivalence); \
	rm -rf $$folder; mkdir -p $$folder/in; \
	$(SYNTH_TOOL) ref --top $(DESIGN) $(MACRO_LIB_FLAGS) $(BLACKBOX_FLAGS) --remove-port scan_out \
		--findings $$folder/in/findings.txt -o $$folder/in/ref.v $(RTL_FILES) > $$folder/ref.log 2>&1 \
		|| { tail -20 $$folder/ref.log; exit 1; }; \
	python3 scripts/drop_output.py $(1) $$folder/in/net.v scan_out; \
	python3 tools/register_names.py --synthesis-names $$folder/in/net.v $$folder/in/net.v; \
	cp -r $(2) $$folder/in/stages; \
	(cd $$folder && python3 $(CURDIR)/tools/equivalence_job.py --top $(DESIGN) $(HELD_BUSES) $(LEVEL_PORTS) --threads $(THREADS) \
		$(LIBRARY_DIR)/liberty_SS.list $(MACRO_LIBERTY) > job.yaml); \
	cd $$folder; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict" run.log || true; \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# Release 1.0's routed netlist against the RTL as it stands, at the released
# parameters, so that a change to a file that release 1.0 builds from is
# shown neutral. The netlist and its synthesis stages are kept outside the
# repository.
RELEASE_NETLIST ?= /var/cache/pepino-release-1.0/final.v
RELEASE_STAGES ?= /var/cache/pepino-release-1.0/stages

.PHONY: equivalence-release

equivalence-release: $(LIBRARY)/liberty_SS.list
	@test "$(DESIGN)" = pepino_rfc || { echo "equivalence-release: release 1.0 is DESIGN=pepino_rfc, not $(DESIGN)"; exit 1; }
	@test -f "$(RELEASE_NETLIST)" || { echo "equivalence-release: no released netlist at $(RELEASE_NETLIST); set RELEASE_NETLIST"; exit 1; }
	@test -f "$(RELEASE_STAGES)/hints.lec" || { echo "equivalence-release: no synthesis stages at $(RELEASE_STAGES); set RELEASE_STAGES"; exit 1; }
	$(call run_equivalence,$(abspath $(RELEASE_NETLIST)),$(abspath $(RELEASE_STAGES)),equivalence_release)
