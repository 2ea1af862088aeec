# Four-state reset check of the RTL in poppy

SIM_TOOL := poppy
XCHECK_DIR := $(BUILD)/dft/xcheck
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_BENCH := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv \
	tb/xcheck/xcheck_tb.sv
XCHECK_INPUTS := zero x
XCHECK_DEFINES :=
ifeq ($(DESIGN),pepino_rfc_x4)
XCHECK_DIR := $(BUILD)/dft/$(DESIGN)/xcheck
XCHECK_DEFINES := +define+XCHECK_DESIGN=pepino_rfc_x4 +define+XCHECK_SCAN_CHAINS=32
endif

# One run for each input variant. Only the bench's own verdict with exit 0
# passes, and every variant runs even after one has failed.
define run_xcheck
	mkdir -p $(XCHECK_DIR)
	status=0; for inputs in $(XCHECK_INPUTS); do \
		log=$(XCHECK_DIR)/$$inputs.log; \
		timeout 600 $(SIM_TOOL) sim --threads 4 --build-threads 4 --timescale 1ps/1ps --top xcheck_tb $(XCHECK_DEFINES) \
			$(XCHECK_RTL) $(XCHECK_BENCH) +inputs=$$inputs > $$log 2>&1; code=$$?; \
		grep -h "^inputs\|unknown in\|^FIGURE" $$log; \
		if [ $$code -eq 0 ] && [ "$$(grep '^XCHECK' $$log)" = "XCHECK PASS" ] && ! grep -q '^FAIL' $$log; then \
			echo "xcheck inputs=$$inputs: PASS"; \
		else grep -h "^FAIL" $$log | head -10; echo "xcheck inputs=$$inputs: FAIL (exit $$code)"; status=1; fi; \
	done; exit $$status
endef

# Conflict table unit test in poppy, where the tags of entries never written
# since power-on are unknown
TABLE_XCHECK_DIR := $(BUILD)/unit/table

define run_table_xcheck
	mkdir -p $(TABLE_XCHECK_DIR)
	log=$(TABLE_XCHECK_DIR)/four_state.log; \
	timeout 300 $(SIM_TOOL) sim --timescale 1ps/1ps --top conflict_table_tb rtl/conflict_table.sv \
		tb/unit/conflict_table_tb.sv > $$log 2>&1; code=$$?; \
	grep -h "^PASS\|^FAIL\|^ERROR" $$log | head -20; \
	[ $$code -eq 0 ] && grep -q '^PASS conflict_table_tb' $$log && ! grep -q '^FAIL\|^ERROR' $$log
endef

# NoC side unit test in poppy, with the R handshake's skew and the core
# reset unknown for one edge. The seeds settle the synchronizer's first flop
# to 0 and to 1.
NOC_SIDE_DIR := $(BUILD)/unit/noc_side
NOC_SIDE_RTL := $(addprefix rtl/,fifo.sv axi_skid.sv sync_bit.sv master_w_slice.sv master_write_arbiter.sv \
	master_read_arbiter.sv master_response_router.sv master_port_guard.sv axi_master.sv)
NOC_SIDE_SEEDS := 1 2

define run_noc_side
	mkdir -p $(NOC_SIDE_DIR)
	status=0; for seed in $(NOC_SIDE_SEEDS); do \
		log=$(NOC_SIDE_DIR)/four_state_seed$$seed.log; \
		timeout 300 $(SIM_TOOL) sim --threads 4 --build-threads 4 --timescale 1ps/1ps --top noc_side_tb $(NOC_SIDE_RTL) \
			tb/unit/noc_side_tb.sv +seed=$$seed > $$log 2>&1; code=$$?; \
		grep -h "^PASS\|^FAIL\|^ERROR\|settles" $$log | head -20; \
		if [ $$code -ne 0 ] || ! grep -q '^PASS noc_side_tb' $$log || grep -q '^FAIL\|^ERROR' $$log; then status=1; fi; \
	done; exit $$status
endef
