# tsu global route settings

# Bound timing repair as after the tree
source [file join [file dirname [info script]] .. common repair_limit.tcl]

# Shift routing off M2 and M3
# After r15's tree the north band used about 69% of M2 and 65% of M3 but a
# quarter of M5 and M6 and almost none of M7, and detailed routing began at
# 32,316 violations and took 85 minutes. Reserving more of the two lowest
# layers moves long wires up, where the tracks are free. The placer keeps the
# platform's flat 25% from the floorplan.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20

# Trim the clock taps before the first repair
# The flow's first repair after global routing is repair_design_helper, with
# global-route parasitics estimated; the trim goes ahead of it, once
# (flow/tsu/tap_trim.tcl).
source [file join [file dirname [info script]] tap_trim.tcl]
if {[info commands ::tsu_repair_design_untrimmed] eq ""} {
    rename ::repair_design_helper ::tsu_repair_design_untrimmed
    proc ::repair_design_helper {args} {
        if {![info exists ::tsu_taps_trimmed]} {
            set ::tsu_taps_trimmed 1
            ::tsu_trim_taps
        }
        ::tsu_repair_design_untrimmed {*}$args
    }
}

# Repair setup to 40 ps above zero at global route
# The tree step repairs to zero. The extracted route has come out below the
# global route's estimate: r26 went from +0.03 ps to -6.4 ps at SS, r35 from
# +20.0 to +5.7 ps, and r36 from +20.0 to -22.1 ps, on a column 3 extractor
# path whose BUFx24 drives 104 loads over 77 ps of wire. The ECO stage's repair
# sees no wire on the nets it changes, so the margin is kept here. The ECO
# stage takes the flow's setting (0).
set ::env(SETUP_SLACK_MARGIN) 40

# Release the kept input nets for setup repair
# The tree step keeps each input pin's net, and its port buffer's output where
# that splits, from hold repair (flow/tsu/cts_post.tcl). With the margin above,
# setup repair reaches the input paths and stopped on one of those nets
# (ODB-0373, "Attempt to connect iterm to dont_touch net"), as the ECO stage's
# did in r17. As there, setup repair runs with the nets released and without
# buffer removal, so every port buffer stays, and they are kept again for
# hold repair.
if {[info commands ::tsu_repair_timing_kept] eq ""} {
    rename ::repair_timing_helper ::tsu_repair_timing_kept
    proc ::repair_timing_helper {args} {
        if {"-hold" in $args} {
            ::tsu_repair_timing_kept {*}$args
            return
        }
        set block [ord::get_db_block]
        set kept_nets {}
        foreach net [$block getNets] {
            if {[$net isDoNotTouch]} {
                lappend kept_nets [$net getName]
                $net setDoNotTouch 0
            }
        }
        puts "grt_pre: released [llength $kept_nets] kept nets for setup repair"
        ::tsu_repair_timing_kept -setup -skip_buffer_removal {*}[lsearch -all -inline -not -exact $args -setup]
        foreach name $kept_nets {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                $net setDoNotTouch 1
            }
        }
        if {"-setup" ni $args} {
            ::tsu_repair_timing_kept -hold {*}$args
        }
    }
}
