# Fillers, the final layout, the routed netlist and its parasitics

set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
load_checkpoint eco

filler_placement $filler_cells
global_connect
check_placement

# The database and DEF go out before extraction, which drops the router's
# patches
save_checkpoint final
write_verilog -remove_cells [concat $filler_cells $tap_cell] $results_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $results_dir/final.spef
}
read_sdc_after_tree

# Cells without taps, fillers and macros
set cells 0
set slvt 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [concat $filler_cells $tap_cell]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}

set report [open $results_dir/final_timing.rpt w]
puts $report [format "worst_slack_ps %.1f" [worst_slack -max -corner slow]]
puts $report [format "total_negative_slack_ps %.1f" [total_negative_slack -max -corner slow]]
foreach corner $corners {
    puts $report [format "worst_hold_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $report "cells $cells"
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report "hold_buffers $hold_buffers"
foreach line [crossing_slacks] {
    puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 5 > $results_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $results_dir/final_paths.rpt
