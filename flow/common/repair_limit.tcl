# Timing repair settings

# Hold repair in rounds that stop when they stop gaining
# At the top, hold repair once stalled on two endpoints that setup keeps it
# from mending, and went on adding one buffer an iteration without gain
# towards the stop at 20% of the cells. With TSU_HOLD_ROUND_PASSES set, hold
# repair runs in rounds of that many passes (a pass visits every failing
# endpoint once) and stops after a round in which the worst hold slack rose
# by less than TSU_HOLD_MIN_GAIN ps, the total negative hold slack fell by
# less than 1%, and no failing endpoint was mended. Setup repair is bounded
# by TSU_REPAIR_ITERATIONS where that is set.
proc ::tsu_hold_state {} {
    return [list [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min] \
        [expr {[llength [get_cells -quiet -filter "ref_name =~ HB*"]] + [llength [get_cells -quiet -filter "ref_name =~ BUF*"]]}]]
}

if {[info commands ::repair_timing_unbounded] eq ""} {
    rename ::repair_timing_helper ::repair_timing_unbounded
    proc ::repair_timing_helper {args} {
        set setup_bounds {}
        if {[info exists ::env(TSU_REPAIR_ITERATIONS)]} {
            set setup_bounds [list -max_iterations $::env(TSU_REPAIR_ITERATIONS)]
        }
        if {"-setup" in $args} {
            ::repair_timing_unbounded {*}$args {*}$setup_bounds
        } elseif {"-hold" in $args} {
            ::tsu_repair_hold $args
            ::tsu_repair_slew_after_hold
        } else {
            # Split a combined call, as repair_timing itself runs it
            ::repair_timing_unbounded -setup {*}$args {*}$setup_bounds
            ::tsu_repair_hold [concat -hold $args]
            ::tsu_repair_slew_after_hold
        }
    }

    # Repair slew again after hold repair
    # Hold repair adds delay cells, whose outputs are slow, and checks no
    # slew, so repair_design runs again after it (r16: a hold buffer's output
    # at 331 ps against 320 ps).
    proc ::tsu_repair_slew_after_hold {} {
        repair_design_helper
    }
    proc ::tsu_repair_hold {args} {
        if {![info exists ::env(TSU_HOLD_ROUND_PASSES)]} {
            ::repair_timing_unbounded {*}$args
            return
        }
        set passes $::env(TSU_HOLD_ROUND_PASSES)
        set min_gain [expr {[info exists ::env(TSU_HOLD_MIN_GAIN)] ? $::env(TSU_HOLD_MIN_GAIN) : 0.5}]
        set round 0
        while 1 {
            incr round
            lassign [::tsu_hold_state] wns tns count buffers
            ::repair_timing_unbounded {*}$args -max_passes $passes
            lassign [::tsu_hold_state] wns2 tns2 count2 buffers2
            puts [format "repair_limit: hold round %d: worst %.1f to %.1f ps, TNS %.1f to %.1f ps, failing endpoints %d to %d, buffers and delay cells %+d" \
                $round $wns $wns2 $tns $tns2 $count $count2 [expr {$buffers2 - $buffers}]]
            set gained [expr {$wns2 - $wns >= $min_gain || $count2 < $count
                || ($tns < 0 && $tns2 - $tns >= 0.01 * abs($tns))}]
            if {!$gained} {
                puts "repair_limit: hold repair stopped after round $round, which gained nothing"
                break
            }
        }
    }
}

# Free the HB delay cells for hold repair
# The platform bars every *xp* cell, the four delay cells with them. A north
# input register of the top needs about 95 ps on its input path (r11: five
# BUFx2 each, 11,000 hold buffers in all), which one or two delay cells give.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
