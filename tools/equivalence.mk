# Equivalence of the routed netlist with the RTL
#
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder, resolved when the recipe
# runs, with its inputs one level down. The netlist's registers take back
# the names of synthesis, which the stage hints use.

MACRO_LIB_FLAGS := $(foreach lib,$(MACRO_LIBERTY),--lib $(lib))

define run_equivalence
	mkdir -p $(BUILD)
	set -e; folder=$$(cd $(BUILD) && pwd -P)/equivalence; \
	rm -rf $$folder; mkdir -p $$folder/in; \
	$(SYNTH_TOOL) ref --top $(DESIGN) $(MACRO_LIB_FLAGS) --remove-port scan_out \
		--findings $$folder/in/findings.txt -o $$folder/in/ref.v $(RTL_FILES) > $$folder/ref.log 2>&1 \
		|| { tail -20 $$folder/ref.log; exit 1; }; \
	python3 scripts/drop_output.py $(1) $$folder/in/net.v scan_out; \
	python3 tools/register_names.py --synthesis-names $$folder/in/net.v $$folder/in/net.v; \
	cp -r $(2) $$folder/in/stages; \
	python3 tools/equivalence_job.py $(LIBRARY_DIR)/liberty_SS.list $(MACRO_LIBERTY) > $$folder/job.yaml; \
	cd $$folder; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict" run.log || true; \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
