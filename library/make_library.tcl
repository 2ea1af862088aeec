#!/usr/bin/env tclsh
# Restricted ASAP7 library: run as  tclsh library/make_library.tcl OUTDIR [--check]

set kit_dir [file join $env(FLOW_HOME) platforms asap7]
set lib_dir [file join $kit_dir lib NLDM]
set lef_dir [file join $kit_dir lef]
set cell_list [file join [file dirname [file normalize [info script]]] cells.txt]

set out_dir ""
set check 0
foreach arg $argv {
    if {$arg eq "--check"} {
        set check 1
    } else {
        set out_dir $arg
    }
}
if {$out_dir ne ""} {
    set out_dir [file normalize $out_dir]
}
if {$out_dir eq "" && !$check} {
    puts stderr "usage: tclsh make_library.tcl OUTDIR \[--check\]"
    exit 2
}

# Kit release of each family; the FF corner also ships a later SIMPLE view,
# which the platform does not use, so the release is named here.
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set thresholds {RVT LVT SLVT}
set corners {SS TT FF}

# Selection rules
# Returns the reason a cell is removed, or an empty string when it stays.
proc removal_reason {cell vt} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $cell -> name]} {
        return "unknown naming"
    }
    if {![regexp {^(.*?)x(\d*p\d+|\d+)([A-Za-z]*)$} $name -> base drive]} {
        return "no drive strength"
    }
    if {[string match FILLER* $base]} {
        return ""
    }
    if {[string first p $drive] >= 0} {
        return "fractional drive"
    }
    if {[regexp {^(FA|HA|MAJ|MAJI)$} $base]} {
        return "adder or majority"
    }
    if {[regexp {^(DHL|DLL)$} $base]} {
        return "latch"
    }
    if {$vt eq "SLVT" && [regexp {^(DFF|SDF|ICG)} $base]} {
        return "SLVT sequential"
    }

    # AND-OR and OR-AND gates: each digit is one input group
    set groups {}
    if {[regexp {^(AOI|OAI|AO|OA)(\d+)$} $base -> kind digits]} {
        set groups [split $digits ""]
    } elseif {[regexp {^[AO]\d} $base]} {
        set groups [regexp -all -inline {\d} $base]
    }
    if {[llength $groups] >= 3} {
        return "three-high stack"
    }
    foreach size $groups {
        if {$size >= 3} {
            return "three-high stack"
        }
    }
    return ""
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

proc brace_balance {text} {
    expr {[string length [string map {\} ""} $text]] - [string length [string map {\{ ""} $text]]}
}

# Splits a kit Liberty into its header, its cell groups and nothing else. Every
# cell group must open on a line of its own at the library level and close
# before the next one, so the split is checked by brace counts.
proc split_liberty {path} {
    set text [read_text $path]
    set starts [regexp -all -indices -inline {\n  cell \(([A-Za-z0-9_]+)\) \{} $text]
    if {![llength $starts]} {
        error "$path: no cell groups"
    }
    set header [string range $text 0 [lindex $starts 0 0]]
    set tail [string last "\}" $text]
    set cells {}
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set first [lindex $starts [expr {2 * $i}] 0]
        set name_range [lindex $starts [expr {2 * $i + 1}]]
        set name [string range $text {*}$name_range]
        if {$i + 1 < $count} {
            set last [expr {[lindex $starts [expr {2 * $i + 2}] 0] - 1}]
        } else {
            set last [expr {$tail - 1}]
        }
        set group [string range $text [expr {$first + 1}] $last]
        if {[brace_balance $group] != 0} {
            error "$path: cell $name does not close before the next group"
        }
        lappend cells $name $group
    }
    if {[brace_balance $header] != 1} {
        error "$path: unexpected header structure"
    }
    return [list $header $cells]
}

proc source_file {lib_dir family release vt corner} {
    set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
        error "expected one Liberty for $family $vt $corner, found [llength $found]"
    }
    return [lindex $found 0]
}

# Filter every kit Liberty
set kept_by_corner {}
set removed {}
set written {}
foreach corner $corners {
    set kept {}
    foreach vt $thresholds {
        foreach {family release} $families {
            set path [source_file $lib_dir $family $release $vt $corner]
            lassign [split_liberty $path] header cells
            set body ""
            foreach {name group} $cells {
                set reason [removal_reason $name $vt]
                if {$reason eq ""} {
                    lappend kept $name
                    append body "\n" $group
                } else {
                    dict set removed $name $reason
                }
            }
            if {$check || $body eq ""} {
                continue
            }
            set library asap7sc7p5t_${family}_${vt}_${corner}_restricted
            regsub {library \([A-Za-z0-9_]+\)} $header "library ($library)" header
            set target [file join $out_dir $library.lib]
            set channel [open $target w]
            puts -nonewline $channel [string trimright $header "\n"]
            puts $channel $body
            puts $channel "\}"
            close $channel
            dict lappend written $corner $target
        }
    }
    dict set kept_by_corner $corner [lsort -unique $kept]
}

# Every corner must hold the same cells
set reference [dict get $kept_by_corner SS]
foreach corner $corners {
    if {[dict get $kept_by_corner $corner] ne $reference} {
        puts stderr "error: corner $corner keeps other cells than SS"
        exit 1
    }
}

set listing "# Generated by library/make_library.tcl (make library), one cell a line\n"
append listing [join $reference "\n"] "\n"

if {$check} {
    set temporary [file tempfile temporary_path cells_check.txt]
    puts -nonewline $temporary $listing
    close $temporary
    if {![file exists $cell_list]} {
        puts stderr "error: $cell_list is missing"
        file delete $temporary_path
        exit 1
    }
    set status [catch {exec diff $cell_list $temporary_path} difference]
    file delete $temporary_path
    if {$status} {
        puts stderr "error: library/cells.txt differs from the kit's restricted list"
        puts stderr $difference
        exit 1
    }
    puts "library/cells.txt matches the kit ([llength $reference] cells)"
    exit 0
}

set channel [open $cell_list w]
puts -nonewline $channel $listing
close $channel

# Liberty lists by corner
foreach corner $corners {
    set channel [open [file join $out_dir liberty_$corner.list] w]
    puts $channel [join [dict get $written $corner] "\n"]
    close $channel
}

# The kit's own LEF views, unchanged
set lefs [list [file join $lef_dir asap7_tech_1x_201209.lef]]
foreach tag {R L SL} {
    lappend lefs [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
set channel [open [file join $out_dir lef.list] w]
puts $channel [join $lefs "\n"]
close $channel

# Removed cells, which the LEF views still hold
set channel [open [file join $out_dir dont_use.txt] w]
foreach name [lsort [dict keys $removed]] {
    puts $channel $name
}
close $channel

puts "kept [llength $reference] cells, removed [dict size $removed]"
