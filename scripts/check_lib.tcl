# Sourced by the own checks: each sets check_name first.
set passed 0
set failed 0

proc check {name ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS  $name: $detail"
        incr passed
    } else {
        puts "FAIL  $name: $detail"
        incr failed
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

proc cannot_run {why} {
    global check_name
    puts "FAIL  $check_name: $why"
    puts "0 passed, 1 failed"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        cannot_run "$path is missing"
    }
    return $path
}
