# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start_time [clock seconds]

foreach name {TSU_FUNC_ECO_ODB TSU_FUNC_ECO_SPEF TSU_FUNC_ECO_CHANGE TSU_FUNC_ECO_CHAINS} {
    if {![env_var_exists_and_non_empty $name] || ![file exists $::env($name)]} {
        error "func_eco: $name does not name a file"
    }
}
file delete $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc

# Load the routed top and time it
log_cmd read_db $::env(TSU_FUNC_ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
if {![design_is_routed]} {
    error "func_eco: $::env(TSU_FUNC_ECO_ODB) has unrouted nets"
}
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(TSU_FUNC_ECO_SPEF)
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(TSU_SDC_FILE)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    log_cmd source $::env(PLATFORM_DIR)/derate.tcl
}
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] .. common repair_limit.tcl]

proc report_state {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach {check min_max} {setup max hold min} {
            puts [format "func_eco: %s %-5s %-5s worst slack %8.1f ps, TNS %9.1f ps" $label $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
        }
    }
    puts [format "func_eco: %s failing endpoints: setup %d, hold %d; max slew %d, max capacitance %d" $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state before

# Record every cell and its place, and the pins of every net
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {block} {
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
set start_pins [net_pins $block]
log_cmd remove_fillers

# Let the incremental global route see every net that the change makes
# A net made before -start_incremental gets no guide and stays unrouted: in
# run r33 the new registers' outputs were left so after a clean detailed route.
log_cmd global_route -start_incremental -allow_congestion

# Apply the change
# Each line names a new register, a new cell, a pin to rewire or a gate to
# insert, with its nets as old:NAME (a routed net), new:NAME (a net of the
# change) or const0 and const1.
proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "func_eco: no master $name"
    }
    return $master
}
proc plain {name} {
    return [string map {[ _ ] _ $ _ \\ {} . _} $name]
}
proc eco_net {reference} {
    set block [ord::get_db_block]
    if {![regexp {^(old|new):(.+)$} $reference -> kind name]} {
        error "func_eco: cannot connect to $reference"
    }
    if {$kind eq "old"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "func_eco: no routed net $name"
        }
        return $net
    }
    set net_name "eco_[plain $name]"
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    return $net
}
proc connect_pin {inst pin reference} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "func_eco: [$inst getName] has no pin $pin"
    }
    $iterm connect [eco_net $reference]
}

set stream [open $::env(TSU_FUNC_ECO_CHANGE)]
set lines [split [read $stream] "\n"]
close $stream
set new_registers {}
set new_cells {}
set copies [dict create]
set freed_nets {}
set rewired 0
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch -- [lindex $line 0] {
        register {
            lassign $line kind name master pins
            if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
                error "func_eco: register $name is a $master, which has no scan twin"
            }
            set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
            foreach pin $pins {
                lassign $pin pin_name reference
                if {$pin_name ne "CLK"} {
                    connect_pin $inst $pin_name $reference
                }
            }
            lappend new_registers $inst
        }
        cell {
            lassign $line kind name master pins near
            set inst [odb::dbInst_create $block [find_master $master] "eco_[plain $name]"]
            if {$near ne ""} {
                set original [$block findInst $near]
                if {$original eq "NULL"} {
                    error "func_eco: $name is a copy of $near, which is not in the design"
                }
                dict set copies [$inst getName] $original
            }
            foreach pin $pins {
                lassign $pin pin_name reference
                if {[regexp {^const} $reference]} {
                    error "func_eco: $name/$pin_name is tied to a constant"
                }
                connect_pin $inst $pin_name $reference
            }
            lappend new_cells $inst
        }
        rewire {
            lassign $line kind name pin reference
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "func_eco: no routed cell $name"
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [eco_net $reference]
            if {$old ne "NULL"} {
                lappend freed_nets $old
            }
            incr rewired
        }
        insert {
            lassign $line kind name master wire load load_pin terms
            set wire_net [$block findNet $wire]
            set load_inst [$block findInst $load]
            if {$wire_net eq "NULL" || $load_inst eq "NULL"} {
                error "func_eco: no routed net $wire or cell $load"
            }
            set inst [odb::dbInst_create $block [find_master $master] "eco_insert_[plain $name]"]
            set output [odb::dbNet_create $block "eco_term_[plain $name]"]
            set inputs [lsort [lmap mterm [[$inst getMaster] getMTerms] {
                expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
            }]]
            [$inst findITerm [lindex $inputs 0]] connect $wire_net
            foreach pin [lrange $inputs 1 end] reference $terms {
                connect_pin $inst $pin $reference
            }
            [$inst findITerm Y] connect $output
            set iterm [$load_inst findITerm $load_pin]
            $iterm disconnect
            $iterm connect $output
            lappend new_cells $inst
        }
        default {
            error "func_eco: unread line: $line"
        }
    }
}
puts "func_eco: [llength $new_registers] registers and [llength $new_cells] cells added, $rewired pins rewired"

# Refuse a cell and a net of one name, which a Verilog netlist cannot hold
foreach inst [concat $new_registers $new_cells] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        error "func_eco: cell [$inst getName] has the name of a net"
    }
}

# Remove the logic that drives nothing now
# Only cells behind the rewired pins are candidates, so every other cell of
# the routed design stays.
set removed_cells 0
set pending [lmap net $freed_nets {$net getName}]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG|TIE)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
            lappend pending [$input_net getName]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_cells
}
puts "func_eco: $removed_cells cells of the changed logic removed"

# Place the new cells
# A copy of a routed cell starts at its original's place. Every other new
# cell starts at the mean of the placed cells it connects to, over nets of up
# to 40 pins, repeated so that cells fed only by new cells follow their
# drivers. Every routed cell is locked while the placer legalizes the new
# ones, so none of them moves.
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_insts [concat $new_registers $new_cells]
set placed [dict create]
dict for {name original} $copies {
    set inst [$block findInst $name]
    $inst setLocation {*}[$original getLocation]
    $inst setPlacementStatus PLACED
    dict set placed $name 1
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_insts {
        if {[dict exists $copies [$inst getName]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set name [$other_inst getName]
                if {[dict exists $start_cells $name] || [dict exists $placed $name]} {
                    lassign [center_of $other_inst] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
if {[dict size $placed] != [llength $new_insts]} {
    error "func_eco: [expr {[llength $new_insts] - [dict size $placed]}] new cells connect to no placed cell"
}

# Put each new gate that drives one cell beside that cell
# In run r31 the read terms sat at the mean of their inputs, east of the
# reply registers, and their 320 outputs crossed the routed read tree to the
# inserted gates: the detailed route kept 603 violations there after ten
# passes. A gate with one load now starts at its load, so that the wires into
# the tree are the latency bits and word selects, which each feed many gates.
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $copies [$inst getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} {
                set loads {}
                break
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend loads [$other getInst]
                }
            }
        }
        if {[llength $loads] == 1} {
            $inst setLocation {*}[[lindex $loads 0] getLocation]
        }
    }
}
proc lock_start_cells {block start_cells} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [$inst isPlaced]} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}
proc unlock {locked} {
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}
proc legalize {block start_cells} {
    set locked [lock_start_cells $block $start_cells]
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    log_cmd detailed_placement
    unlock $locked
    check_placement -verbose
}
set wanted [dict create]
foreach inst $new_insts {
    dict set wanted [$inst getName] [center_of $inst]
}
legalize $block $start_cells
set worst_shift 0
set total_shift 0
foreach inst $new_insts {
    lassign [dict get $wanted [$inst getName]] x y
    lassign [center_of $inst] placed_x placed_y
    set shift [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
    set total_shift [expr {$total_shift + $shift}]
    set worst_shift [expr {max($worst_shift, $shift)}]
}
set unit [$block getDbUnitsPerMicron]
puts [format "func_eco: new cells legalized, %.1f um from their wanted place on average, %.1f um at most" \
    [expr {$total_shift / double($unit) / [llength $new_insts]}] [expr {$worst_shift / double($unit)}]]

# Clock the new registers from ungated leaves with load to spare
# A leaf takes new registers up to TSU_FUNC_ECO_LEAF_LOAD sinks, the load of
# the tree's fuller leaves, and each register goes to the nearest such leaf.
set leaf_load $::env(TSU_FUNC_ECO_LEAF_LOAD)
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clock_tap_ungated_* [$net getName]]} {
        continue
    }
    set sinks 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        } else {
            set driver [$iterm getInst]
        }
    }
    lappend leaves [list $net $sinks {*}[center_of $driver]]
}
set loaded [dict create]
foreach inst $new_registers {
    lassign [center_of $inst] x y
    set best -1
    set best_cost 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] net sinks leaf_x leaf_y
        if {$sinks >= $leaf_load} {
            continue
        }
        set cost [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best < 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    if {$best < 0} {
        error "func_eco: no ungated leaf has load to spare"
    }
    lassign [lindex $leaves $best] net sinks leaf_x leaf_y
    [$inst findITerm CLK] connect $net
    lset leaves $best 1 [expr {$sinks + 1}]
    dict lappend loaded [$net getName] [$inst getName]
}
set leaf_file [open $::env(RESULTS_DIR)/func_eco_leaves.txt w]
dict for {net flops} $loaded {
    puts $leaf_file "$net\t[llength $flops]"
}
close $leaf_file
puts "func_eco: [llength $new_registers] new registers clocked from [dict size $loaded] ungated leaves of at most $leaf_load sinks"

# Stitch the new registers into the scan chains
# The top's own chains take them up to 400 flops, each after its nearest
# flop on a chain with room. The rest go ahead of the partitions' core_clk
# chains, between the scan input buffer and the partition's pin, up to 400
# flops with the partition's own. Each register takes its scan enable from
# its nearest scan flop.
set chain_limit 400
proc read_chain_list {path} {
    set rows {}
    set stream [open $path]
    foreach line [split [string trim [read $stream]] "\n"] {
        lappend rows [split $line "\t"]
    }
    close $stream
    return $rows
}
# Find the flop whose scan input a flop drives, through repair buffers and
# hold cells
proc next_on_chain {flop} {
    set pending [list [[$flop findITerm QN] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}
set top_rows [read_chain_list $::env(TSU_FUNC_ECO_CHAINS)]
set port_rows [read_chain_list $::env(TSU_FUNC_ECO_PORT_CHAINS)]
set chains {}
set members {}
foreach row $top_rows {
    lassign $row index domain length first_name last_name
    set flop [$block findInst $first_name]
    set last [$block findInst $last_name]
    set count 1
    while {$flop ne $last} {
        lappend members [list $flop $index {*}[center_of $flop]]
        set flop [next_on_chain $flop]
        if {$flop eq "NULL" || [incr count] > $length} {
            error "func_eco: chain $index breaks after $count flops"
        }
    }
    if {$count != $length} {
        error "func_eco: chain $index holds $count flops, the list says $length"
    }
    dict set chains $index [list top $domain $length $first_name $last_name]
}
set own [llength $top_rows]
set columns [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "tsu_port" ? [$inst getName] : [continue]}
}]]
foreach instance $columns {
    regexp {(\d+)} $instance -> column
    foreach row $port_rows {
        lassign $row bit domain length first_name last_name
        if {$domain ne "core_clk"} {
            continue
        }
        set index [expr {$own + [llength $port_rows] * $column + $bit}]
        set pin [[$block findInst $instance] findITerm "scan_in\[$bit\]"]
        set box [$pin getBBox]
        dict set chains $index [list port $domain $length $instance $last_name $pin \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set scan_flops [lmap entry $members {lindex $entry 0}]
set added_to [dict create]
foreach inst [lsort -command {apply {{a b} {
    expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}}}} $new_registers] {
    lassign [center_of $inst] x y
    set best ""
    set best_cost 0
    foreach entry $members {
        lassign $entry flop index flop_x flop_y
        if {[lindex [dict get $chains $index] 2] >= $chain_limit} {
            continue
        }
        set cost [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $entry
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        dict for {index chain} $chains {
            lassign $chain kind domain length instance last_name pin pin_x pin_y
            if {$kind ne "port" || $length >= $chain_limit} {
                continue
            }
            set cost [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $pin $index]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "func_eco: no scan chain has room for [$inst getName]"
    }
    set index [lindex $best 1]
    set chain [dict get $chains $index]
    if {[lindex $chain 0] eq "top"} {
        # Hang the register between the flop and the next one on its chain
        set flop [lindex $best 0]
        set next [next_on_chain $flop]
        set next_si [$next findITerm SI]
        set link [$next_si getNet]
        [$inst findITerm SI] connect $link
        $next_si disconnect
        $next_si connect [[$inst findITerm QN] getNet]
    } else {
        # Put the register last ahead of the partition's pin
        set pin [lindex $chain 5]
        set link [$pin getNet]
        [$inst findITerm SI] connect $link
        $pin disconnect
        $pin connect [[$inst findITerm QN] getNet]
        if {![dict exists $added_to $index]} {
            lset chain 3 [list [$inst getName] [lindex $chain 3]]
        }
    }
    lset chain 2 [expr {[lindex $chain 2] + 1}]
    dict set chains $index $chain
    dict lappend added_to $index [$inst getName]

    # Take the scan enable of the nearest scan flop
    set nearest ""
    set nearest_cost 0
    foreach flop $scan_flops {
        lassign [center_of $flop] flop_x flop_y
        set cost [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $cost < $nearest_cost} {
            set nearest $flop
            set nearest_cost $cost
        }
    }
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
}

# Write the chain list of the top
# Chains that now begin with new registers ahead of a partition name the
# partition's last flop as INSTANCE/FLOP.
set list_file [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
dict for {index chain} [lsort -integer -stride 2 -index 0 $chains] {
    lassign $chain kind domain length first last
    if {$kind eq "top"} {
        puts $list_file [join [list $index $domain $length $first $last] "\t"]
    } elseif {[dict exists $added_to $index]} {
        puts $list_file [join [list $index $domain $length [lindex $first 0] "[lindex $first 1]/$last"] "\t"]
    }
}
close $list_file
set longest 0
dict for {index chain} $chains {
    set longest [expr {max($longest, [lindex $chain 2])}]
}
puts "func_eco: [llength $new_registers] new registers stitched into [dict size $added_to] chains, the longest now holds $longest flops"
dict for {index flops} $added_to {
    puts "func_eco: chain $index takes [llength $flops] new registers"
}

# Connect the supplies of the new cells
global_connect
log_cmd write_db $::env(RESULTS_DIR)/func_eco_changed.odb

# Route a list of nets
# As in the timing ECO stage: compute the pins' access points again, route,
# and reroute the nets that a pin without access or a violation names.
# Returns the nets routed, those added by rerouting included.
proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
proc drc_nets {block report} {
    set names [dict create]
    if {![file exists $report]} {
        return {}
    }
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set names $name 1
                }
            }
        }
    }
    close $stream
    return [dict keys $names]
}
set pin_access_args ""
append_env_var pin_access_args dbProcessNode -db_process_node 1
append_env_var pin_access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set route_args $pin_access_args
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/func_eco_route_drc.rpt
set route_args [concat [list -output_drc $drc_report -verbose 1 -drc_report_iter_step 5] $route_args]

# The caller starts the incremental global route before it changes the nets.
proc route_nets {names} {
    global block pin_access_args route_args drc_report
    set routed [dict create]
    foreach name $names {
        dict set routed $name 1
    }
    set destroyed [destroy_wires $block $names]
    puts "func_eco: routing [llength $names] nets, $destroyed of them had wires"
    log_cmd pin_access {*}$pin_access_args
    log_cmd global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/func_eco_congestion.rpt
    set pin_retries 0
    set last_count -1
    set reroutes 0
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
                error "func_eco: detailed route failed: $message"
            }
            puts "func_eco: no access point on [llength $blocked] pins, rerouting their nets as well"
        } else {
            set count [drt::detailed_route_num_drvs]
            if {$count == 0} {
                break
            }
            if {$last_count >= 0 && $count >= $last_count} {
                puts "func_eco: reroute left $count violations, no fewer than $last_count; stopping"
                break
            }
            set blocked [drc_nets $block $drc_report]
            if {![llength $blocked]} {
                puts "func_eco: $count violations name no signal net; stopping"
                break
            }
            incr reroutes
            puts "func_eco: reroute $reroutes: $count violations name [llength $blocked] nets"
            set last_count $count
        }
        global_route -start_incremental -allow_congestion
        destroy_wires $block $blocked
        global_route -end_incremental -allow_congestion
        foreach name $blocked {
            dict set routed $name 1
        }
    }
    if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
        set antenna_rounds 0
        while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
            repair_antennas
            detailed_route {*}$route_args
            incr antenna_rounds
        }
        puts "func_eco: antenna repair rounds $antenna_rounds"
    }
    set drc_count [drt::detailed_route_num_drvs]
    puts "func_eco: router DRC count $drc_count"
    if {$drc_count > 0 || ![design_is_routed]} {
        write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
        error "func_eco: detailed route ended with $drc_count violations or unrouted nets"
    }
    return [dict keys $routed]
}

# Nets whose pins differ from a recorded state
proc changed_nets {before after} {
    set names {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    return $names
}

# Extract and time the routed design
proc extract {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/func_eco.spef
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/func_eco.spef
    }
    report_state $label
}

# Route the change, then repair on its extracted parasitics
# The new nets have no parasitics until they are routed, so repair waits for
# the first extraction. Each repair round reroutes the nets whose pins it
# changed and extracts again, up to TSU_FUNC_ECO_ROUNDS rounds (2 unless
# set), while violations remain and fall.
set touched [dict create]
foreach name [route_nets [changed_nets $start_pins [net_pins $block]]] {
    dict set touched $name 1
}
extract routed
proc misses {} {
    set_max_transition 1e6 [current_design]
    set count [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
        + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "func_eco: $count violations against the cells' limits"
    return $count
}
set stream [open $::env(TSU_SDC_FILE)]
set flow_slew ""
regexp -line {^\s*set_max_transition\s+(\S+)\s+\[current_design\]} [read $stream] -> flow_slew
close $stream
set rounds [expr {[env_var_exists_and_non_empty TSU_FUNC_ECO_ROUNDS] ? $::env(TSU_FUNC_ECO_ROUNDS) : 2}]
set ::env(HOLD_SLACK_MARGIN) $::env(TSU_FUNC_ECO_HOLD_MARGIN)
set last_misses [misses]
for {set round 1} {$round <= $rounds} {incr round} {
    if {$flow_slew ne ""} {
        set_max_transition $flow_slew [current_design]
    }
    puts "func_eco: repair round $round"
    set before [net_pins $block]
    log_cmd global_route -start_incremental -allow_congestion
    repair_design_helper

    # Release the nets that the tree step kept from hold repair during setup repair
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend kept_nets [$net getName]
            $net setDoNotTouch 0
        }
    }
    repair_timing_helper -setup -skip_buffer_removal
    foreach name $kept_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
    repair_timing_helper -hold

    # Keep every cell of the routed design in its place
    # A routed cell that repair resized to another width would need a new
    # place, so it takes its own master back.
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            continue
        }
        set master [find_master [lindex [dict get $start_cells $name] 0]]
        if {[$inst getMaster] ne $master && [[$inst getMaster] getWidth] != [$master getWidth]} {
            $inst swapMaster $master
            incr restored
        }
    }
    puts "func_eco: $restored routed cells resized to another width took their masters back"
    legalize $block $start_cells
    global_connect
    set changed [changed_nets $before [net_pins $block]]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend changed [[$iterm getNet] getName]
                }
            }
        }
    }
    foreach name [route_nets [lsort -unique $changed]] {
        dict set touched $name 1
    }
    extract "round $round"
    set count [misses]
    if {$count == 0 || $count >= $last_misses} {
        break
    }
    set last_misses $count
}

# Count the change
set added 0
set resized 0
set moved 0
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            incr added
        }
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
dict for {name state} $start_cells {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $state 0]]} {
        incr removed
    }
}
if {$moved > 0} {
    error "func_eco: $moved cells of the routed design moved"
}

# Fill and write the result
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/func_eco_antennas.log
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
report_check_types -max_slew -max_capacitance -violators
puts [format "func_eco: cells added %d, resized %d, moved %d, removed %d, nets rerouted %d" \
    $added $resized $moved $removed [dict size $touched]]
puts "func_eco: done in [expr {([clock seconds] - $start_time) / 60}] minutes"
