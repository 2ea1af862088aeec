# pepino_rfc_x4, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 714 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The header memories have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
# Late side of the same memory derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Mode
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer bypass is off, so resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Codec AXI slave, north edge
set_input_delay {*}$outside -max 300 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$outside -max 300 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# NoC AXI master, south edge
set_input_delay {*}$outside -max 380 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$outside -max 380 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" m_axi_*]

# NoC link, west to east
set_input_delay {*}$outside -max 250 [get_ports link_in_data*]
set_input_delay {*}$outside -min 0 [get_ports link_in_data*]
set_output_delay {*}$outside -max 250 [get_ports link_out_data*]
set_output_delay {*}$outside -min 0 [get_ports link_out_data*]

# Register ring, west edge
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Core reset
# rst_n is asynchronous and has no port budget, so its delay counts from the
# clock edge at the port and not from the registers' mean arrival. The
# bounds below are then path delays from the pin, which -ignore_clock_latency
# alone leaves with the tree's latency at the start.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously, so its paths into the reset synchronizers
# are bounded instead of timed against clk.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# rst_n also holds every codec VALID and READY output low from its
# assertion, through gates and no register. The far side sees that within one
# core period after the port budget.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports -filter "direction == output" s_axi_*]
# The assertion also passes the synchronizer's asynchronous set into the
# synchronous reset of every flop that the core reset clears, which takes it
# at a later edge while rst_n stays low. rst_n is held for at least four core
# periods, so those paths are bounded to four. The lanes' rst pins carry
# setup checks in the lanes' timing model and take the same bound. The NoC
# side takes the core reset only through its own synchronizer, whose first
# flop gets it too.
set core_reset_registers [get_cells -filter "ref_name =~ *DF*" {
    u_rfc.u_axi_slave.* u_rfc.u_header_cache.* u_rfc.u_range_table.* u_rfc.u_status_snapshot.*
    u_rfc.u_axi_master.u_response_router.* u_rfc.u_axi_master.u_write_arbiter.pending_q*
    u_rfc.u_axi_master.u_write_arbiter.last_source_q* u_rfc.u_axi_master.u_read_arbiter.last_grant_q*
    u_rfc.u_core_reset_noc_sync.sync_q0*
}]
set_max_delay 2856 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_registers
set_max_delay 2856 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_rfc.gen_lane_block*.u_lane/rst}]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous to ring_clk in the same way. The bound adds 1 ns
# of wire to the 4 ns ring budget.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Through the ring synchronizer's set the assertion reaches the synchronous
# resets of the ring node and the first flop of the NoC side's synchronizer
# of the ring reset. The ring reset is held for four ring_clk cycles, and
# these paths keep the bound of the ring budget and four core periods.
set_max_delay 6856 -ignore_clock_latency -from [get_ports ring_rst_n] -to [all_registers -data_pins]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports ring_rst_n]

# Test ports
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# scan_in reaches only scan inputs, the lanes' included, which capture only
# while scan_en is high, and the shift mode times it at 100 MHz. Here it is
# only bounded, so that its endpoints stay constrained without a functional
# budget.
set_max_delay 4000 -from [get_ports scan_in*]
# scan_out is read only in scan shift, so it is bounded in the same way.
set_max_delay 4000 -to [get_ports scan_out*]

# Clock crossings
# Every crossing between clk and ring_clk goes through sync_bit or a handshake
# held stable by one, so the paths are bounded to one core period instead of
# being timed between the unrelated clocks.
set_max_delay 714 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound in the other direction.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
