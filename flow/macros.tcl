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

# Every memory pin is on M4, so a macro's y must put the pins on M4 tracks as
# well as the macro on a row, or the router finds no way into them. The step
# is the least common multiple of the row height and the M4 pitch (2.16 um).
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set row_pitch [[$row getSite] getHeight]
set step $row_pitch
while {$step % $m4_pitch} {
    incr step $row_pitch
}
set macro_y_step [expr {double($step) / $dbu}]

proc snap_y {value {direction down}} {
    set steps [expr {($value - $::core_y0) / $::macro_y_step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$::core_y0 + $steps * $::macro_y_step}
}

# Column of the macro's supply rails: M4 across its width, first and last x
proc rail_span {inst x orientation} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set low $width
    set high 0.0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set low [expr {min($low, double([$box xMin]) / $dbu)}]
                set high [expr {max($high, double([$box xMax]) / $dbu)}]
            }
        }
    }
    if {$orientation in {MY R180}} {
        lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
    }
    list [expr {$x + $low}] [expr {$x + $high}]
}

# The M5 straps join the rails by vias only where a strap lies wholly on a
# rail. A strap across a rail's end gets no via, so macros are moved by whole
# sites until no strap crosses either end.
proc crosses_strap {inst x orientation} {
    global core_x0 m5_strap
    set width [dict get $m5_strap width]
    set pitch [dict get $m5_strap pitch]
    set first [expr {$core_x0 + [dict get $m5_strap offset]}]
    foreach end [rail_span $inst $x $orientation] {
        foreach pair {0 1} {
            set center [expr {$first + $pair * ($width + [dict get $m5_strap spacing])}]
            set phase [expr {fmod($end - $center, $pitch)}]
            if {$phase < 0} {
                set phase [expr {$phase + $pitch}]
            }
            if {min($phase, $pitch - $phase) < $width / 2 + 0.01} {
                return 1
            }
        }
    }
    return 0
}

proc clear_of_straps {inst x orientation direction} {
    set step [expr {$direction eq "up" ? $::site_width : -$::site_width}]
    for {set tries 0} {$tries < 100} {incr tries} {
        if {![crosses_strap $inst $x $orientation]} {
            return $x
        }
        set x [expr {$x + $step}]
    }
    error "no place clear of the M5 straps for [$inst getName]"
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
# With one or two lanes a stack's pinless side faces the header cache directly, so
# the center column keeps two halos to each side, and room to move the
# header cache clear of the M5 straps
set strap_room 1.08
set center_width [expr {2 * $way_width + 6 * $macro_halo + 2 * $strap_room}]
set pair_gap [expr {2 * $macro_halo}]

# Slots by lane count: with three lanes the east half keeps the east-edge slot
set lanes 0
foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\[\d+\]\.u_lane\.u_write_staging\.u_macro$} [string map {\\ ""} [$inst getName]]]} {
        incr lanes
    }
}
# With one lane the east strip stays as wide as the west one and holds the
# logic outside the lane, so the center column moves east of the middle.
switch $lanes {
    1 { set lane_slots {0}; set pairs 0 }
    2 { set lane_slots {0 3}; set pairs 0 }
    3 { set lane_slots {0 1 3}; set pairs 1 }
    4 { set lane_slots {0 1 2 3}; set pairs 2 }
    default { error "LANES must be 1 to 4, not $lanes" }
}
set strips [expr {max($lanes, 2)}]
set lane_strip [expr {(($core_x1 - $core_x0) - $lanes * $ram_width - $pairs * $pair_gap - $center_width) / $strips}]
if {$lane_strip < $pin_channel} {
    error [format "lane logic strips of %.2f um are narrower than the %.1f um pin channel" $lane_strip $pin_channel]
}
set slot_0 [snap_x [expr {$core_x0 + $lane_strip}]]
set slot_1 [snap_x [expr {$slot_0 + $ram_width + $pair_gap}] up]
set slot_3 [snap_x [expr {$core_x1 - $lane_strip - $ram_width}] up]
set slot_2 [snap_x [expr {$slot_3 - $pair_gap - $ram_width}]]
set slot_x [list $slot_0 $slot_1 $slot_2 $slot_3]
set slot_orientation {R0 MY R0 MY}
set slot_snap {down up down up}

# Rows
# With two lanes or more the stacks hang below the north strip, and the
# header cache's two rows stand on the south strip below the link band. The
# one-lane core is too low for that: the band would cross the upper row,
# where the macros leave M6 alone for east-west wires. There the rows go to
# the south and north strips, the stack is centred on the gap between them,
# and its two macros stand apart by the link channel, so that the band
# crosses no macro but the stack's edges.
set header_y0 [snap_y [expr {$core_y0 + $south_strip + $macro_halo}] up]
if {$lanes == 1} {
    set header_y1 [snap_y [expr {$core_y1 - $north_strip - $macro_halo - $header_height}]]
    set band_center [expr {($header_y0 + $header_height + $header_y1) / 2}]
    set best ""
    foreach direction {down up} {
        set low [snap_y [expr {$band_center - $link_channel / 2 - $ram_height}] $direction]
        set high [snap_y [expr {$low + $ram_height + $link_channel}] up]
        set offset [expr {abs(($low + $ram_height + $high) / 2 - $band_center)}]
        if {$low < $core_y0 + $south_strip + $macro_halo - 1e-6 ||
            $high + $ram_height + $macro_halo > $core_y1 - $north_strip + 1e-6} {
            continue
        }
        if {$best eq "" || $offset < $best} {
            set best $offset
            set read_y $low
            set write_y $high
        }
    }
    if {$best eq ""} {
        error "the stack does not fit around the link channel"
    }
    set band_center [expr {($read_y + $ram_height + $write_y) / 2}]
    if {$band_center - $link_band_height / 2 < $header_y0 + $header_height ||
        $band_center + $link_band_height / 2 > $header_y1} {
        error "the link band does not fit between the header cache rows"
    }
} else {
    set write_y [snap_y [expr {$core_y1 - $north_strip - $macro_halo - $ram_height}]]
    set read_y [snap_y [expr {$write_y - $pair_gap - $ram_height}]]
    set header_y1 [snap_y [expr {$header_y0 + $header_height + $pair_gap}] up]
}
if {$write_y + $ram_height + $macro_halo > $core_y1 - $north_strip + 1e-6} {
    error "the stacks reach into the north strip"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set slot [lindex $lane_slots $lane]
    set orientation [lindex $slot_orientation $slot]
    set write_macro [find_macro gen_lane\[$lane\].u_lane.u_write_staging.u_macro]
    set x [clear_of_straps $write_macro [lindex $slot_x $slot] $orientation [lindex $slot_snap $slot]]
    place_at $write_macro $x $write_y $orientation
    place_at [find_macro gen_lane\[$lane\].u_lane.u_read_staging.u_macro] $x $read_y $orientation
}

# Header cache
# Two rows of two ways. In each way the data bank (FN) and the tag bank (N)
# face each other across one pin channel.
# The center column lies between the inner lane strips, which with three
# lanes is off the middle of the core
if {1 in $lane_slots} {
    set west_inner [expr {$slot_1 + $ram_width + $lane_strip}]
} else {
    set west_inner [expr {$slot_0 + $ram_width}]
}
if {2 in $lane_slots} {
    set east_inner [expr {$slot_2 - $lane_strip}]
} elseif {3 in $lane_slots} {
    set east_inner $slot_3
} else {
    set east_inner [expr {$core_x1 - $lane_strip}]
}
set center_x [expr {($west_inner + $east_inner) / 2}]
set header_x0 [snap_x [expr {$center_x - $way_width - $macro_halo}]]
if {$header_y1 + $header_height + $macro_halo > $core_y1 - $north_strip + 1e-6} {
    error "the header cache rows reach into the north strip"
}
# Columns of a row from its west edge: data and tag bank of the first way,
# then of the second. The row moves as a whole until no macro edge lies
# under a strap.
proc header_columns {x0} {
    global data_width tag_width header_pin_channel pair_gap
    set data_0 $x0
    set tag_0 [snap_x [expr {$data_0 + $data_width + $header_pin_channel}] up]
    set data_1 [snap_x [expr {$tag_0 + $tag_width + $pair_gap}] up]
    set tag_1 [snap_x [expr {$data_1 + $data_width + $header_pin_channel}] up]
    list $data_0 $tag_0 $data_1 $tag_1
}

set data_macro [find_macro u_header_cache.gen_way\[0\].u_data.u_macro]
set tag_macro [find_macro u_header_cache.gen_way\[0\].u_tag.u_macro]
set room [expr {int($strap_room / $site_width)}]
set columns {}
for {set shift 0} {$shift <= 2 * $room} {incr shift} {
    set sites [expr {$shift % 2 ? ($shift + 1) / 2 : -$shift / 2}]
    set candidate [header_columns [expr {$header_x0 + $sites * $site_width}]]
    lassign $candidate data_0 tag_0 data_1 tag_1
    if {![crosses_strap $data_macro $data_0 MY] && ![crosses_strap $tag_macro $tag_0 R0] &&
        ![crosses_strap $data_macro $data_1 MY] && ![crosses_strap $tag_macro $tag_1 R0]} {
        set columns $candidate
        break
    }
}
if {![llength $columns]} {
    error "no header cache position clear of the M5 straps"
}

for {set way 0} {$way < 4} {incr way} {
    set y [expr {$way < 2 ? $header_y0 : $header_y1}]
    set data_x [lindex $columns [expr {2 * ($way % 2)}]]
    set tag_x [lindex $columns [expr {2 * ($way % 2) + 1}]]
    place_at [find_macro u_header_cache.gen_way\[$way\].u_data.u_macro] $data_x $y MY
    place_at [find_macro u_header_cache.gen_way\[$way\].u_tag.u_macro] $tag_x $y R0
}

# Every memory signal pin on an M4 track
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach box [[$iterm getMTerm] getMPins] {
            foreach shape [$box getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} {
                    continue
                }
                set y [expr {[[$inst getBBox] yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
                if {($y - [lindex $m4_tracks 0]) % $m4_pitch} {
                    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies off the M4 tracks"
                }
            }
        }
    }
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
