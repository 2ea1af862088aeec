# Macro placement: lane tile buffers either side of a center column that
# holds the header cache

source [file join [file dirname [info script]] load.tcl]
load_checkpoint floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# Macro instances by hierarchical name, with any escapes dropped
proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ ""} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no macro is named $name"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Site grid from the core origin. A macro that must keep its distance from
# one placed before it is snapped away from that one (up), others down.
proc snap_x {value {direction down}} {
    set steps [expr {($value - $::core_x0) / $::site_width}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$::core_x0 + $steps * $::site_width}
}

proc snap_y {value {direction down}} {
    set steps [expr {($value - $::core_y0) / $::row_height}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$::core_y0 + $steps * $::row_height}
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%-52s %-3s %9.3f %9.3f" [string map {\\ ""} [$inst getName]] $orientation $x $y]
}

# Tile-buffer stacks
# Four slots across the core: lanes 0 and 1 west of the center column, 2 and
# 3 east of it. Each stack has its pins (west edge in N) towards the logic
# strip of its own lane, and the two stacks of a half stand back to back.
lassign [macro_size [find_macro gen_lane\[0\].u_lane.u_write_staging.u_macro]] ram_width ram_height
lassign [macro_size [find_macro u_header_cache.gen_way\[0\].u_data.u_macro]] data_width header_height
lassign [macro_size [find_macro u_header_cache.gen_way\[0\].u_tag.u_macro]] tag_width
set way_width [expr {$data_width + $header_pin_channel + $tag_width}]
# With two lanes a stack's pinless side faces the header cache directly, so
# the center column keeps two halos to each side
set center_width [expr {2 * $way_width + 6 * $macro_halo}]
set pair_gap [expr {2 * $macro_halo}]

# Slots by lane count: with three lanes the east half keeps the east-edge slot
set lanes 0
foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\[\d+\]\.u_lane\.u_write_staging\.u_macro$} [string map {\\ ""} [$inst getName]]]} {
        incr lanes
    }
}
switch $lanes {
    2 { set lane_slots {0 3}; set pairs 0 }
    3 { set lane_slots {0 1 3}; set pairs 1 }
    4 { set lane_slots {0 1 2 3}; set pairs 2 }
    default { error "LANES must be 2, 3 or 4, not $lanes" }
}
set lane_strip [expr {(($core_x1 - $core_x0) - $lanes * $ram_width - $pairs * $pair_gap - $center_width) / $lanes}]
if {$lane_strip < $pin_channel} {
    error [format "lane logic strips of %.2f um are narrower than the %.1f um pin channel" $lane_strip $pin_channel]
}
set slot_0 [snap_x [expr {$core_x0 + $lane_strip}]]
set slot_1 [snap_x [expr {$slot_0 + $ram_width + $pair_gap}] up]
set slot_3 [snap_x [expr {$core_x1 - $lane_strip - $ram_width}] up]
set slot_2 [snap_x [expr {$slot_3 - $pair_gap - $ram_width}]]
set slot_x [list $slot_0 $slot_1 $slot_2 $slot_3]
set slot_orientation {R0 MY R0 MY}

set write_y [snap_y [expr {$core_y1 - $north_strip - $macro_halo - $ram_height}]]
set read_y [snap_y [expr {$write_y - $pair_gap - $ram_height}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set slot [lindex $lane_slots $lane]
    set x [lindex $slot_x $slot]
    set orientation [lindex $slot_orientation $slot]
    place_at [find_macro gen_lane\[$lane\].u_lane.u_write_staging.u_macro] $x $write_y $orientation
    place_at [find_macro gen_lane\[$lane\].u_lane.u_read_staging.u_macro] $x $read_y $orientation
}

# Header cache
# Two rows of two ways above the south strip. In each way the data bank (FN)
# and the tag bank (N) face each other across one pin channel.
# The center column lies between the inner lane strips, which with three
# lanes is off the middle of the core
if {1 in $lane_slots} {
    set west_inner [expr {$slot_1 + $ram_width + $lane_strip}]
} else {
    set west_inner [expr {$slot_0 + $ram_width}]
}
if {2 in $lane_slots} {
    set east_inner [expr {$slot_2 - $lane_strip}]
} else {
    set east_inner $slot_3
}
set center_x [expr {($west_inner + $east_inner) / 2}]
set header_x0 [snap_x [expr {$center_x - $way_width - $macro_halo}]]
set header_y0 [snap_y [expr {$core_y0 + $south_strip + $macro_halo}] up]
if {$header_y0 + 2 * $header_height + $pair_gap + $macro_halo > $core_y1 - $north_strip} {
    error "the header cache rows reach into the north strip"
}
for {set way 0} {$way < 4} {incr way} {
    if {$way % 2 == 0} {
        set x $header_x0
    } else {
        set x [snap_x [expr {$tag_x + $tag_width + $pair_gap}] up]
    }
    set y [snap_y [expr {$header_y0 + ($way / 2) * ($header_height + $pair_gap)}] up]
    set tag_x [snap_x [expr {$x + $data_width + $header_pin_channel}] up]
    place_at [find_macro u_header_cache.gen_way\[$way\].u_data.u_macro] $x $y MY
    place_at [find_macro u_header_cache.gen_way\[$way\].u_tag.u_macro] $tag_x $y R0
}

# Halos
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($macro_halo * $dbu)}]
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}

save_checkpoint macros
