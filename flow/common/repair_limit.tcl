# Bounded timing repair

# Bound every repair call to TSU_REPAIR_ITERATIONS iterations. At the top, hold
# repair stalled on endpoints it could not mend and then went on adding one
# buffer an iteration without gain, towards the stop at 20% of the cells.
if {[info exists ::env(TSU_REPAIR_ITERATIONS)] && [info commands ::repair_timing_unbounded] eq ""} {
    rename ::repair_timing_helper ::repair_timing_unbounded
    proc ::repair_timing_helper {args} {
        ::repair_timing_unbounded {*}$args -max_iterations $::env(TSU_REPAIR_ITERATIONS)
    }
}
