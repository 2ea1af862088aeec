# Hold repair at the fast corner, with the slow one kept for setup

set corners {slow fast}
set shift_sdc $::env(SHIFT_SDC)
source [file join [file dirname [info script]] load.tcl]
load_checkpoint cts

set block [ord::get_db_block]

# The stage-1 column's fence goes, so that the hold buffers of the link
# inputs can take its free rows
set group [$block findGroup link_stage1]
if {$group eq "NULL"} {
    error "no link_stage1 fence"
}
foreach inst [$group getInsts] {
    $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion link_stage1]

estimate_parasitics -placement

# Scan shift is a second mode beside the functional one, at both corners.
# The functional constraints hold scan_en at 0, which leaves the scan inputs'
# paths to the chains' first flops untimed there, while sign-off times them
# in shift mode. The first mode named takes over the corners' scenes.
set_mode func
read_sdc_after_tree
read_sdc -mode shift $shift_sdc
set_mode shift
foreach corner $corners {
    define_scene shift_$corner -mode shift \
        -liberty [concat [set ${corner}_liberty] [lmap cell $macro_cells { string cat $platform_dir/lib/NLDM/$cell.lib }]]
}
set_propagated_clock [all_clocks]
set_mode func

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set hold_before [worst_slack -min]

# Most buffers go to the input ports' registers, since an input's minimum
# delay of 0 counts from the registers' mean clock arrival. The memories ask
# 50 ps at every corner, and their pin channels leave room for the buffers.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
set shift_hold {}
foreach corner $corners {
    lappend shift_hold [worst_slack -min -corner shift_$corner]
}
set shift_hold [tcl::mathfunc::min {*}$shift_hold]

set hold_buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        incr hold_buffers
    }
}

# Hold buffers in front of the memories, counted back from each input
# through the chain of new buffers
set memory_inputs 0
set memory_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        incr memory_inputs
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || [dict exists $before [$driver getName]]} {
                break
            }
            incr memory_buffers
            set net [[$driver findITerm A] getNet]
        }
    }
}

estimate_parasitics -placement

# Clock arrival at the memories against the registers' mean, by corner
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner $pin }
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

set report [open $results_dir/hold.rpt w]
puts $report "hold_buffers $hold_buffers"
puts $report "memory_input_hold_buffers $memory_buffers"
puts $report "memory_inputs $memory_inputs"
foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    set earliest ""
    set latest ""
    foreach pin [get_pins *u_macro/clk] {
        set time [expr {[arrival $pin $corner] - $mean}]
        set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
        set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
    puts $report [format "memory_clock_%s_ps %.1f to %.1f from the registers' mean of %.1f" $corner $earliest $latest $mean]
}
puts $report [format "worst_hold_slack_before_ps %.1f" $hold_before]
puts $report [format "worst_shift_hold_slack_ps %.1f" $shift_hold]
foreach corner $corners {
    puts $report [format "worst_hold_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $report [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $report
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 > $results_dir/hold_paths.rpt

save_checkpoint hold
