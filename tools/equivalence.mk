# Equivalence of the placed netlist with the RTL
#
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.

EQUIV_DIR := $(realpath $(BUILD))/equivalence
MACRO_LIB_FLAGS := $(foreach lib,$(MACRO_LIBERTY),--lib $(lib))

define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(MACRO_LIB_FLAGS) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/drop_output.py $(1) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(2) $(EQUIV_DIR)/in/stages
	python3 tools/equivalence_job.py $(LIBRARY_DIR)/liberty_SS.list $(MACRO_LIBERTY) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h "Verdict" $(EQUIV_DIR)/run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
