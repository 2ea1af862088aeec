# Global route, repair on the routes and the link band

set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
load_checkpoint hold

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

lassign [link_band] band_bottom band_top

# A route that ends with overflow stops the stage here, with the crowded
# places in the report
if {[catch {global_route -congestion_report_file $results_dir/congestion.rpt -verbose} message]} {
    puts "global route failed: $message"
    exit 1
}

estimate_parasitics -global_routing
read_sdc_after_tree
report_worst_slack -max
report_worst_slack -min

# Repair on the routes' estimates
global_route -start_incremental
# Setup and hold in one call, since hold repair on its own resized cells on
# paths that setup needed
repair_design_with_scan
repair_timing -setup_margin $route_setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
if {[catch {global_route -end_incremental -congestion_report_file $results_dir/congestion.rpt} message]} {
    puts "incremental global route failed: $message"
    exit 1
}
estimate_parasitics -global_routing

# Link band: the nets from stage 1 through the repeaters to stage 2, their
# guides by layer, and how much of their length in the middle three fifths of
# the core lies outside the band. Stage 1 is not fenced, so its ends may lie
# above or below the band near the west edge.
set band_bottom [expr {round($band_bottom * $dbu)}]
set band_top [expr {round($band_top * $dbu)}]
set link_nets {}
foreach inst [$block getInsts] {
    if {![string match u_link_pipe.stage1_q* [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set queue [list [[$inst findITerm QN] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $link_nets $net]} {
            continue
        }
        dict set link_nets $net 1
        foreach iterm [$net getITerms] {
            set repeater [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$repeater getMaster] getName]]} {
                lappend queue [[$repeater findITerm Y] getNet]
            }
        }
    }
}
set core [$block getCoreArea]
set middle_x0 [expr {[$core xMin] + [$core dx] / 5}]
set middle_x1 [expr {[$core xMax] - [$core dx] / 5}]
set link_length {}
set middle 0
set outside 0
foreach net [dict keys $link_nets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy])}]
        dict incr link_length [[$guide getLayer] getName] $length
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$center < $middle_x0 || $center > $middle_x1} {
            continue
        }
        incr middle $length
        if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
            incr outside $length
        }
    }
}

set report [open $results_dir/global_route.rpt w]
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $report [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
foreach corner $corners {
    puts $report [format "worst_hold_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $report "link_nets [dict size $link_nets]"
set total 0
foreach {layer length} $link_length {
    incr total $length
}
foreach layer [lsort [dict keys $link_length]] {
    puts $report [format "link_guides_%s_pct %.1f" $layer [expr {100.0 * [dict get $link_length $layer] / max($total, 1)}]]
}
puts $report [format "link_outside_band_pct %.1f" [expr {100.0 * $outside / max($middle, 1)}]]
close $report
report_checks -path_delay max -group_path_count 5 > $results_dir/global_route_paths.rpt

save_checkpoint global_route
