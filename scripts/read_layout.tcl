# Kit and macro LEF views and one layout DEF, for the own checks in openroad
# Environment: as the flow, plus LAYOUT_DEF

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : ""}]
if {$layout_def eq "" || ![file exists $layout_def]} {
    puts "FAIL layout: no DEF at '$layout_def'"
    exit 1
}

foreach lef $lef_files {
    read_lef $lef
}
foreach cell $macro_cells {
    read_lef $platform_dir/lef/$cell.lef
}
read_def $layout_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "layout [file tail $layout_def], [llength [$block getInsts]] instances"

proc um {value} {
    expr {double($value) / $::dbu}
}

proc um2 {value} {
    expr {double($value) / $::dbu / $::dbu}
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# Fillers, decaps and taps carry no logic: LEF class CORE SPACER or WELLTAP
proc is_physical {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}
}

set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {check} {
    if {$::failures} {
        puts "$check: $::failures failures"
        exit 1
    }
    puts "$check: all passed"
    exit 0
}
