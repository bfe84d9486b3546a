# Shared procedures of the own checks

set failures 0

proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc verdict {name ok figure target} {
    global failures
    if {$ok} {
        puts "CHECK $name PASS $figure (target $target)"
    } else {
        puts "CHECK $name FAIL $figure (target $target)"
        incr failures
    }
}

# Print the last line and exit with the verdict of every check
proc finish {} {
    global failures check_name
    if {$failures} {
        puts "$check_name FAIL"
        exit 1
    }
    puts "$check_name PASS"
    exit 0
}
