# Threshold swap on failing setup paths

# Swap the LVT cells of the worst failing paths for their SLVT twins
# The twins share the LVT cell's footprint and pins, so no cell moves and no
# wire changes, and the extracted parasitics stay valid. Repair that changes
# nets works on parasitics that give those nets no wire, and in r36 it
# predicted +0.1 ps for a round that ended at -28.1 ps. Each cell is swapped
# on its own, and a swap that adds a hold violation at any corner is undone
# and the cell left alone, because hold at FF is thin.
proc vt_swap_setup {max_paths} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    set refused 0
    set left_alone [dict create]
    set hold_before [sta::endpoint_violation_count min]
    for {set path_index 1} {$path_index <= $max_paths} {incr path_index} {
        set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max 0]
        if {![llength $ends]} {
            break
        }
        set worst [get_property [lindex $ends 0] slack]

        # Collect the LVT cells on the worst path
        set candidates {}
        foreach pin [[[lindex $ends 0] path] pins] {
            if {[$pin is_top_level_port] || ![$pin is_driver]} {
                continue
            }
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [dict exists $left_alone [$inst getName]]} {
                continue
            }
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
                continue
            }
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL"} {
                lappend candidates [list $inst [$inst getMaster] $twin]
            }
        }
        if {![llength $candidates]} {
            puts [format "vt_swap: worst path at %.1f ps has no LVT cell left to swap" $worst]
            break
        }

        # Swap them one by one
        foreach entry $candidates {
            lassign $entry inst lvt slvt
            $inst swapMaster $slvt
            if {[sta::endpoint_violation_count min] > $hold_before} {
                $inst swapMaster $lvt
                dict set left_alone [$inst getName] 1
                incr refused
            } else {
                incr swapped
            }
        }
        set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "vt_swap: path %d, worst setup %.1f to %.1f ps, %d cells swapped, %d refused for hold" \
            $path_index $worst $after $swapped $refused]
    }
    puts "vt_swap: $swapped cells swapped to SLVT, $refused left as they were"
    return $swapped
}
