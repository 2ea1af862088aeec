# pepino_rfc, scan shift mode at 100 MHz (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]
# Late side of the same memory derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]

# Mode
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and enables every clock gate.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core clock ports, scan chains 0 to 14 included
set core_inputs [get_ports -filter "direction == input" {s_axi_* m_axi_* link_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports -filter "direction == output" {s_axi_* m_axi_* link_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ring clock ports, scan chain 15 included
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[15]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Reset synchronizers
# Test mode selects the raw resets around the synchronizers, so their flops
# feed nothing in this mode (the core_reset run checks the bypass). Their set
# pins keep the recovery check but need no removal check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_core_reset_sync.sync_q*/SETN u_ring_reset_sync.sync_q*/SETN}]

# Clock crossings
# No chain crosses between the clocks, and the functional crossings go through
# sync_bit, so the paths are bounded to one core period instead of being
# timed between the unrelated clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
