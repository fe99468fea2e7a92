# Verdict lines and the database under test, shared by the checks

source flow/config.tcl

set failures 0

proc verdict {item ok message} {
    global failures
    if {$ok} {
        puts "PASS $item: $message"
    } else {
        puts "FAIL $item: $message"
        incr failures
    }
}

proc finish {check_name} {
    global failures
    if {$failures > 0} {
        puts "CHECK $check_name: $failures failed"
        exit 1
    }
    puts "CHECK $check_name: passed"
    exit 0
}

# The placed database unless CHECK_DB names another
proc database_under_test {} {
    global build_dir
    set path $build_dir/5_place.odb
    if {[info exists ::env(CHECK_DB)]} {
        set path $::env(CHECK_DB)
    }
    if {![file exists $path]} {
        error "missing database $path"
    }
    return $path
}
