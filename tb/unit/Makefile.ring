# Ring node, range table and wrappers, unit testbench
HERE    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT    ?= $(abspath $(HERE)/../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/ring/unit
SEED    ?= 1

RTL = $(addprefix $(RTL_DIR)/,sync_bit.sv reset_sync.sv link_pipe.sv ring_node.sv status_snapshot.sv range_table.sv)

.PHONY: ring
ring:
	verilator --binary --timing -j 4 --threads 1 --timescale 1ps/1ps --x-assign unique --x-initial unique \
	  --top-module ring_tb -Mdir $(BUILD) -o ring_tb $(RTL) $(HERE)ring_tb.sv
	$(BUILD)/ring_tb +verilator+seed+$(SEED) +verilator+rand+reset+2
