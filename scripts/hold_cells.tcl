# Hold cells by endpoint

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set odb_file [setting TSU_ODB ""]
set spef_file [setting TSU_SPEF ""]
set sdc_file [setting TSU_SDC [file join $root constraints tsu_func.sdc]]
set views [setting TSU_VIEWS [file join $root build tsu_port views]]
set corner [setting TSU_CORNER fast]
set out [setting TSU_OUT [file join $root build census]]
set run [setting TSU_RUN unnamed]
set label [setting TSU_LABEL [file rootname [file tail $odb_file]]]
set focus [setting TSU_HOLD_CELL ""]
set ps 1e-12

# Check the inputs
set tags {fast FF slow SS}
if {![dict exists $tags $corner]} {
    error "hold_cells: corner $corner is neither fast nor slow"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set inputs [list $odb_file $sdc_file $views/tsu_port_$corner.lib $lib_dir/fakeregfile_128x64.lib]
if {$spef_file ne ""} {
    lappend inputs $spef_file
}
foreach input $inputs {
    if {![file readable $input]} {
        error "hold_cells: input '$input' is missing"
    }
}
file mkdir $out

# Read one corner
suppress_msg 1212
define_corners $corner
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach threshold {LVT SLVT} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_[dict get $tags $corner]_nldm_*] {
            read_liberty -corner $corner $file
        }
    }
}
read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
read_liberty -corner $corner $views/tsu_port_$corner.lib
puts "hold_cells: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Annotate parasitics and read the constraints as the flow does after the tree
# The port budgets count from the mean clock arrival at the port registers,
# which the constraints measure as they are read, so the parasitics come
# first. They are read again afterwards, since the output loads set by the
# constraints do not reach nets that were already reduced.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Estimate clock nets as M5 wires, as the tree step does. The platform's own
# clock estimate is nearly three times as resistive and skews the regions
# apart by tens of ps.
if {$spef_file eq ""} {
    set_wire_rc -clock -layer M5
}
proc annotate {} {
    if {$::spef_file ne ""} {
        read_spef $::spef_file
    } else {
        estimate_parasitics -placement
    }
}
annotate
set ::env(TSU_FLOW) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
annotate
puts "hold_cells: parasitics from [expr {$spef_file eq "" ? "placement" : $spef_file}], corner $corner"
puts [format "hold_cells: worst hold slack %.1f ps, worst setup slack %.1f ps" \
    [expr {[sta::worst_slack_cmd min] / $ps}] [expr {[sta::worst_slack_cmd max] / $ps}]]

# Cell kinds
proc buffer_like {master} {
    expr {![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}
}
proc sequential {master} {
    regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]
}
proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / ($::unit * $::unit)}
}
proc iterm_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc plain {name} {
    string map {\\ {}} $name
}
proc lookup {dictionary key default} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

# Data inputs
# Clocks and the test controls are left out, so that a register counts as an
# input register only when functional data from a pin reaches its D.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && $name ni $clock_ports
            && ![regexp {^(scan_in|scan_en|test_mode)} $name]} {
        dict set data_inputs $name 1
    }
}

# First data input in the combinational cone behind a net, or nothing
set cone_memo [dict create]
proc input_behind {net} {
    global cone_memo data_inputs
    set name [$net getName]
    if {[dict exists $cone_memo $name]} {
        return [dict get $cone_memo $name]
    }
    dict set cone_memo $name ""
    set found ""
    foreach bterm [$net getBTerms] {
        if {[dict exists $data_inputs [$bterm getName]]} {
            set found [$bterm getName]
        }
    }
    if {$found eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [sequential [$inst getMaster]]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set found [input_behind [$input getNet]]
                    if {$found ne ""} {
                        break
                    }
                }
            }
            if {$found ne ""} {
                break
            }
        }
    }
    dict set cone_memo $name $found
    return $found
}

# Group of one endpoint
# a: register D fed from a data input, b: macro pin, c: partition input,
# d: register D fed from registers only, s: register scan-in (the shift paths
# of d), e: output port, f: any other pin
set endpoint_group [dict create]
set endpoint_port [dict create]
proc group_of {key} {
    global block endpoint_group endpoint_port
    if {[dict exists $endpoint_group $key]} {
        return [dict get $endpoint_group $key]
    }
    set group f
    if {[string first / $key] < 0} {
        set group [expr {[$block findBTerm $key] ne "NULL" ? "e" : "f"}]
    } else {
        set iterm [$block findITerm $key]
        if {$iterm ne "NULL"} {
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master getName] eq "tsu_port"} {
                set group c
            } elseif {[$master isBlock]} {
                set group b
            } elseif {[sequential $master] && $pin eq "D"} {
                set port [input_behind [$iterm getNet]]
                set group [expr {$port eq "" ? "d" : "a"}]
                dict set endpoint_port $key $port
            } elseif {[sequential $master] && $pin eq "SI"} {
                set group s
            }
        }
    }
    dict set endpoint_group $key $group
    return $group
}

# Worst hold slack at an endpoint
proc endpoint_slack {key} {
    if {[string first / $key] < 0} {
        set object [get_ports -quiet $key]
    } else {
        set object [sta::find_pin $key]
    }
    if {$object eq "" || $object eq "NULL"} {
        return ""
    }
    set slack [get_property $object slack_min]
    expr {[string is double -strict $slack] ? $slack : ""}
}

# Endpoints behind one hold cell
# The output net is followed through buffers, delay cells and inverters. Where
# it meets other logic, the endpoint of the worst hold path through the cell
# is taken from the timer, since the whole cone behind a gate is not what the
# cell was inserted for.
proc served_endpoints {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return [list {} 0]
    }
    set endpoints {}
    set through_logic 0
    set pending [list [$output getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend endpoints [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock] || [sequential $master]} {
                lappend endpoints [iterm_key $iterm]
            } elseif {[buffer_like $master]} {
                set next [$load findITerm Y]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                    lappend pending [$next getNet]
                }
            } else {
                set through_logic 1
            }
        }
    }
    if {$through_logic} {
        set worst ""
        foreach end [sta::find_timing_paths -path_delay min -through [sta::find_pin [$inst getName]/Y] \
                -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst ne ""} {
            set pin [$worst pin]
            if {[$pin is_top_level_port]} {
                lappend endpoints [get_full_name $pin]
            } else {
                lappend endpoints [iterm_key [sta::sta_to_db_pin $pin]]
            }
        }
    }
    return [list [lsort -unique $endpoints] $through_logic]
}

# Trace every hold cell
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend hold_cells $inst
    }
}
if {![llength $hold_cells]} {
    error "hold_cells: $odb_file has no hold cells"
}
puts "hold_cells: tracing [llength $hold_cells] hold cells"
set cell_stream [open [file join $out hold_cells_$label.tsv] w]
puts $cell_stream "# Written by scripts/hold_cells.tcl from $odb_file at $corner, run $run"
puts $cell_stream "cell\tmaster\tarea_um2\tx_um\ty_um\tgroup\tendpoint\tendpoint_slack_ps\tendpoints\tthrough_logic"
set groups {a b c d s e f}
foreach group $groups {
    set group_cells($group) 0
    set group_area($group) 0.0
    set group_endpoints($group) [dict create]
}
set endpoint_area [dict create]
set endpoint_cells [dict create]
set via_timer 0
set unresolved 0
set mixed 0
set done 0
foreach inst $hold_cells {
    lassign [served_endpoints $inst] endpoints through_logic
    incr via_timer $through_logic
    set cell_area [area $inst]

    # Take the worst endpoint as the one the cell serves
    set primary ""
    set primary_slack ""
    set cell_groups {}
    foreach key $endpoints {
        lappend cell_groups [group_of $key]
        set slack [endpoint_slack $key]
        if {$primary eq "" || ($slack ne "" && ($primary_slack eq "" || $slack < $primary_slack))} {
            set primary $key
            set primary_slack $slack
        }
        dict set endpoint_area $key [expr {[lookup $endpoint_area $key 0.0] + $cell_area}]
        dict incr endpoint_cells $key
    }
    if {$primary eq ""} {
        set group f
        incr unresolved
    } else {
        set group [group_of $primary]
        dict set group_endpoints($group) $primary 1
    }
    if {[llength [lsort -unique $cell_groups]] > 1} {
        incr mixed
    }
    incr group_cells($group)
    set group_area($group) [expr {$group_area($group) + $cell_area}]
    lassign [$inst getLocation] x y
    puts $cell_stream [format "%s\t%s\t%.4f\t%.2f\t%.2f\t%s\t%s\t%s\t%d\t%d" [$inst getName] [[$inst getMaster] getName] \
        $cell_area [expr {$x / $unit}] [expr {$y / $unit}] $group [plain $primary] $primary_slack \
        [llength $endpoints] $through_logic]
    if {[incr done] % 500 == 0} {
        puts "hold_cells: $done of [llength $hold_cells] traced"
    }
}
close $cell_stream
puts "hold_cells: $via_timer cells meet logic and took their endpoint from the timer, $unresolved have none, $mixed serve endpoints of more than one group"

# Write the endpoints
set stream [open [file join $out hold_endpoints_$label.tsv] w]
puts $stream "# Written by scripts/hold_cells.tcl from $odb_file at $corner, run $run"
puts $stream "endpoint\tgroup\thold_cells\tarea_um2\tslack_ps\tinput"
foreach key [dict keys $endpoint_area] {
    puts $stream [format "%s\t%s\t%d\t%.4f\t%s\t%s" [plain $key] [group_of $key] [dict get $endpoint_cells $key] \
        [dict get $endpoint_area $key] [endpoint_slack $key] [lookup $endpoint_port $key ""]]
}
close $stream

# Report by group
array set titles {
    a "north input registers (D from a data input)"
    b "macro pins"
    c "partition input pins"
    d "registers in the band (D from registers)"
    s "scan-in pins of registers (shift paths)"
    e "output ports"
    f "other pins or no endpoint"
}
set stream [open [file join $out hold_groups_$label.tsv] w]
puts $stream "# Written by scripts/hold_cells.tcl from $odb_file at $corner, run $run"
puts $stream "group\ttitle\thold_cells\tarea_um2\tendpoints"
puts [format "\nhold_cells: %-46s %6s %10s %9s" "group ($label, $corner)" cells "area um2" endpoints]
set total_cells 0
set total_area 0.0
foreach group $groups {
    set count [dict size $group_endpoints($group)]
    puts $stream [format "%s\t%s\t%d\t%.3f\t%d" $group $titles($group) $group_cells($group) $group_area($group) $count]
    puts [format "hold_cells: (%s) %-42s %6d %10.2f %9d" $group $titles($group) $group_cells($group) $group_area($group) $count]
    incr total_cells $group_cells($group)
    set total_area [expr {$total_area + $group_area($group)}]
}
close $stream
puts [format "hold_cells: %-46s %6d %10.2f" total $total_cells $total_area]
if {$total_cells != [llength $hold_cells]} {
    error "hold_cells: $total_cells cells grouped of [llength $hold_cells]"
}

# Ten endpoints of each group with the most hold cell area
foreach group $groups {
    set ranked {}
    dict for {key cell_area} $endpoint_area {
        if {[group_of $key] eq $group} {
            lappend ranked [list $key $cell_area]
        }
    }
    if {![llength $ranked]} {
        continue
    }
    puts "\nhold_cells: ($group) $titles($group), endpoints with the most hold cell area"
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
        lassign $entry key cell_area
        set port [lookup $endpoint_port $key ""]
        puts [format "hold_cells:   %-62s %3d cells %7.3f um2 %s" [plain $key] [dict get $endpoint_cells $key] $cell_area \
            [expr {$port eq "" ? "" : "from $port"}]]
    }
}

# Inputs behind the north input registers
set families [dict create]
dict for {key port} $endpoint_port {
    if {$port ne "" && [dict exists $endpoint_area $key]} {
        regsub {\[\d+\]$} $port {} family
        dict incr families $family
    }
}
if {[dict size $families]} {
    set line "hold_cells: inputs behind the (a) endpoints:"
    foreach family [lsort [dict keys $families]] {
        append line " $family [dict get $families $family],"
    }
    puts "\n[string trimright $line ,]"
}

# Look at one cell
if {$focus ne ""} {
    set inst [$block findInst $focus]
    if {$inst eq "NULL"} {
        error "hold_cells: no cell $focus in $odb_file"
    }
    lassign [$inst getLocation] x y
    puts [format "\nhold_cells: %s is %s at (%.2f, %.2f) um" $focus [[$inst getMaster] getName] [expr {$x / $unit}] [expr {$y / $unit}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        puts "hold_cells: pin [[$iterm getMTerm] getName] on net [plain [$net getName]]"
        foreach other [$net getITerms] {
            set role [expr {[$other isOutputSignal] ? "driver" : "load"}]
            puts [format "hold_cells:   %-6s %-60s %s" $role [plain [iterm_key $other]] [[[$other getInst] getMaster] getName]]
        }
        foreach bterm [$net getBTerms] {
            puts "hold_cells:   port   [$bterm getName]"
        }
    }
    set through [sta::find_pin $focus/Y]
    report_dcalc -from [sta::find_pin $focus/A] -to $through -digits 2
    foreach {side title} {min hold max setup} {
        puts "\nhold_cells: $title paths through $focus, worst per endpoint"
        foreach end [sta::find_timing_paths -path_delay $side -through $through -group_path_count 1000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            puts [format "hold_cells:   %-60s %-9s %8.1f ps" [get_full_name [$end pin]] \
                [get_full_name [$end target_clk]] [expr {[$end slack] / $ps}]]
        }
    }
    report_checks -path_delay min -through $through -format full_clock_expanded -fields {slew cap fanout} -digits 2
    report_checks -path_delay max -through $through -fields {slew cap fanout} -digits 2
}
puts "\nhold_cells: wrote hold_cells_$label.tsv, hold_endpoints_$label.tsv and hold_groups_$label.tsv in $out"
