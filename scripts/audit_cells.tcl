# Cell audit of a layout: instances off the committed cell list, and the SLVT share

source [file join [file dirname [info script]] read_layout.tcl]

set cell_list [file join [file dirname [info script]] .. library cells.txt]
set listed {}
set channel [open $cell_list]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        dict set listed $line 1
    }
}
close $channel
verdict cell_list [expr {[dict size $listed] > 0}] "[dict size $listed] cells in library/cells.txt"

# An instance is a standard cell of the netlist: macros, taps, fillers and
# decaps are counted apart, as in the run table's cell counts.
set instances 0
set by_threshold {R 0 L 0 SL 0}
set physical 0
set macros 0
set off_list {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        if {$name ni $macro_cells} {
            dict lappend off_list $name [plain_name $inst]
        }
    } elseif {[is_physical $master]} {
        incr physical
    } else {
        incr instances
        if {![dict exists $listed $name]} {
            dict lappend off_list $name [plain_name $inst]
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
            dict incr by_threshold $threshold
        }
    }
}

set off_count 0
dict for {name users} $off_list {
    incr off_count [llength $users]
    puts [format "  off the list: %-28s %6d, e.g. %s" $name [llength $users] [lindex $users 0]]
}
puts [format "instances %d (RVT %d, LVT %d, SLVT %d), macros %d, taps, fillers and decaps %d" \
    $instances [dict get $by_threshold R] [dict get $by_threshold L] [dict get $by_threshold SL] $macros $physical]

verdict off_list [expr {$instances > 0 && $off_count == 0}] "$off_count instances of [dict size $off_list] cells off the list"
set slvt_share [expr {$instances ? 100.0 * [dict get $by_threshold SL] / $instances : 100.0}]
verdict slvt_share [expr {$instances > 0 && $slvt_share <= 32.0}] [format "%.2f%% of %d instances, at most 32%%" $slvt_share $instances]

finish "cell audit"
