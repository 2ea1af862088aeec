# First global placement, which gives the scan stitching its locations. It is
# not timing driven, because that would already buffer scan_en.

source [file join [file dirname [info script]] load.tcl]
load_checkpoint scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# AXI slice fences
# The registers of each side's slices are held in a band along their own
# edge, so that port paths stay short. The band is as tall as the registers
# need at the fill below, and never taller than the edge's strip.
proc slice_fence {name pattern edge strip} {
    global block dbu core row_height slice_fill
    set insts {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend insts $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    if {![llength $insts]} {
        error "no registers match $pattern"
    }
    set width [expr {[$core xMax] - [$core xMin]}]
    set rows [expr {int(ceil($area / $slice_fill / $width / $row_height))}]
    set height [expr {min($rows * $row_height, round($strip * $dbu))}]
    if {$edge eq "north"} {
        set y0 [expr {[$core yMax] - $height}]
        set y1 [$core yMax]
    } else {
        set y0 [$core yMin]
        set y1 [expr {[$core yMin] + $height}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] $y0 [$core xMax] $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "%s: %d registers in %.2f um along the %s edge" $name [llength $insts] [expr {double($height) / $dbu}] $edge]
}

slice_fence codec_slices {^u_axi_slave\.u_(aw|w|b|ar|r)_slice\.} north $north_strip
# The NoC side's reset register joins the NoC slices, since it resets them
# and gates every NoC VALID and READY on the way to the south pins.
slice_fence noc_slices {^(u_axi_master\.u_(aw|w|b|ar|r)_slice\.|noc_rst_q)} south $south_strip

# Link stage fences
# Stage 1 stands in a column at the west edge and stage 2 at the east edge,
# both across the link band, so that the link crosses the core in the band.
# Unfenced, the placer drew stage 2 to x = 62 um, or stage 1 to the middle.
# A column is as wide as its registers need at the given fill. Stage 1's
# inputs need hold buffers, which the legalizer keeps out of a fence, so its
# column is filled more thinly and its fence is lifted before hold repair.
proc link_fence {name pattern edge fill} {
    global block dbu core
    set insts {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend insts $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    if {![llength $insts]} {
        error "no registers match $pattern"
    }
    lassign [link_band] band_bottom band_top
    set y0 [expr {round($band_bottom * $dbu)}]
    set y1 [expr {round($band_top * $dbu)}]
    set width [expr {round(ceil($area / $fill / ($y1 - $y0)))}]
    if {$edge eq "west"} {
        set x0 [$core xMin]
        set x1 [expr {$x0 + $width}]
    } else {
        set x1 [$core xMax]
        set x0 [expr {$x1 - $width}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "%s: %d registers in a column %.2f um wide along the %s edge" $name [llength $insts] \
        [expr {double($width) / $dbu}] $edge]
}

link_fence link_stage1 u_link_pipe.stage1_q* west $link_stage1_fill
link_fence link_stage2 u_link_pipe.stage2_q* east $slice_fill

global_placement -density $place_density

save_checkpoint global_place
