# Scan shift of the placed netlist in poppy, with cell models from gatesyn

SIM_TOOL := poppy
SCAN_SHIFT_DIR := $(BUILD)/dft/scan_shift
SCAN_NETLIST ?= $(RESULTS)/place.v
SCAN_REPORT ?= $(RESULTS)/scan_chains.rpt
SCAN_MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv
SCAN_SHIFT_BENCH := scripts/scan_shift/scan_shift_tb.sv

# Cell models without delays, from the slow-corner restricted Liberty
$(SCAN_SHIFT_DIR)/cells.v: $(LIBRARY)/liberty_SS.list
	mkdir -p $(SCAN_SHIFT_DIR)
	$(SYNTH_TOOL) models $$(sed 's/^/--lib /' $<) -o $@ > $(SCAN_SHIFT_DIR)/models.log 2>&1 \
		|| { tail -20 $(SCAN_SHIFT_DIR)/models.log; rm -f $@; exit 1; }

# Four-state run from X: chains.py checks the report against the netlist and
# writes the plusargs, and only the bench's own verdict with exit 0 passes.
define run_scan_shift
	python3 scripts/scan_shift/chains.py $(SCAN_REPORT) $(SCAN_NETLIST) $(SCAN_SHIFT_DIR)/cells.v $(SCAN_SHIFT_DIR)
	timeout 600 $(SIM_TOOL) sim --threads 4 --build-threads 4 --timescale 1ps/1ps --top scan_shift_tb \
		-f $(SCAN_SHIFT_DIR)/plusargs.f $(SCAN_SHIFT_DIR)/cells.v $(SCAN_SHIFT_DIR)/stubs.v $(SCAN_MACRO_MODELS) \
		$(SCAN_NETLIST) $(SCAN_SHIFT_BENCH) > $(SCAN_SHIFT_DIR)/shift.log 2>&1; code=$$?; \
	grep -h "^chain\|^FIGURE\|^FAIL" $(SCAN_SHIFT_DIR)/shift.log | head -40; \
	if [ $$code -eq 0 ] && [ "$$(grep '^SCAN SHIFT' $(SCAN_SHIFT_DIR)/shift.log)" = "SCAN SHIFT PASS" ] \
		&& ! grep -q '^FAIL' $(SCAN_SHIFT_DIR)/shift.log; then echo "scan shift: PASS"; \
	else tail -5 $(SCAN_SHIFT_DIR)/shift.log; echo "scan shift: FAIL (exit $$code)"; exit 1; fi
endef
