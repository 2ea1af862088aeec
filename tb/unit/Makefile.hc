# Header cache unit test: make -f tb/unit/Makefile.hc [SEED=n] [BUILD=dir], from the repository root

ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/hc
RTL_DIR ?= $(ROOT)/rtl
THREADS ?= 4
SEED    ?= 1

RTL = $(RTL_DIR)/fifo.sv \
      $(RTL_DIR)/sram_256x64.sv \
      $(RTL_DIR)/sram_256x32.sv \
      $(RTL_DIR)/conflict_table.sv \
      $(RTL_DIR)/header_cache.sv
MODELS = $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_256x32.sv
TB = $(ROOT)/tb/unit/header_cache_tb.sv

.PHONY: run build clean

run: $(BUILD)/Vheader_cache_tb
	$(BUILD)/Vheader_cache_tb +verilator+seed+$(SEED) | tee $(BUILD)/header_cache_tb.log
	grep -q '^PASS header_cache_tb' $(BUILD)/header_cache_tb.log
	! grep -q '^FAIL\|^ERROR\|%Error' $(BUILD)/header_cache_tb.log

build: $(BUILD)/Vheader_cache_tb

$(BUILD)/Vheader_cache_tb: $(RTL) $(MODELS) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(THREADS) --threads 1 -Wno-fatal \
	  --top-module header_cache_tb -Mdir $(BUILD)/obj -o $(BUILD)/Vheader_cache_tb \
	  $(MODELS) $(RTL) $(TB)

clean:
	rm -rf $(BUILD)
