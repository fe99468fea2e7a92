# One timing view on the placed design: every name in it matches, every endpoint is constrained

source flow/checks/common.tcl

if {![info exists ::env(CHECK_SDC)]} {
    error "CHECK_SDC names no constraint file"
}
set sdc $::env(CHECK_SDC)
if {![file exists $sdc]} {
    error "missing constraints $sdc"
}

# The slow corner alone is enough to judge what the constraints reach.
# The kit's ICG cells put a condition on the falling CLK to GCLK arc that an
# enable held at 1 makes false, so OpenSTA would pass no edge through a gate
# that shift holds open. Those files are read from a copy without it.
set copy_dir $build_dir/checks/liberty
file mkdir $copy_dir
foreach path [corner_liberty_files ss] {
    if {![file exists $path]} {
        error "missing Liberty $path"
    }
    if {[string match *SEQ* [file tail $path]]} {
        set file [open $path]
        set text [read $file]
        close $file
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} {
            error "no clock gate arc condition found in $path"
        }
        set copy $copy_dir/[file tail $path]
        set file [open $copy.[pid] w]
        puts -nonewline $file $text
        close $file
        file rename -force $copy.[pid] $copy
        set path $copy
    }
    read_liberty $path
}
read_db [database_under_test]

# Reading
utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set read_log [utl::teeStringEnd]
verdict read [expr {$status == 0}] [expr {$status ? $message : "$sdc read"}]
if {$status} {
    finish constraints
}
set unmatched {}
set warnings {}
foreach line [split $read_log "\n"] {
    if {[regexp {not found} $line]} {
        lappend unmatched $line
    } elseif {[regexp {^\[(WARNING|ERROR)} $line]} {
        lappend warnings $line
    }
}
verdict names [expr {[llength $unmatched] == 0}] "[llength $unmatched] names match nothing {[lrange $unmatched 0 9]}"
foreach line $warnings {
    puts "NOTE read: $line"
}

# check_setup prints a headline for each kind of fault, then the pins or
# ports under it indented by two spaces. Any other line is a format that
# this script does not know, and fails.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set faults [dict create]
set kind ""
set unparsed {}
foreach line [split $setup_log "\n"] {
    if {$line eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.+?)\.$} $line -> count kind]} {
        dict set faults $kind {}
    } elseif {$kind ne "" && [regexp {^  (\S.*)$} $line -> item]} {
        dict lappend faults $kind $item
    } else {
        lappend unparsed $line
    }
}
verdict check_setup_output [expr {[llength $unparsed] == 0}] "[llength $unparsed] lines not understood {[lrange $unparsed 0 4]}"

set endpoints [expr {[dict exists $faults "unconstrained endpoints"] ? [dict get $faults "unconstrained endpoints"] : {}}]
verdict endpoints [expr {[llength $endpoints] == 0}] "[llength $endpoints] unconstrained {[lrange $endpoints 0 9]}"

# An input without an input delay passes only where a set_max_delay bounds
# its paths, as it does for the asynchronous resets
set inputs_kind "input ports missing set_input_delay"
set inputs [expr {[dict exists $faults $inputs_kind] ? [dict get $faults $inputs_kind] : {}}]
set bounded {}
set loose {}
foreach name $inputs {
    set found 0
    foreach path_end [find_timing_paths -from [get_ports $name] -path_delay max] {
        if {[$path_end is_path_delay] && ![$path_end is_unconstrained]} {
            set found 1
        }
    }
    if {$found} {
        lappend bounded $name
    } else {
        lappend loose $name
    }
}
verdict inputs [expr {[llength $loose] == 0}] \
    "[llength $loose] without a delay or a bound {[lrange $loose 0 9]}, bounded by set_max_delay {$bounded}"

# Every other kind that check_setup reports fails
dict for {kind items} $faults {
    if {$kind ni [list "unconstrained endpoints" $inputs_kind]} {
        verdict $kind 0 "[llength $items] {[lrange $items 0 9]}"
    }
}

finish constraints
