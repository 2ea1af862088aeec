# pepino_rfc_x4, scan shift mode at 100 MHz (times in ps, loads in fF)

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
# The header memories have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
# Late side of the same memory derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Mode
# Every scan flop takes its scan input, the lanes' included.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and enables every clock gate.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains by clock: 0 to 15 through the lanes and 16 to 30 through the
# top's own flops, all on clk, and 31 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# Core clock ports
set core_inputs [get_ports -filter "direction == input" [concat {s_axi_* m_axi_* link_* rst_n scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports -filter "direction == output" [concat {s_axi_* m_axi_* link_*} $core_scan_out]]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ring clock ports
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[31]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[31]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Reset synchronizers
# Test mode selects the raw resets around the synchronizers, so their flops
# feed nothing in this mode (the core_reset run checks the bypass). Their set
# pins keep the recovery check but need no removal check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_rfc.u_core_reset_sync.sync_q*/SETN u_rfc.u_ring_reset_sync.sync_q*/SETN}]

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
