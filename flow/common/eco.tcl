# Timing ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start_time [clock seconds]

# Find the routed database and its parasitics
# TSU_ECO_ODB names a database directly. Otherwise the stage takes 6_final.odb
# of the flow variant TSU_ECO_FROM (base by default) and the SPEF beside it.
if {[env_var_exists_and_non_empty TSU_ECO_ODB]} {
    set odb_file [file normalize $::env(TSU_ECO_ODB)]
} else {
    set from [expr {[env_var_exists_and_non_empty TSU_ECO_FROM] ? $::env(TSU_ECO_FROM) : "base"}]
    set odb_file [file normalize [file join $::env(WORK_HOME) results $::env(PLATFORM) \
        $::env(DESIGN_NICKNAME) $from 6_final.odb]]
}
if {[env_var_exists_and_non_empty TSU_ECO_SPEF]} {
    set spef_file [file normalize $::env(TSU_ECO_SPEF)]
} else {
    set spef_file "[file rootname $odb_file].spef"
}
foreach input [list $odb_file $spef_file] {
    if {![file exists $input]} {
        error "eco: $input does not exist"
    }
}
# Refuse to stack a second ECO on this variant's own result, since the final
# report will overwrite that file
if {$odb_file eq [file normalize $::env(RESULTS_DIR)/6_final.odb]} {
    error "eco: the input is this variant's own 6_final.odb, run the ECO from another variant"
}

# Clear the results of an earlier run, so a failed ECO leaves none behind
file delete $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/eco_clean

# Load the routed design
log_cmd read_db $odb_file
set block [ord::get_db_block]
if {![design_is_routed]} {
    error "eco: $odb_file has unrouted nets"
}

# Annotate the routed parasitics at every corner
# The platform has one set of extraction rules, so the same SPEF serves both.
if {![env_var_exists_and_non_empty CORNERS]} {
    error "eco: CORNERS must name the corners to repair"
}
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef_file
}

# Read the constraints with the tree built
# The port budgets then count from the mean clock arrival at the port
# registers, as in the flow after the tree.
set ::clock_tree_built 1
log_cmd read_sdc $::env(TSU_SDC_FILE)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    log_cmd source $::env(PLATFORM_DIR)/derate.tcl
}
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] repair_limit.tcl]

# Repair hold only as far as routing moved it
# The flow repairs hold to HOLD_SLACK_MARGIN (10 ps) up to global route. In
# the ECO stage that margin reached 177 endpoints of r27's routed top, of
# which 7 failed, and its 149 hold cells included an 83.5 ps delay cell
# (hold18082) on the output of g_column[1].u_egress.merge_data[107], which 18
# setup paths into the FCS share: setup at SS fell from +27.7 to +7.0 ps. The
# stage repairs hold to TSU_ECO_HOLD_MARGIN, 6 ps unless set. In trial r28 on
# that routed top, 6 ps reached 31 endpoints and ended at +24.5 ps of setup
# at SS and +4.9 ps of hold at FF; 4 ps ended at +26.0 and +1.0 ps.
set ::env(HOLD_SLACK_MARGIN) [expr {[env_var_exists_and_non_empty TSU_ECO_HOLD_MARGIN]
    ? $::env(TSU_ECO_HOLD_MARGIN) : 6}]
puts "eco: hold repair margin $::env(HOLD_SLACK_MARGIN) ps"

# Summarize timing and electrical checks
# Slack per corner comes from the scene of that name, so hold at the fast
# corner is not hidden behind the slow one.
proc report_eco {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach {check min_max} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
            puts [format "eco: %s %-5s %-5s worst slack %8.1f ps, TNS %9.1f ps" \
                $label $corner $check $worst $total]
        }
    }
    puts [format "eco: %s failing endpoints: setup %d, hold %d" $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    puts [format "eco: %s violations: max slew %d, max capacitance %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators
}

report_eco before

# Leave a clean database as it is
# With no setup, hold, slew or load violation at any corner, the stage writes
# eco_clean and the build takes the routed database as the final one. Slew is
# judged here against the cells' own limits, as sign-off judges it, and the
# flow's tighter target is restored for the repair.
proc eco_misses {} {
    set_max_transition 1e6 [current_design]
    set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
        + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $misses violations against the cells' limits, [sta::max_slew_violation_count] of them slew"
    return $misses
}

# Restore the flow's slew target by itself
# A second read_sdc in one session is refused once a port carries input delays
# with reference pins on two clocks, as the top's ports do with the shift
# budgets beside the functional ones, so only the target is set again.
set ::flow_slew ""
set stream [open $::env(TSU_SDC_FILE)]
regexp -line {^\s*set_max_transition\s+(\S+)\s+\[current_design\]} [read $stream] -> ::flow_slew
close $stream
puts "eco: flow slew target [expr {$::flow_slew eq "" ? "none" : "$::flow_slew ps"}]"
proc eco_constraints {} {
    if {$::flow_slew ne ""} {
        log_cmd set_max_transition $::flow_slew [current_design]
    }
}
set misses [eco_misses]
eco_constraints
if {$misses == 0} {
    set marker [open $::env(RESULTS_DIR)/eco_clean w]
    puts $marker "no violation on [file tail $odb_file] at corners $::env(CORNERS)"
    close $marker
    puts "eco: nothing to repair, the routed database stands"
    exit 0
}

# Swap thresholds on the failing setup paths first
# A swap moves no cell and no wire (flow/common/vt_swap.tcl), so where it
# clears every violation the routes stand, and the database goes to the final
# report without a round of repair and rerouting.
if {[sta::endpoint_violation_count max] > 0} {
    source [file join [file dirname [info script]] vt_swap.tcl]
    vt_swap_setup 40
    report_eco "after the swap"
    set misses [eco_misses]
    eco_constraints
    if {$misses == 0} {
        log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
        log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
        puts "eco: the swap cleared every violation, the routes stand"
        exit 0
    }
}

# Cell masters and places, and the pins of each net
# The ECO reroutes only the nets whose pins were added, swapped, resized or
# moved, so it compares the design before and after the repair.
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_state {block} {
    set state [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# Remove the wires of a list of nets
proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Take the detailed route arguments from the flow
# The access arguments serve pin_access as well, as in the flow's global route step.
set pin_access_args ""
append_env_var pin_access_args dbProcessNode -db_process_node 1
append_env_var pin_access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set additional_args $pin_access_args
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set route_args [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS)
    : [concat $additional_args {-drc_report_iter_step 5}]}]
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log] $route_args]

# Nets named in the router's violation report
# Each violation lists its sources as net:NAME, inst:NAME or obs; the supply
# nets are left alone, since their wires are the grid.
proc drc_nets {block report} {
    set names [dict create]
    if {![file exists $report]} {
        return {}
    }
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set names $name 1
            }
        }
    }
    close $stream
    return [dict keys $names]
}

# Repair and route in rounds
# A round repairs on the current parasitics, legalizes, reroutes the touched
# nets and extracts the result. r17's top ended its single round with two
# pins over the cells' 320 ps slew limit (324.8 and 320.9 ps), on a wire that
# only the detailed route made long, so the result is judged again at the
# cells' own limits, and another round runs while that leaves violations
# and they fall, up to TSU_ECO_ROUNDS rounds (3 by default).
set rounds [expr {[env_var_exists_and_non_empty TSU_ECO_ROUNDS] ? $::env(TSU_ECO_ROUNDS) : 3}]
set round 1
set last_misses -1
set total_added 0
set total_resized 0
set total_moved 0
set total_removed 0
set total_touched [dict create]
while 1 {
    puts "eco: round $round"
    # Remove the fill and record the design
    log_cmd remove_fillers
    set cells_before [cell_state $block]
    set nets_before [net_state $block]

    # Repair on the routed parasitics
    # Incremental global routing allows overflow here, as the detailed router
    # resolves it. Without it, r15's ECO stopped in global_route -end_incremental
    # after adding 203 cells in the crowded north band.
    log_cmd global_route -start_incremental -allow_congestion
    repair_design_helper

    # Release the nets that the tree step kept from hold repair during setup repair
    # r17's top stopped in setup repair on one of them (ODB-0373, "Attempt to
    # connect iterm to dont_touch net"), ten iterations in. They are kept again
    # for hold repair, so that hold delay still goes behind each input's split.
    # Setup repair removes no buffer here, so every port buffer stays.
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend kept_nets [$net getName]
            $net setDoNotTouch 0
        }
    }
    puts "eco: released [llength $kept_nets] kept nets for setup repair"
    repair_timing_helper -setup -skip_buffer_removal
    set kept_again 0
    foreach name $kept_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
            incr kept_again
        }
    }
    puts "eco: kept $kept_again of them again for hold repair"
    repair_timing_helper -hold

    # Legalize the new and resized cells only
    # Every other placed cell is locked around the placer and released after it,
    # so the routing of untouched nets stays valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
                && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    log_cmd detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Count the cells that changed
    set cells_after [cell_state $block]
    set added {}
    set resized {}
    set moved {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend added $name
        } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
            lappend resized $name
        } elseif {[dict get $cells_before $name] ne $state} {
            lappend moved $name
        }
    }
    set removed 0
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            incr removed
        }
    }
    puts [format "eco: cells added %d, resized %d, moved %d, removed %d" \
        [llength $added] [llength $resized] [llength $moved] $removed]

    # Collect the nets to reroute
    set touched [dict create]
    dict for {name pins} [net_state $block] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name [concat $added $resized $moved] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }

    set destroyed [destroy_wires $block [dict keys $touched]]
    puts "eco: rerouting [dict size $touched] nets, $destroyed of them had wires"

    # Compute every pin's access points again, as the flow's global route step
    # does before routing
    # The database keeps the access points of the flow's own pin access, and
    # the router reuses them for cells that the round did not change. Beside
    # the round's new cells some are no longer valid: in r25 the router
    # stopped once with DRT-1231 and then kept the same ten violations through
    # every reroute, even of all 99,742 signal nets, while pin_access and
    # detailed_route on the written database in a session of their own ended
    # with none.
    log_cmd pin_access {*}$pin_access_args
    log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

    # Route, rerouting untouched nets whose wires block the repair
    # On a routed block the router can stop with DRT-1231 (a pin without access
    # point) on a net that the ECO did not touch, or end with violations against
    # the old wires of untouched nets. Destroy the wires of every net that the
    # failure or the violation report names and route again, while the count of
    # violations falls.
    set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
    set pin_retries 0
    set drc_rounds 0
    set last_count -1
    while 1 {
        file delete $drc_report
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set route_log [utl::teeStringEnd]
        if {$failed} {
            set blocked {}
            foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
                set iterm [$block findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend blocked [[$iterm getNet] getName]
                }
            }
            if {![llength $blocked] || [incr pin_retries] > 3} {
                error "eco: detailed route failed: $message"
            }
            puts "eco: no access point on [llength $blocked] pins, rerouting their nets as well"
        } else {
            set count [drt::detailed_route_num_drvs]
            if {$count == 0} {
                break
            }
            if {$last_count >= 0 && $count >= $last_count} {
                puts "eco: reroute round $drc_rounds left $count violations, no fewer than $last_count; stopping"
                break
            }
            set blocked [drc_nets $block $drc_report]
            if {![llength $blocked]} {
                puts "eco: $count violations name no signal net; stopping"
                break
            }
            incr drc_rounds
            puts "eco: reroute round $drc_rounds: $count violations name [llength $blocked] nets, rerouting them"
            set last_count $count
        }
        # Global routing runs incrementally around the destruction, so the nets
        # get new guides
        global_route -start_incremental -allow_congestion
        destroy_wires $block $blocked
        global_route -end_incremental -allow_congestion
        foreach name $blocked {
            dict set touched $name 1
        }
    }

    # Repair antennas as the flow does after routing
    if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
        set antenna_rounds 0
        while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
            repair_antennas
            detailed_route {*}$route_args
            incr antenna_rounds
        }
        puts "eco: antenna repair rounds $antenna_rounds"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

    # Stop on a dirty route
    set drc_count [drt::detailed_route_num_drvs]
    puts "eco: router DRC count $drc_count"
    if {$drc_count > 0 || ![design_is_routed]} {
        write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
        error "eco: detailed route ended with $drc_count violations or unrouted nets"
    }

    # Fill and connect the supplies
    log_cmd filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect

    # Write the database for the final report
    log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
    log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

    # Extract and time the result
    # This is the extraction that the final report repeats, read here at every
    # corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco.spef
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
    }
    report_eco after

    set total_added [expr {$total_added + [llength $added]}]
    set total_resized [expr {$total_resized + [llength $resized]}]
    set total_moved [expr {$total_moved + [llength $moved]}]
    set total_removed [expr {$total_removed + $removed}]
    set total_touched [dict merge $total_touched $touched]

    # Judge the result as the gate before the repair does
    puts "eco: round $round ends"
    set misses [eco_misses]
    if {$misses == 0 || $round >= $rounds || ($last_misses >= 0 && $misses >= $last_misses)} {
        break
    }
    set last_misses $misses
    eco_constraints
    incr round
}
report_check_types -max_slew -max_capacitance -violators

puts [format "eco: cells added %d, resized %d, moved %d, removed %d, nets rerouted %d, router DRC count %d" \
    $total_added $total_resized $total_moved $total_removed [dict size $total_touched] $drc_count]
puts "eco: $round rounds"
puts "eco: done in [expr {([clock seconds] - $start_time) / 60}] minutes"
