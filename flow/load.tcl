# Views and the previous checkpoint

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
foreach cell $macro_cells {
    read_lef $platform_dir/lef/$cell.lef
}
foreach lib $slow_liberty {
    read_liberty $lib
}
foreach cell $macro_cells {
    read_liberty $platform_dir/lib/NLDM/$cell.lib
}

proc load_checkpoint {name} {
    read_db $::results_dir/$name.odb
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_checkpoint {name} {
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

# Link band: centred on the gap between the write and read staging of lane 0,
# which is the middle of every tile-buffer stack
proc link_band {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set edges {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {$name in {gen_lane[0].u_lane.u_write_staging.u_macro gen_lane[0].u_lane.u_read_staging.u_macro}} {
            lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
        }
    }
    if {[llength $edges] != 4} {
        error "lane 0 tile buffers not found"
    }
    set edges [lsort -integer $edges]
    set center [expr {([lindex $edges 1] + [lindex $edges 2]) / 2.0 / $dbu}]
    list [expr {$center - $::link_band_height / 2}] [expr {$center + $::link_band_height / 2}]
}
