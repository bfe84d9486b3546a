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

# Read the cell libraries of one corner and the macro's view, for the timer alone
proc read_corner_libraries {corner tag} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    suppress_msg 1212
    define_corners $corner
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach threshold {LVT SLVT} {
            foreach file [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_*] {
                read_liberty -corner $corner $file
            }
        }
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Read the top's functional constraints as its views are written
# TSU_FLOW=1 keeps scan_clk and the test controls free, and TSU_VIEW=1 leaves
# out the driving cell. The trees are propagated only after the port delays
# are read, so that they carry no reference pin and can be replaced.
proc read_view_constraints {root} {
    set ::env(TSU_FLOW) 1
    set ::env(TSU_VIEW) 1
    set ::clock_tree_built 0
    read_sdc $root/constraints/tsu_func.sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
}
